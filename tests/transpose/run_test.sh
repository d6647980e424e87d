#!/usr/bin/env bash
# Transpose unit test

set -u
cd "$(dirname "$0")/../.."

if [ $# -ne 5 ]; then
  echo "usage: tests/transpose/run_test.sh RTL_DIR OUT_DIR SIMULATOR_COMMAND SEEDS CLOCKS" >&2
  exit 2
fi
rtl=$1
out=$2
simulate=$3
seeds=$4
clocks=$5
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out

# List both transforms, the kit's models and the test
sources="sliven_pkg sliven_clock_gate sliven_fdct_pass sliven_fdct sliven_idct_pass sliven_idct_transpose sliven_idct"
for source in $sources; do
  if [ ! -s $rtl/$source.sv ]; then
    echo "transpose_test: FAIL, no $rtl/$source.sv"
    exit 1
  fi
done
{
  echo "+define+FUNCTIONAL"
  for source in $sources; do
    echo "$rtl/$source.sv"
  done
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "tests/transpose/sliven_transpose_tb.sv"
} > $out/files.f

# Run each seed, and pass only on the test's own verdict
failed=0
for seed in $seeds; do
  log=$out/seed_$seed.log
  echo "transpose_test: seed $seed, $clocks clocks, log in $log"
  start=$(date +%s)
  timeout 1800 $simulate +seed=$seed +clocks=$clocks > $log 2>&1
  status=$?
  grep "^transpose_test:" $log | tail -n +2
  echo "transpose_test: simulator exit $status after $(( $(date +%s) - start )) s"
  if [ $status -ne 0 ] || ! grep -q "^TRANSPOSE TEST PASS" $log; then
    grep -m 5 -iE "error" $log | grep -v "^transpose_test:"
    echo "transpose_test: seed $seed FAIL"
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "TRANSPOSE TEST FAIL, $failed of $(echo $seeds | wc -w) seeds"
  exit 1
fi
echo "TRANSPOSE TEST PASS, $(echo $seeds | wc -w) seeds"
