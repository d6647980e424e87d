#!/usr/bin/env bash
# Workload power of a netlist by unit and class

set -u
cd "$(dirname "$0")/.."

if [ $# -ne 5 ]; then
  echo "usage: scripts/power_stage.sh NETLIST LAYOUT|none SPEF|none OUT_DIR 'SIMULATE ACTIVITY_OPTIONS'" >&2
  echo "  SIMULATE runs a file list given as %s; ACTIVITY_OPTIONS take the SAIF, start and end in ps as %s" >&2
  echo "  LAYOUT none reads the netlist without wires; SPEF none estimates the layout's wires from placement" >&2
  exit 2
fi
netlist=$1
layout=$2
spef=$3
out=$4
simulate=$5
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty_kit=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
liberty_signoff=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_liberty=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

fail() {
  echo "power_stage: FAIL $1"
  exit 1
}
mkdir -p $out

# Write the netlist of a layout that has none
if [ $netlist = from-layout ]; then
  [ -s $layout ] || fail "no $layout"
  { echo "source flow/settings.tcl"; echo 'read_lef $TECH_LEF'; echo 'read_lef $SC_LEF'; echo 'read_lef $SRAM_LEF'
    echo "read_def $layout"; echo "write_verilog $out/layout.v"; } > $out/write_netlist.tcl
  openroad -no_init -no_splash -exit -threads 2 $out/write_netlist.tcl > $out/write_netlist.log 2>&1 \
    || fail "no netlist written from $layout, see $out/write_netlist.log"
  netlist=$out/layout.v
fi
for file in $netlist $liberty_kit $liberty_signoff $sram_liberty $([ $layout = none ] || echo $layout) \
  $([ $spef = none ] || echo $spef); do
  [ -s $file ] || fail "no $file"
done
cp $netlist $out/netlist.v

# List the RTL and the netlist, each with the kit's models and the bench
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sim/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
printf "%s\n" +define+FUNCTIONAL rtl/sliven_pkg.sv $(ls rtl/*.sv | grep -v sliven_pkg.sv) $models \
  tb/sliven_tb_ring.sv tb/sliven_tb.sv > $out/rtl.f
printf "%s\n" +define+FUNCTIONAL rtl/sliven_pkg.sv $out/netlist.v $models tb/sliven_tb_ring.sv tb/sliven_tb.sv > $out/gate.f

# Take the load window from the RTL, then the activity from the netlist
simulator=${simulate%%|*}
activity_options=${simulate#*|}
echo "power_stage: workload on the RTL for its window, log in $out/rtl.log"
$(printf -- "$simulator" $out/rtl.f) +test=workload +period_ns=7.692 > $out/rtl.log 2>&1
grep -q "^BENCH PASS" $out/rtl.log || fail "the workload fails on the RTL, see $out/rtl.log"
start=$(awk '/^FIGURE load_start_ns/ {print $3}' $out/rtl.log)
end=$(awk '/^FIGURE load_end_ns/ {print $3}' $out/rtl.log)
[ -n "$start" ] && [ -n "$end" ] || fail "no load window in $out/rtl.log"
echo "power_stage: workload window $start to $end ns, simulating $netlist, log in $out/gate.log"
$(printf -- "$simulator" $out/gate.f) $(printf -- "$activity_options" $out/workload.saif ${start}000 ${end}000) \
  +test=workload +period_ns=7.692 > $out/gate.log 2>&1
if grep -q "ERROR" $out/gate.log || ! grep -q "^FIGURE load_start_ns $start\$" $out/gate.log || [ ! -s $out/workload.saif ]; then
  fail "the workload failed on the netlist, see $out/gate.log"
fi
python3 scripts/power_loads.py $out/netlist.v $out/workload.saif $out/workload_pins.saif || fail "no pin activity"

# Report on both Liberty revisions, each in a session of its own
for revision in kit signoff; do
  liberty=liberty_$revision
  NETLIST=$out/netlist.v LAYOUT=$layout SPEF=$spef LIBERTY=${!liberty} SRAM_LIBERTY=$sram_liberty \
    ACTIVITY=$out/workload_pins.saif OUT=$out/instances_$revision.tsv \
    openroad -no_init -no_splash -exit -threads 2 scripts/power_breakdown.tcl > $out/power_$revision.log 2>&1 &
done
wait
for revision in kit signoff; do
  grep -q "^power_breakdown: .* instances in" $out/power_$revision.log \
    || fail "the $revision report stopped, see $out/power_$revision.log"
  echo "power_stage: $revision Liberty, mW"
  python3 scripts/power_breakdown.py $out/netlist.v $out/instances_$revision.tsv | tee $out/breakdown_$revision.txt \
    || fail "no breakdown for the $revision Liberty"
done
echo "POWER STAGE DONE"
