#!/usr/bin/env bash
# Four-state reset check

set -u
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: scripts/reset_check.sh RTL_DIR OUT_DIR SIMULATOR_COMMAND" >&2
  exit 2
fi
rtl=$1
out=$2
simulate=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out

# List the design, the kit's models and the check
{
  echo "+define+FUNCTIONAL"
  echo "$rtl/sliven_pkg.sv"
  ls $rtl/*.sv | grep -v sliven_pkg.sv
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "sim/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "scripts/reset_check.sv"
} > $out/files.f

# Run it, and pass only on its own verdict
echo "reset_check: simulating $rtl, log in $out/sim.log"
start=$(date +%s)
timeout 1800 $simulate > $out/sim.log 2>&1
status=$?
grep "^reset_check:" $out/sim.log
grep -m 10 -iE "error" $out/sim.log | grep -v "^reset_check:"
echo "reset_check: simulator exit $status after $(( $(date +%s) - start )) s"
if [ $status -ne 0 ] || ! grep -q "^RESET CHECK PASS" $out/sim.log; then
  echo "RESET CHECK FAIL"
  exit 1
fi
echo "RESET CHECK PASS"
