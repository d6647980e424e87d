#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist: every chain must pass a
# pseudo-random sequence from scan_in to scan_out after exactly its length.

set -u
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
  echo "usage: scripts/scan_shift.sh NETLIST CHAINS OUT_DIR SIMULATE" >&2
  echo "  CHAINS lists 'chain order instance' as the stitch stage writes it;" >&2
  echo "  SIMULATE runs a file list given as %s with scan_shift as its top" >&2
  exit 2
fi
netlist=$1
chains=$2
out=$3
simulate=$4
chain_count=16
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for file in $netlist $chains; do
  if [ ! -s $file ]; then
    echo "scan_shift: FAIL, no $file"
    exit 1
  fi
done
mkdir -p $out

# one length a line, chain 0 first; a chain missing from the list stops the run
awk -v count=$chain_count '
  /^#/ { next }
  NF != 3 { print "scan_shift: unparsed line " NR ": " $0 > "/dev/stderr"; bad = 1; next }
  { length_of[$1]++ }
  END {
    for (chain = 0; chain < count; chain++) {
      if (!(chain in length_of)) { print "scan_shift: chain " chain " is not in the list" > "/dev/stderr"; bad = 1 }
      print length_of[chain] + 0
    }
    exit bad
  }' $chains > $out/lengths.txt || { echo "scan_shift: FAIL, $chains is not a full chain list"; exit 1; }

# the netlist with the kit's cell and SRAM models
printf "%s\n" +define+FUNCTIONAL $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  sim/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $netlist scripts/scan_shift.sv > $out/files.f

echo "scan_shift: $netlist, $(paste -sd' ' $out/lengths.txt) flops a chain, log in $out/shift.log"
start=$(date +%s)
$(printf -- "$simulate" $out/files.f) +lengths=$out/lengths.txt > $out/shift.log 2>&1
status=$?
grep '^scan_shift: ' $out/shift.log
echo "scan_shift: simulated in $(( $(date +%s) - start )) s"

# pass only on the simulator's clean exit and the bench's own closing line
if [ $status -ne 0 ] || ! grep -q "^scan_shift: all $chain_count chains pass" $out/shift.log; then
  echo "scan_shift: FAIL (exit $status), see $out/shift.log"
  tail -n 5 $out/shift.log
  exit 1
fi
echo "scan_shift: PASS"
