#!/usr/bin/env bash
# File list of an RTL copy under a testbench

set -u

if [ $# -lt 2 ]; then
  echo "usage: scripts/bench_files.sh RTL_DIR BENCH_FILE..." >&2
  exit 2
fi
rtl=$1
shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Print the design with its package first, the kit's models, then the bench
printf "%s\n" +define+FUNCTIONAL $rtl/sliven_pkg.sv $(ls $rtl/*.sv | grep -v sliven_pkg.sv) \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  sim/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  "$@"
