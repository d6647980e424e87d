#!/usr/bin/env bash
# Known faults of the ring side

set -u
cd "$(dirname "$0")/../.."

if [ $# -ne 4 ]; then
  echo "usage: tests/faults/check_faults.sh PATCHES OUT_DIR RUNS SIMULATE" >&2
  echo "  SIMULATE runs the locked testbench on the file list given as %s" >&2
  echo "  FAULT_PERIOD_NS sets the clk period of every run (7.692 by default)" >&2
  exit 2
fi
patches=$1
out=$2
runs=$3
simulate=$4
period=${FAULT_PERIOD_NS:-7.692}
if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "faults: FAULT_PERIOD_NS must be a clk period in ns, not '$period'"
  exit 1
fi
if [ -z "$patches" ] || [ -z "$runs" ]; then
  echo "faults: no patch or no run named"
  exit 1
fi
rm -rf $out
mkdir -p $out
echo "faults: clk period $period ns, runs $(echo $runs), results in $out"

# List a copy of the design, the kit's models and the locked testbench
file_list() {
  scripts/bench_files.sh $1 tb/sliven_tb_ring.sv tb/sliven_tb.sv
}

# Run one test of the bench on one copy and print its verdict: pass, fail (by the bench) or broken
run_test() {
  local copy=$1
  local test=$2
  local log=$out/$copy/$test.log
  local start=$(date +%s)
  timeout 900 ${simulate//%s/$out/$copy/files.f} +test=$test +period_ns=$period > $log 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  local verdict
  if ! grep -q "^test $test, clk period $(printf %.3f $period) ns" $log || ! grep -qE "^test $test: .* errors at cycle" $log; then
    verdict=broken
  elif [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' $log | tail -1)" = "BENCH PASS" ] \
    && ! grep -q "BENCH FAIL" $log; then
    verdict=pass
  elif grep -q "BENCH FAIL" $log; then
    verdict=fail
  else
    verdict=broken
  fi
  echo "faults: $copy $test $verdict in $seconds s, log in $log" >&2
  echo $verdict
}

failed=0

# Run the unchanged RTL, which must pass every run
mkdir -p $out/rtl
file_list rtl > $out/rtl/files.f
for test in $runs; do
  verdict=$(run_test rtl $test)
  if [ "$verdict" != pass ]; then
    echo "faults: FAIL, the unchanged RTL gives $verdict in $test"
    grep -m 5 -E "ERROR|Error|error" $out/rtl/$test.log
    failed=$((failed + 1))
  fi
done

# Apply each patch to a copy and show the bench failing it on named cases
for patch in $patches; do
  name=$(basename $patch .patch)
  copy=$out/$name
  mkdir -p $copy
  cp -r rtl $copy/rtl
  if [ ! -s $patch ] || ! patch -p1 -d $copy --forward --batch --no-backup-if-mismatch < $patch > $copy/patch.log 2>&1 \
    || grep -q "with fuzz" $copy/patch.log; then
    cat $copy/patch.log
    echo "faults: FAIL, $patch does not apply exactly"
    failed=$((failed + 1))
    continue
  fi
  if diff -rq rtl $copy/rtl > /dev/null; then
    echo "faults: FAIL, $patch changes nothing"
    failed=$((failed + 1))
    continue
  fi
  file_list $copy/rtl > $copy/files.f
  caught=0
  broken=0
  for test in $runs; do
    verdict=$(run_test $name $test)
    case $verdict in
      fail)
        caught=$((caught + 1))
        cases=$(grep -E "^[a-z_]+: .*: FAIL with [0-9]+ errors" $copy/$test.log)
        if [ -n "$cases" ]; then
          echo "faults: $name fails $test in $(echo "$cases" | wc -l) cases:"
          echo "$cases" | sed 's/^/faults:   /'
        else
          echo "faults: $name fails $test outside its cases:"
          grep -m 3 "ERROR" $copy/$test.log | sed 's/^/faults:   /'
        fi
        ;;
      pass)
        echo "faults: $name passes $test"
        ;;
      *)
        broken=1
        echo "faults: FAIL, $name gives no verdict in $test"
        grep -m 5 -iE "error" $copy/$test.log
        ;;
    esac
  done
  if [ $broken -ne 0 ]; then
    failed=$((failed + 1))
  elif [ $caught -eq 0 ]; then
    echo "faults: FAIL, the bench passes $name in every run"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAULTS FAIL, $failed problems"
  exit 1
fi
echo "FAULTS PASS at $period ns, the unchanged RTL passes $(echo $runs) and the bench fails each of $(echo $patches | wc -w) wrong versions"
