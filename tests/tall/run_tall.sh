#!/usr/bin/env bash
# Build the tall-frame testbench and run its tests

set -u
cd "$(dirname "$0")/../.."

period=${PERIOD_NS:-7.692}
if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "tall_bench: PERIOD_NS must be a clk period in ns, not '$period'"
  exit 1
fi
rtl=${TALL_RTL:-rtl}
build=${TALL_BUILD:-build/tall/period_$period}
cases=${TALL_CASES:-build/tall/cases}
plusargs=${TALL_PLUSARGS:-}
logs=${TALL_LOGS:-$build/logs}
tests=${*:-tall12 tall12_half tall40 tall40_half}
mkdir -p $build/logs $logs

# Check the cases
for folder in frames params expected; do
  if [ ! -d $cases/$folder ]; then
    echo "tall_bench: no $cases/$folder, run python3 tests/tall/make_cases.py --out $cases first"
    exit 1
  fi
done

# Build with the design's assertions, again whenever a source is newer than the binary
scripts/bench_files.sh $rtl tb/sliven_tb_ring.sv tests/tall/sliven_tall_tb.sv > $build/files.new
binary=$build/obj/Vsliven_tall_tb
if [ ! -x $binary ] || ! cmp -s $build/files.new $build/files.f \
  || [ -n "$(find $(grep -v '^+' $build/files.new) -newer $binary)" ]; then
  mv $build/files.new $build/files.f
  echo "tall_bench: building $rtl in $build, log in $build/logs/build.log"
  start=$(date +%s)
  rm -f $binary
  verilator --binary --timing --assert --autoflush -Wno-fatal --top-module sliven_tall_tb -j 3 -Mdir $build/obj \
    -f $build/files.f > $build/logs/build.log 2>&1
  if [ $? -ne 0 ] || [ ! -x $binary ]; then
    grep -m 20 "%Error" $build/logs/build.log
    echo "tall_bench: build failed, see $build/logs/build.log"
    exit 1
  fi
  echo "tall_bench: built in $(( $(date +%s) - start )) s"
else
  rm $build/files.new
  echo "tall_bench: $binary is up to date"
fi

# Run each test and judge it by its exit code, its last verdict and the simulator's own errors
failed=0
count=0
for test in $tests; do
  count=$((count + 1))
  log=$logs/$test.log
  echo "tall_bench: $test at $period ns, log in $log"
  start=$(date +%s.%N)
  timeout 300 $binary +verilator+quiet +test=$test +period_ns=$period +cases=$cases $plusargs 2>&1 | tee $log \
    | grep --line-buffered -E '^(progress|frame [0-9]+ output|MISMATCH|ERROR)' | awk 'n++ < 200 { print "  " $0; fflush() }'
  status=${PIPESTATUS[0]}
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' $log | tail -1)
  clocks=$(sed -n 's/^FIGURE clocks //p' $log)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ "$(tail -n 1 $log)" = "BENCH PASS" ] \
    && ! grep -q -E '%(Error|Fatal)' $log; then
    printf "tall_bench: %-12s pass %6.1f s, %s clocks\n" $test $seconds "${clocks:-?}"
  else
    failed=$((failed + 1))
    printf "tall_bench: %-12s FAIL %6.1f s, %s clocks, exit %d, %s\n" $test $seconds "${clocks:-?}" $status \
      "${verdict:-no verdict}"
    grep -m 5 -E '%(Error|Fatal)' $log | sed 's/^/  /'
  fi
  grep "^FIGURE" $log | sed "s/^/tall_bench:   /"
done
echo "tall_bench: $failed of $count runs failed at $period ns"
[ $failed -eq 0 ]
