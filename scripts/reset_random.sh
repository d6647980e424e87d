#!/usr/bin/env bash
# Resets from a random start state

set -u
cd "$(dirname "$0")/.."

if [ $# -ne 5 ]; then
  echo "usage: scripts/reset_random.sh RTL_DIR OUT_DIR CORE_RESET_CYCLES SEEDS SIMULATE" >&2
  echo "  SIMULATE runs the bench from the random start that the seed, given as %s, draws" >&2
  exit 2
fi
rtl=$1
out=$2
core_cycles=$3
seeds=$4
simulate=$5
period=${RANDOM_PERIOD_NS:-6.667}
if [ -z "$seeds" ]; then
  echo "reset_random: no seeds"
  exit 1
fi
mkdir -p $out
rm -f $out/seed_*.log $out/seeds.txt

# List the design, the kit's models and the bench
scripts/bench_files.sh $rtl tb/sliven_tb_ring.sv tb/sliven_tb.sv > $out/files.f

# Run the seeds one at a time, since each run keeps a helper thread beside its own
echo "reset_random: $rtl with rst_n held $core_cycles clk periods of $period ns, seeds $(echo $seeds), logs in $out"
failed=0
count=0
total_start=$(date +%s)
for seed in $seeds; do
  log=$out/seed_$seed.log
  start=$(date +%s.%N)

  # Spread the phase of ring_clk over the seeds. It stays under half a period, so that ring_clk rises four times
  # within the 160 ns of the ring reset from time zero.
  ring_phase=$(awk -v seed=$seed 'BEGIN { x = seed * 0.618034; printf "%.4f", (x - int(x)) * 0.5 }')
  timeout 600 ${simulate//%s/$seed} +test=random_start +period_ns=$period +core_reset_cycles=$core_cycles \
    +ring_phase=$ring_phase > $log 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  phase=$(awk '/^random start: ring_clk phase/ {print $5}' $log)
  missed=$(awk '/^random start: copy_missed/ {print $4}' $log)
  matched=$(awk '/^frame 0 output:/ {print $NF}' $log)
  count=$((count + 1))
  if [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' $log | tail -1)" = "BENCH PASS" ] \
    && ! grep -q "BENCH FAIL" $log; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "reset_random: seed %2s %-4s %5.1f s  ring phase %5s ns, copy_missed %s, frame matches %s  %s\n" \
    $seed $verdict $seconds "${phase:--}" "${missed:--}" "${matched:--}" \
    "$(grep -m 1 -E '^ERROR|^%Error|error:' $log | cut -c 1-120)" | tee -a $out/seeds.txt
done
echo "reset_random: $((count - failed)) of $count seeds passed in $(( $(date +%s) - total_start )) s"
if [ $failed -ne 0 ]; then
  echo "RESET RANDOM FAIL"
  exit 1
fi
echo "RESET RANDOM PASS"
