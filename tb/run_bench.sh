#!/usr/bin/env bash
# Build the testbench and run every test

set -u
cd "$(dirname "$0")/.."

period=${PERIOD_NS:-7.692}
if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "run_bench: PERIOD_NS must be a clk period in ns, not '$period'"
  exit 1
fi
build=build/tb/period_$period
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
tests=$(grep -o '"+test=[a-z_]*"' design.json | sed 's/"+test=\(.*\)"/\1/')
if [ $# -gt 0 ]; then
  tests="$*"
fi
if [ -z "$tests" ]; then
  echo "run_bench: no test named in design.json"
  exit 1
fi
mkdir -p $build/logs

# Build the bench like the sign-off check does
echo "run_bench: building in $build, clk period $period ns"
start=$(date +%s)
verilator --binary --timing -Wno-fatal --top-module sliven_tb -j 3 -Mdir $build/obj \
  +define+FUNCTIONAL \
  rtl/sliven_pkg.sv $(ls rtl/*.sv | grep -v sliven_pkg.sv) tb/sliven_tb_ring.sv tb/sliven_tb.sv \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  sim/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  > $build/logs/build.log 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 "%Error" $build/logs/build.log
  echo "run_bench: build failed, see $build/logs/build.log"
  exit 1
fi
echo "run_bench: built in $(( $(date +%s) - start )) s"

# Run each test of the sign-off list, or the ones named, and keep its log
failed=0
total=0
for test in $tests; do
  start=$(date +%s.%N)
  timeout 300 $build/obj/Vsliven_tb +test=$test +period_ns=$period > $build/logs/$test.log 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" $build/logs/$test.log | tail -1)
  if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $build/logs/$test.log; then
    failed=$((failed + 1))
    printf "run_bench: %-17s FAIL %6.1f s  %s\n" $test $seconds "$(grep -m 1 ERROR $build/logs/$test.log)"
  else
    printf "run_bench: %-17s pass %6.1f s\n" $test $seconds
  fi
  grep "^FIGURE" $build/logs/$test.log | sed "s/^/run_bench:   /"
done
printf "run_bench: %d failed at %s ns, %.1f s in all\n" $failed $period $total
[ $failed -eq 0 ]
