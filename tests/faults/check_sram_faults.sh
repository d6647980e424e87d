#!/usr/bin/env bash
# Known breaches of the SRAM read rules

set -u
cd "$(dirname "$0")/../.."

if [ $# -ne 4 ]; then
  echo "usage: tests/faults/check_sram_faults.sh PATCHES OUT_DIR RUNS SIMULATE" >&2
  echo "  RUNS are BENCH:TEST, with BENCH main (the sign-off testbench) or tall (the tall-frame testbench)" >&2
  echo "  SIMULATE runs the file list given as %s with the top module given as %t" >&2
  echo "  FAULT_PERIOD_NS sets the clk period of every run (6.667 by default), TALL_CASES the tall-frame cases" >&2
  exit 2
fi
patches=$1
out=$2
runs=$3
simulate=$4
period=${FAULT_PERIOD_NS:-6.667}
cases=${TALL_CASES:-build/tall/cases}
if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "sram_faults: FAULT_PERIOD_NS must be a clk period in ns, not '$period'"
  exit 1
fi
if [ -z "$patches" ] || [ -z "$runs" ]; then
  echo "sram_faults: no patch or no run named"
  exit 1
fi
for run in $runs; do
  case $run in
    main:*) ;;
    tall:*)
      if [ ! -d $cases/expected ]; then
        echo "sram_faults: FAIL, no tall-frame cases in $cases (python3 tests/tall/make_cases.py --out $cases)"
        exit 1
      fi
      ;;
    *)
      echo "sram_faults: FAIL, run $run names no bench (main:TEST or tall:TEST)"
      exit 1
      ;;
  esac
done
rm -rf $out
mkdir -p $out
results=$out/results.txt
printf "%-28s %-10s %-7s %10s %10s %8s %6s\n" copy run verdict rule other pixels seconds > $results
echo "sram_faults: clk period $period ns, runs $(echo $runs), results in $out"
begin=$(date +%s)

# List a copy of the design, the kit's models and one testbench
file_list() {
  case $2 in
    main) scripts/bench_files.sh $1 tb/sliven_tb_ring.sv tb/sliven_tb.sv ;;
    tall) scripts/bench_files.sh $1 tb/sliven_tb_ring.sv tests/tall/sliven_tall_tb.sv ;;
  esac
}

# Count the failed assertions of a log by instance and name, as "u_lb1.idle_after_read 12"
assertion_counts() {
  awk '/\[ProcAssertFail\]/ { pending = 1; next }
       pending && /Scope: / { n = split($NF, part, "."); count[part[n - 1] "." part[n]]++; pending = 0 }
       END { for (key in count) print key, count[key] }' $1 | sort
}

# Count the output pixels that differ from the model
pixels_differ() {
  local log=$1
  if grep -q "^FIGURE pixels_differ " $log; then
    sed -n 's/^FIGURE pixels_differ //p' $log | tail -1
  else
    awk '/^frame [0-9]+ output: [0-9]+ pixels checked, [0-9]+ mismatches/ { sum += $7 } END { print sum + 0 }' $log
  fi
}

