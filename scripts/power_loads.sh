#!/usr/bin/env bash
# Standard-cell power of the three loads

set -u
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
  echo "usage: scripts/power_loads.sh NETLIST OUT_DIR SIMULATE ACTIVITY_OPTIONS" >&2
  echo "  SIMULATE runs a file list given as %s, ACTIVITY_OPTIONS takes the SAIF, start and end in ps as %s" >&2
  exit 2
fi
netlist=$1
out=$2
simulate=$3
activity_options=$4
loads="workload idle half_rate"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
idle_limit=0.15
half_limit=0.60
if [ ! -f $netlist ]; then
  echo "power_loads: no netlist $netlist"
  exit 1
fi
mkdir -p $out/layout

# Work on a copy of the netlist and its layout, since the flow may rewrite them during the run
cp $netlist $out/layout/
if [ -f ${netlist%.v}.def ]; then
  cp ${netlist%.v}.def $out/layout/
fi
netlist=$out/layout/$(basename $netlist)

# List the RTL and the netlist, each with the kit's models and the bench
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
printf "%s\n" +define+FUNCTIONAL rtl/sliven_pkg.sv $(ls rtl/*.sv | grep -v sliven_pkg.sv) $models \
  tb/sliven_tb_ring.sv tb/sliven_tb.sv > $out/rtl.f
printf "%s\n" +define+FUNCTIONAL rtl/sliven_pkg.sv $netlist $models tb/sliven_tb_ring.sv tb/sliven_tb.sv > $out/gate.f

# Run one load on the RTL for its window, then on the netlist for its activity
simulate_load() {
  local load=$1
  local start
  local end
  $(printf -- "$simulate" $out/rtl.f) +test=$load +period_ns=7.692 > $out/rtl_$load.log 2>&1
  if ! grep -q "^BENCH PASS" $out/rtl_$load.log; then
    echo "power_loads: $load fails on the RTL, see $out/rtl_$load.log"
    return 1
  fi
  start=$(awk '/^FIGURE load_start_ns/ {print $3}' $out/rtl_$load.log)
  end=$(awk '/^FIGURE load_end_ns/ {print $3}' $out/rtl_$load.log)
  echo "power_loads: $load window $start to $end ns, simulating the netlist"
  $(printf -- "$simulate" $out/gate.f) $(printf -- "$activity_options" $out/$load.saif ${start}000 ${end}000) \
    +test=$load +period_ns=7.692 > $out/gate_$load.log 2>&1

  # The run stops at the window's end, so judge it by its errors and its own start figure
  if grep -q "ERROR" $out/gate_$load.log || ! grep -q "^FIGURE load_start_ns $start\$" $out/gate_$load.log \
    || [ ! -s $out/$load.saif ]; then
    echo "power_loads: $load failed on the netlist, see $out/gate_$load.log"
    return 1
  fi
  python3 scripts/power_loads.py $netlist $out/$load.saif $out/${load}_pins.saif | tee $out/${load}_pins.log
}

echo "power_loads: simulating $loads on $netlist, logs in $out"
begin=$(date +%s)
for load in $loads; do
  simulate_load $load > $out/$load.progress 2>&1 &
done
wait
cat $(for load in $loads; do echo $out/$load.progress; done)
for load in $loads; do
  if [ ! -s $out/${load}_pins.saif ] || grep -q "failed\|fails" $out/$load.progress; then
    echo "power_loads: no activity for $load"
    exit 1
  fi
done
echo "power_loads: simulations done in $(( $(date +%s) - begin )) s"

# Report each load at the typical and the slow corner
for corner in typ slow; do
  for load in $loads; do
    NETLIST=$netlist SAIF=$out/${load}_pins.saif CORNER=$corner LOAD=$load \
      openroad -no_splash -exit -threads 1 scripts/power_loads.tcl > $out/power_${load}_$corner.log 2>&1 &
  done
  wait
done
grep -h "^POWER" $out/power_*.log | sort > $out/power.txt
if [ $(wc -l < $out/power.txt) -ne 6 ]; then
  echo "power_loads: a power report is missing, see $out/power_*.log"
  exit 1
fi

# Compare idle and half rate with the full load
failed=0
for corner in typ slow; do
  full=$(awk -v c=$corner '$2 == "workload" && $3 == c {print $5}' $out/power.txt)
  idle=$(awk -v c=$corner '$2 == "idle" && $3 == c {print $5}' $out/power.txt)
  half=$(awk -v c=$corner '$2 == "half_rate" && $3 == c {print $5}' $out/power.txt)
  idle_ratio=$(echo "scale=4; $idle / $full" | bc)
  half_ratio=$(echo "scale=4; $half / $full" | bc)
  printf "power_loads: %-4s full %8.3f mW, idle %8.3f mW, half rate %8.3f mW\n" $corner $full $idle $half
  printf "power_loads: %-4s idle/full %.3f (limit %s), half/full %.3f (limit %s)\n" $corner $idle_ratio \
    $idle_limit $half_ratio $half_limit
  if [ $(echo "$idle_ratio > $idle_limit" | bc) -eq 1 ] || [ $(echo "$half_ratio > $half_limit" | bc) -eq 1 ]; then
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "POWER LOADS FAIL"
  exit 1
fi
echo "POWER LOADS PASS"
