#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# Run one named step, keep its log and its verdict
step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "ci: $name started"
  if "$@" > build/ci/$name.log 2>&1; then
    echo pass > build/ci/$name.result
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    echo fail > build/ci/$name.result
    tail -n 40 build/ci/$name.log
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s"
  fi
  grep -E '^(SIGNOFF|FAIL|OPEN|figures:) ' build/ci/$name.log | head -n 40 || true
}

# Fail on a sign-off verdict of FAIL (exit 1) or ERROR (exit 2)
signoff_run() {
  signoff run signoff/sliven_wts.toml "$@"
}

step model python3 model/test_model.py
step reset-check make reset-check
step reset-check-selftest make reset-check-selftest
step reset-random make reset-random
step reset-random-selftest make reset-random-selftest
step divider-test make divider-test
step divider-test-selftest make divider-test-selftest
step transpose-test make transpose-test
step transpose-test-selftest make transpose-test-selftest

# The testbench and its mutants run beside the layout flow, and so do the
# known ring faults, the survivor probes, the twelve runs at 7.692 ns (release
# 1.4's clock), the tall frames and the SRAM read rules' fault copies, each
# with its self-test.
step bench signoff_run --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-bench &
bench_job=$!
( step status-faults make status-faults; step status-faults-selftest make status-faults-selftest
  step extra-probe make extra-probe ) &
extra_job=$!
step bench-7.692 make bench-period BENCH_PERIOD_NS=7.692 &
period_job=$!
( step tall-bench make tall-bench TALL_PERIOD_NS=6.667; step tall-bench-selftest make tall-bench-selftest TALL_PERIOD_NS=6.667
  step sram-faults make sram-faults; step sram-faults-selftest make sram-faults-selftest ) &
tall_job=$!

step synthesis make synth
step gating make gating-final GATING_NETLIST=build/synth/sliven_wts.v
step place make place

# Early sign-off reads the placed DEF while the flow goes on to detailed routing.
step early signoff_run --early build/pnr/6_place.def --out build/signoff-early &
early_job=$!

# Stitch, clock trees, global and detailed route, GDS, then the route checks:
# an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro, an unconnected supply, an unrouted net, a router violation, or a
# negative slack at either corner in either mode or a pin over its
# capacitance limit that is worse than its row in the list of open items
# (tb/pending), fails this step.
step route make route
step route-check-selftest make route-check-selftest
step eco-selftest make eco-selftest
step floorplan make check-floorplan
step floorplan-selftest make check-floorplan-selftest
step scan-shift make scan-shift
step scan-shift-selftest make scan-shift-selftest
step spare-list make spare-list
step spare-list-selftest make spare-list-selftest
step drop-spares-selftest make drop-spares-selftest
step gating-final make gating-final
step rtl-freeze make rtl-freeze
step rtl-freeze-selftest make rtl-freeze-selftest

wait $early_job
# The RTL against the synthesized netlist, then that against the routed one
# register by register, which carries the proof through to the layout.
step equivalence make equiv
step equivalence-layout make equiv-layout
step equivalence-layout-selftest make equiv-layout-selftest

wait $bench_job
wait $extra_job
wait $period_job
wait $tall_job

passed=$(grep -l pass build/ci/*.result | wc -l)
failed=$(grep -l fail build/ci/*.result | wc -l)
echo "ci: failed steps: $(grep -l fail build/ci/*.result | xargs -r -n 1 basename | sed 's/.result//' | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