# Run one test on one copy and print its verdict: pass, fail, or broken where the log holds no clear verdict.
# A failed assertion fails the run even where the bench itself does not count it, and one whose scope can't be
# read leaves the run without a verdict.
run_test() {
  local copy=$1
  local run=$2
  local bench=${run%%:*}
  local test=${run#*:}
  local log=$out/$copy/$test.log
  local top=sliven_tb
  local plusargs=""
  if [ $bench = tall ]; then
    top=sliven_tall_tb
    plusargs=+cases=$cases
  fi
  local command=${simulate//%s/$out/$copy/$bench.f}
  command=${command//%t/$top}
  local start=$(date +%s)
  timeout 900 $command +test=$test +period_ns=$period $plusargs > $log 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  local failures=$(grep -c "\[ProcAssertFail\]" $log)
  local parsed=$(assertion_counts $log | awk '{ sum += $2 } END { print sum + 0 }')
  local other=$(grep "^ERROR: " $log | grep -vc "\[ProcAssertFail\]")
  local bench_verdict=$(grep -E "^BENCH (PASS|FAIL)$" $log | tail -1)
  local verdict
  if [ $status -eq 124 ] || ! grep -q "^test $test, clk period $(printf %.3f $period) ns" $log \
    || ! grep -qE "^test $test: .* errors at cycle" $log || [ -z "$bench_verdict" ] || [ $other -ne 0 ] \
    || [ $parsed -ne $failures ]; then
    verdict=broken
  elif [ "$bench_verdict" = "BENCH PASS" ] && [ $failures -eq 0 ]; then
    verdict=pass
    [ $status -eq 0 ] || verdict=broken
  else
    verdict=fail
  fi
  echo "sram_faults: $copy $test $verdict in $seconds s, exit $status, ${bench_verdict:-no bench verdict}," \
    "$failures failed assertions, $(pixels_differ $log) pixels differ, log in $log" >&2
  echo "$verdict $seconds"
}

failed=0

# Run the unchanged RTL, which must pass every run
mkdir -p $out/rtl
for bench in main tall; do
  file_list rtl $bench > $out/rtl/$bench.f
done
for run in $runs; do
  test=${run#*:}
  read verdict seconds < <(run_test rtl $run)
  printf "%-28s %-10s %-7s %10s %10s %8s %6s\n" rtl $test $verdict - $(grep -c "\[ProcAssertFail\]" $out/rtl/$test.log) \
    $(pixels_differ $out/rtl/$test.log) $seconds >> $results
  if [ "$verdict" != pass ]; then
    echo "sram_faults: FAIL, the unchanged RTL gives $verdict in $test"
    grep -m 5 -E "^ERROR|%Error|error:" $out/rtl/$test.log
    failed=$((failed + 1))
  fi
done

# Apply each patch to a copy and show the rule that it names failing
for patch in $patches; do
  name=$(basename $patch .patch)
  copy=$out/$name
  mkdir -p $copy

  # Read the rule, an SRAM instance pattern and an assertion of the wrapper
  rule=$(sed -n '/^--- /q; s/^Rule: //p' $patch)
  instance=${rule%.*}
  assertion=${rule##*.}
  if [ $(echo "$rule" | grep -c .) -ne 1 ] || [ "$instance" = "$rule" ] \
    || ! [[ $assertion == idle_after_read || $assertion == capture_at_second_edge ]]; then
    echo "sram_faults: FAIL, $patch names no rule (one line 'Rule: INSTANCE.idle_after_read' or" \
      "'Rule: INSTANCE.capture_at_second_edge' above the diff)"
    failed=$((failed + 1))
    continue
  fi

  # Apply it exactly, without fuzz or offset
  cp -r rtl $copy/rtl
  if [ ! -s $patch ] || ! patch -p1 -d $copy --forward --batch --fuzz=0 --no-backup-if-mismatch < $patch \
    > $copy/patch.log 2>&1 || grep -qE "with fuzz|offset" $copy/patch.log; then
    cat $copy/patch.log
    echo "sram_faults: FAIL, $patch does not apply exactly"
    failed=$((failed + 1))
    continue
  fi
  if diff -rq rtl $copy/rtl > /dev/null; then
    echo "sram_faults: FAIL, $patch changes nothing"
    failed=$((failed + 1))
    continue
  fi
  for bench in main tall; do
    file_list $copy/rtl $bench > $copy/$bench.f
  done

  # Run it and sort its failed assertions into its rule and any other
  caught=0
  broken=0
  wrong=0
  for run in $runs; do
    test=${run#*:}
    read verdict seconds < <(run_test $name $run)
    counts=$(assertion_counts $copy/$test.log)
    rule_counts=$(echo "$counts" | awk -v pattern="^${instance//\*/.*}$" -v name=$assertion \
      'NF == 2 { split($1, part, "."); if (part[1] ~ pattern && part[2] == name) print part[1], $2 }')
    others=$(echo "$counts" | awk -v pattern="^${instance//\*/.*}$" -v name=$assertion \
      'NF == 2 { split($1, part, "."); if (!(part[1] ~ pattern && part[2] == name)) print }')
    rule_failures=$(echo "$rule_counts" | awk 'NF == 2 { sum += $2 } END { print sum + 0 }')
    other_failures=$(echo "$others" | awk 'NF == 2 { sum += $2 } END { print sum + 0 }')
    pixels=$(pixels_differ $copy/$test.log)
    printf "%-28s %-10s %-7s %10s %10s %8s %6s\n" $name $test $verdict $rule_failures $other_failures $pixels \
      $seconds >> $results
    case $verdict in
      broken)
        broken=1
        echo "sram_faults: FAIL, $name gives no verdict in $test"
        grep -m 5 -E "^ERROR|%Error|error:" $copy/$test.log
        ;;
      pass)
        echo "sram_faults: $name passes $test"
        ;;
      fail)
        if [ $rule_failures -gt 0 ]; then
          caught=$((caught + 1))
          echo "sram_faults: $name fails $test on $assertion $rule_failures times" \
            "($(echo "$rule_counts" | awk '{ printf "%s%s %d", (NR > 1 ? ", " : ""), $1, $2 }')), $pixels pixels differ"
        else
          echo "sram_faults: $name fails $test, but not on $rule ($pixels pixels differ)"
        fi
        if [ $other_failures -gt 0 ]; then
          wrong=1
          echo "sram_faults: FAIL, $name fails $test on another rule:"
          echo "$others" | sed 's/^/sram_faults:   /'
        fi
        ;;
    esac
  done
  problems=$((broken + wrong))
  if [ $broken -eq 0 ] && [ $caught -eq 0 ]; then
    echo "sram_faults: FAIL, no run of $name fails on $rule"
    problems=$((problems + 1))
  fi
  [ $problems -eq 0 ] || failed=$((failed + 1))
done

echo "sram_faults: results table in $results"
sed 's/^/sram_faults:   /' $results
if [ $failed -ne 0 ]; then
  echo "SRAM FAULTS FAIL, $failed problems, $(( $(date +%s) - begin )) s"
  exit 1
fi
echo "SRAM FAULTS PASS at $period ns in $(( $(date +%s) - begin )) s, the unchanged RTL passes $(echo $runs) and" \
  "each of $(echo $patches | wc -w) copies fails on the rule that it breaks"
