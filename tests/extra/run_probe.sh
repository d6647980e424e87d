#!/usr/bin/env bash
# Survivor probes over both testbenches

set -u
cd "$(dirname "$0")/../.."

if [ $# -ne 4 ]; then
  echo "usage: tests/extra/run_probe.sh RTL_DIR OUT_DIR RUNS SIMULATE" >&2
  echo "  RUNS are BENCH:TEST words, BENCH main or extra; SIMULATE runs the file list given as %s" >&2
  exit 2
fi
rtl=$1
out=$2
runs=$3
simulate=$4
if [ -z "$runs" ]; then
  echo "probe: no run named"
  exit 1
fi
rm -rf $out
mkdir -p $out

# List the design, the kit's models, one testbench and the probes
for bench in main extra; do
  if [ $bench = main ]; then bench_files="tb/sliven_tb_ring.sv tb/sliven_tb.sv"; else bench_files=tests/extra/sliven_extra_tb.sv; fi
  scripts/bench_files.sh $rtl $bench_files tests/extra/sliven_extra_probe.sv > $out/$bench.f
done

# Run each test and keep the probe lines, two at a time
echo "probe: $rtl, logs in $out"
for run in $runs; do
  bench=${run%%:*}
  test=${run#*:}
  top=sliven_tb
  [ $bench = extra ] && top=sliven_extra_tb
  (
    start=$(date +%s)
    simulate_run=${simulate//%s/$out/$bench.f}
    timeout 900 ${simulate_run//%t/$top} +test=$test +period_ns=7.692 > $out/$bench.$test.log 2>&1
    echo "probe: simulator exit $? after $(( $(date +%s) - start )) s" >> $out/$bench.$test.log
  ) &
  while [ $(jobs -r | wc -l) -ge 2 ]; do sleep 1; done
done
wait

# Pass only where every run passed its bench and no probe saw its condition
failed=0
for run in $runs; do
  bench=${run%%:*}
  test=${run#*:}
  log=$out/$bench.$test.log
  verdict=$(grep -E '^BENCH (PASS|FAIL)' $log | tail -1)
  probes=$(grep -c '^probe: .*\.u_[a-z_]*probe: ' $log)
  printf "probe: %-22s %-10s %s, %s probe lines\n" "$run" "${verdict:-no verdict}" "$(grep '^probe: simulator exit' $log | cut -d' ' -f3-)" $probes
  if [ "$verdict" != "BENCH PASS" ] || [ $probes -ne 9 ] || ! grep -q '^probe: simulator exit 0 ' $log; then
    failed=$((failed + 1))
  fi
done
cat $out/*.log | grep '^probe: .*\.u_[a-z_]*probe: ' | sed 's/^probe: [a-z_]*\.dut\./probe: /' > $out/probes.txt

# Sum each probe over the runs
awk '
  /g_lane\[3\].*dividends/ { lane3_loads += $3; if ($6 + 0 > lane3_max) lane3_max = $6 + 0; lane3_set += $11 }
  /u_param_copy/ { copy_resets += $3; busy += $6; noise += $15; weight += $21 }
  /u_overlap_add\.u_probe:/ { add_resets += $3; rows += $6; early += $8 }
  /u_row_valid_probe/ { valid_resets += $3; met += $6; if (fewest == "" || $16 + 0 < fewest) fewest = $16 + 0; valid_held += $17; at_release += $23; captures += $29; loads += $32; early_loads += $35 }
  /u_block_former/ { former_resets += $3; stale += $6; former_rows += $14; former_early += $16 }
  /u_reorder/ { queued += $3; issued += $6; lost += $9; held += $13; pixels += $16; if (lowest == "" || $21 < lowest) lowest = $21 }
  END {
    printf "probe: lane 3: %d dividends, largest %d, bit 25 set in %d\n", lane3_loads, lane3_max, lane3_set
    printf "probe: parameter copy: %d core resets, %d busy clocks on reset weights, noise nonzero in %d, weight 5 changed in %d\n", copy_resets, busy, noise, weight
    printf "probe: overlap-add: %d core resets, %d rows, %d rows other than 0 ahead of a first row\n", add_resets, rows, early
    printf "probe: reorder: %d rows queued, %d writes issued, %d rows never written, %d reads held, %d pixels, prefetch at least %d\n", queued, issued, lost, held, pixels, lowest
    printf "probe: row valid: %d core resets, %d met a row valid, fewest edges in a reset %d, %d rows valid in a reset, %d at a release, %d rows captured, %d operand loads, %d ahead of a capture\n", valid_resets, met, fewest, valid_held, at_release, captures, loads, early_loads
    printf "probe: block former: %d core resets, %d with a row index other than 0, %d rows, %d rows in the first two clocks\n", former_resets, stale, former_rows, former_early
    bad = (former_early > 0) + (stale == 0) + (former_rows == 0) + (lane3_set > 0) + (noise > 0) + (weight > 0) + (early > 0) + (lost > 0) + (lowest < 1) + (lane3_loads == 0) + (busy == 0) + (add_resets == 0) \
      + (met == 0) + (fewest < 1) + (at_release > 0) + (early_loads > 0) + (loads == 0)
    exit bad > 0
  }' $out/probes.txt
if [ $? -ne 0 ]; then
  echo "probe: a probe saw its condition, or a condition was never exercised"
  failed=$((failed + 1))
fi

if [ $failed -ne 0 ]; then
  echo "PROBE FAIL"
  exit 1
fi
echo "PROBE PASS, $(echo $runs | wc -w) runs"
