#!/usr/bin/env bash
# SRAM accesses of the workload at two core periods

set -u
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
  echo "usage: scripts/study_sram_access.sh OUT_DIR SIMULATE PERIOD_NS..." >&2
  echo "       scripts/study_sram_access.sh --selftest OUT_DIR PERIOD_NS" >&2
  echo "  SIMULATE runs a file list given as %s; the counts at every period must agree clock for clock." >&2
  echo "  The self-test breaks copies of the log of the last run at PERIOD_NS, which the counts must reject" >&2
  exit 2
fi

# Drop one block-former read of LB0 from the middle of the window, then the reorder probe's binding.
# The counts must differ from the run's in the first copy and must stop on the second.
if [ "$1" = --selftest ]; then
  out=$2
  period=$3
  log=$out/workload_$period.log
  if [ ! -s $log ] || [ ! -s $out/counts_$period.txt ]; then
    echo "study_sram_access: FAIL no run at $period ns in $out"
    exit 1
  fi
  mkdir -p $out/selftest
  awk -v period=$period '
    /^FIGURE load_start_ns/ { start = $3 }
    /^FIGURE load_end_ns/ { end = $3 }
    /^sram_access .* LB0 read / && !dropped && end && $2 > (start + end) / 2 / period { dropped = 1; next }
    { print }' $log > $out/selftest/dropped.log
  grep -v "^sram_probe: reorder bound" $log > $out/selftest/unbound.log
  if [ $(( $(wc -l < $log) - $(wc -l < $out/selftest/dropped.log) )) -ne 1 ] || cmp -s $log $out/selftest/unbound.log; then
    echo "study_sram_access: FAIL the broken copies lack nothing"
    exit 1
  fi
  tclsh scripts/study_sram_access.tcl $out/selftest/dropped.log $out/selftest/dropped.txt > $out/selftest/dropped_counts.log
  if cmp -s $out/counts_$period.txt $out/selftest/dropped.txt; then
    echo "study_sram_access: FAIL the counts missed a dropped read"
    exit 1
  fi
  diff $out/counts_$period.txt $out/selftest/dropped.txt | grep "^[<>] LB0 " | head -n 2
  if tclsh scripts/study_sram_access.tcl $out/selftest/unbound.log $out/selftest/unbound.txt > $out/selftest/unbound_counts.log; then
    echo "study_sram_access: FAIL the counts passed a run without the reorder probe"
    exit 1
  fi
  cat $out/selftest/unbound_counts.log
  echo "study_sram_access: the counts changed with one read dropped and stopped without the reorder probe"
  exit 0
fi
out=$1
simulate=$2
shift 2
periods="$*"
mkdir -p $out

# List the RTL and the bench with the probes bound into the SRAMs' units
scripts/bench_files.sh rtl tb/sliven_tb_ring.sv tb/sliven_tb.sv scripts/study_sram_access.sv > $out/files.f

# Run the workload at each period and count its accesses
for period in $periods; do
  echo "study_sram_access: workload at $period ns, log in $out/workload_$period.log"
  start=$(date +%s)
  timeout 1800 $(printf -- "$simulate" $out/files.f) +test=workload +period_ns=$period > $out/workload_$period.log 2>&1
  status=$?
  echo "study_sram_access: simulator exit $status after $(( $(date +%s) - start )) s"
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" $out/workload_$period.log; then
    grep -m 5 "ERROR\|error" $out/workload_$period.log
    echo "STUDY SRAM ACCESS FAIL"
    exit 1
  fi
  if ! tclsh scripts/study_sram_access.tcl $out/workload_$period.log $out/counts_$period.txt > $out/counts_$period.log; then
    cat $out/counts_$period.log
    echo "STUDY SRAM ACCESS FAIL"
    exit 1
  fi
  head -n 2 $out/counts_$period.log
done

# Compare every period's counts with the first's, since the stimulus is given in clocks
first=${periods%% *}
for period in $periods; do
  if ! diff $out/counts_$first.txt $out/counts_$period.txt > $out/counts_${first}_$period.diff; then
    head -n 20 $out/counts_${first}_$period.diff
    echo "study_sram_access: the counts at $period ns differ from those at $first ns"
    echo "STUDY SRAM ACCESS FAIL"
    exit 1
  fi
done
sed 's/^sram_access: //' $out/counts_$first.log | tail -n +3
echo "study_sram_access: the counts are the same clock for clock at $periods ns"
echo "STUDY SRAM ACCESS PASS"
