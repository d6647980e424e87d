#!/usr/bin/env bash
# Standard-cell power of the three loads

set -u
cd "$(dirname "$0")/.."

if [ $# -ne 5 ]; then
  echo "usage: scripts/power_loads.sh NETLIST SPEF_DIR OUT_DIR SIMULATE ACTIVITY_OPTIONS" >&2
  echo "  SIMULATE runs a file list given as %s, ACTIVITY_OPTIONS takes the SAIF, start and end in ps as %s;" >&2
  echo "  the layout is the DEF beside NETLIST, with SPEF_DIR/sliven_wts_typ.spef and sliven_wts_slow.spef" >&2
  echo "  IDLE_LIMIT and HALF_RATE_LIMIT give the largest ratios to full load; REUSE_ACTIVITY=1 reports again" >&2
  echo "  from the activity of the last run on the same netlist; PERIOD_NS (7.692) is the bench's core period" >&2
  echo "  and SDC (constraints/sliven_wts_func.sdc) the constraints that report with it" >&2
  exit 2
fi
netlist=$1
spef_dir=$2
out=$3
simulate=$4
activity_options=$5
loads="workload idle half_rate"
period=${PERIOD_NS:-7.692}
sdc=${SDC:-constraints/sliven_wts_func.sdc}
corners="typ slow typ_platform"

# The flow platform's older Liberty revision, which sign-off reads, at typical on the typical wires
spef_corner() {
  echo ${1%_platform}
}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Stop before any run on a missing input
fail() {
  echo "power_loads: FAIL $1"
  echo "POWER LOADS FAIL"
  exit 1
}
for limit in IDLE_LIMIT HALF_RATE_LIMIT; do
  if ! [[ ${!limit:-} =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    fail "set $limit to a ratio"
  fi
done
layout=${netlist%.v}.def
for file in $sdc $netlist $layout $(for corner in $corners; do echo $spef_dir/sliven_wts_$(spef_corner $corner).spef; done); do
  if [ ! -s $file ]; then
    fail "no $file"
  fi
done
mkdir -p $out/layout

# Work on a copy of the layout and its parasitics, since the flow may rewrite them during the run
if [ "${REUSE_ACTIVITY:-0}" = 1 ]; then
  if ! cmp -s $netlist $out/layout/$(basename $netlist); then
    fail "the activity in $out is not from $netlist: simulate again"
  fi
  if [ "$(cat $out/period_ns 2>/dev/null)" != "$period" ]; then
    fail "the activity in $out is not at $period ns: simulate again"
  fi
else
  cp $netlist $out/layout/
  echo $period > $out/period_ns
fi
cp $layout $out/layout/
for corner in typ slow; do
  cp $spef_dir/sliven_wts_$corner.spef $out/layout/
done
netlist=$out/layout/$(basename $netlist)
layout=$out/layout/$(basename $layout)

# List the RTL and the netlist, each with the kit's models and the bench
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sim/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
printf "%s\n" +define+FUNCTIONAL rtl/sliven_pkg.sv $(ls rtl/*.sv | grep -v sliven_pkg.sv) $models \
  tb/sliven_tb_ring.sv tb/sliven_tb.sv > $out/rtl.f
printf "%s\n" +define+FUNCTIONAL rtl/sliven_pkg.sv $netlist $models tb/sliven_tb_ring.sv tb/sliven_tb.sv > $out/gate.f

# Run one load on the RTL for its window, then on the netlist for its activity
simulate_load() {
  local load=$1
  local start
  local end
  $(printf -- "$simulate" $out/rtl.f) +test=$load +period_ns=$period > $out/rtl_$load.log 2>&1
  if ! grep -q "^BENCH PASS" $out/rtl_$load.log; then
    echo "power_loads: $load fails on the RTL, see $out/rtl_$load.log"
    return 1
  fi
  start=$(awk '/^FIGURE load_start_ns/ {print $3}' $out/rtl_$load.log)
  end=$(awk '/^FIGURE load_end_ns/ {print $3}' $out/rtl_$load.log)
  echo "power_loads: $load window $start to $end ns, simulating the netlist"
  $(printf -- "$simulate" $out/gate.f) $(printf -- "$activity_options" $out/$load.saif ${start}000 ${end}000) \
    +test=$load +period_ns=$period > $out/gate_$load.log 2>&1

  # The run stops at the window's end, so judge it by its errors and its own start figure
  if grep -q "ERROR" $out/gate_$load.log || ! grep -q "^FIGURE load_start_ns $start\$" $out/gate_$load.log \
    || [ ! -s $out/$load.saif ]; then
    echo "power_loads: $load failed on the netlist, see $out/gate_$load.log"
    return 1
  fi
  python3 scripts/power_loads.py $netlist $out/$load.saif $out/${load}_pins.saif | tee $out/${load}_pins.log
}

begin=$(date +%s)
if [ "${REUSE_ACTIVITY:-0}" = 1 ]; then
  echo "power_loads: taking the activity of $loads from $out"
else
  echo "power_loads: simulating $loads on $netlist at $period ns, logs in $out"
  rm -f $out/*_pins.saif
  for load in $loads; do
    simulate_load $load > $out/$load.progress 2>&1 &
  done
  wait
  cat $(for load in $loads; do echo $out/$load.progress; done)
fi
for load in $loads; do
  if [ ! -s $out/${load}_pins.saif ] || grep -q "failed\|fails" $out/$load.progress; then
    fail "no activity for $load"
  fi
done
echo "power_loads: activity ready in $(( $(date +%s) - begin )) s"

# Report the loads at the typical and the slow corner, and at typical on the older revision, each in a session of its own
begin=$(date +%s)
rm -f $out/power_*.log
for corner in $corners; do
  LAYOUT=$layout SPEF=$out/layout/sliven_wts_$(spef_corner $corner).spef ACTIVITY_DIR=$out LOADS="$loads" CORNER=$corner \
    SDC=$sdc PERIOD_NS=$period \
    openroad -no_init -no_splash -exit -threads 2 scripts/power_loads.tcl > $out/power_$corner.log 2>&1 &
done
wait
echo "power_loads: reports done in $(( $(date +%s) - begin )) s, logs in $out/power_*.log"
if grep -h "^power: FAIL" $out/power_*.log; then
  fail "a power report stopped"
fi

# Take the figures, eight numbers a line
number='[0-9]+(\.[0-9]+)?'
pattern="^POWER [a-z_]+ [a-z_]+ clock $number registers $number combinational $number leakage $number cells $number srams $number\$"
grep -hE "$pattern" $out/power_*.log | sort > $out/power.txt
for corner in $corners; do
  for load in $loads; do
    if [ $(grep -c "^POWER $load $corner " $out/power.txt) -ne 1 ]; then
      fail "no power figures for $load at $corner, see $out/power_$corner.log"
    fi
  done
done
figure() {
  awk -v load=$1 -v corner=$2 -v name=$3 '$2 == load && $3 == corner {for (i = 4; i < NF; i += 2) if ($i == name) print $(i + 1)}' \
    $out/power.txt
}

# Print the breakdown, then compare idle and half rate with the full load
printf "power_loads: %-12s %-9s %8s %10s %14s %8s %8s %8s\n" corner load "clock" registers combinational leakage cells SRAMs
for corner in $corners; do
  for load in $loads; do
    printf "power_loads: %-12s %-9s %8.3f %10.3f %14.3f %8.3f %8.3f %8.3f\n" $corner $load $(figure $load $corner clock) \
      $(figure $load $corner registers) $(figure $load $corner combinational) $(figure $load $corner leakage) \
      $(figure $load $corner cells) $(figure $load $corner srams)
  done
done
echo "power_loads: mW; clock, registers and combinational are switching and internal power, leakage is the cells'"
failed=0
for corner in $corners; do
  full=$(figure workload $corner cells)
  idle=$(figure idle $corner cells)
  half=$(figure half_rate $corner cells)
  if [ $(echo "$full > 0" | bc) -ne 1 ]; then
    fail "no full-load power at $corner"
  fi
  idle_ratio=$(echo "scale=4; $idle / $full" | bc)
  half_ratio=$(echo "scale=4; $half / $full" | bc)
  printf "power_loads: %-12s standard cells full %.3f mW, idle %.3f mW (%.1f%%, limit %.0f%%), half rate %.3f mW (%.1f%%, limit %.0f%%)\n" \
    $corner $full $idle $(echo "$idle_ratio * 100" | bc) $(echo "$IDLE_LIMIT * 100" | bc) \
    $half $(echo "$half_ratio * 100" | bc) $(echo "$HALF_RATE_LIMIT * 100" | bc)
  if [ $(echo "$idle_ratio > $IDLE_LIMIT" | bc) -eq 1 ]; then
    echo "power_loads: $corner idle power is over its limit"
    failed=1
  fi
  if [ $(echo "$half_ratio > $HALF_RATE_LIMIT" | bc) -eq 1 ]; then
    echo "power_loads: $corner half-rate power is over its limit"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "POWER LOADS FAIL"
  exit 1
fi
echo "POWER LOADS PASS"
