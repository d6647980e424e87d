# Extra testbench, known ring faults and the bench at another period

EXTRA_DIR := build/extra

.PHONY: status-faults status-faults-selftest bench-period

# Apply each known fault of the ring side to a copy of the RTL: release 1.0's late-write buffer of one entry and
# two wrong versions of the status clear. The sign-off testbench must pass the unchanged RTL and fail every copy in
# at least one of the runs named, at the clk period given.
FAULT_PATCHES := $(sort $(wildcard tests/faults/*.patch))
FAULT_RUNS ?= registers ring_stop
FAULT_PERIOD_NS ?= 6.667

status-faults:
	FAULT_PERIOD_NS=$(FAULT_PERIOD_NS) tests/faults/check_faults.sh "$(FAULT_PATCHES)" \
	  $(EXTRA_DIR)/faults_$(FAULT_PERIOD_NS) "$(FAULT_RUNS)" "$(call SIM_FOUR_STATE,%s,sliven_tb)"

# Break each rule of the two-clock SRAM read in a copy of the RTL: a read register that takes the read one clock
# early, and an SRAM accessed in the clock after a read, in the line buffer, the partial sums and the reorder buffer.
# Each patch names the wrapper assertion and the SRAMs that must fail. The unchanged RTL must pass every run, and
# every copy must fail at least one run on its own rule and on no other. The reorder write that follows a read only
# happens in frames taller than the sign-off testbench's, so the tall-frame run is needed for it.
SRAM_FAULT_PATCHES := $(sort $(wildcard tests/faults/sram/*.patch))
SRAM_FAULT_RUNS ?= main:workload tall:tall12

.PHONY: sram-faults sram-faults-selftest

sram-faults: tall-cases
	FAULT_PERIOD_NS=$(FAULT_PERIOD_NS) TALL_CASES=$(TALL_CASES) tests/faults/check_sram_faults.sh \
	  "$(SRAM_FAULT_PATCHES)" $(EXTRA_DIR)/sram_faults_$(FAULT_PERIOD_NS) "$(SRAM_FAULT_RUNS)" \
	  "$(call SIM_FOUR_STATE,%s,%t)"

# Give the SRAM check a patch whose context no longer matches, one that changes nothing, one without a rule, one
# that only changes a comment, one that does not build and one that names the wrong rule. It must fail on each of
# them with its own message.
SRAM_FAULT_SELFTEST := $(EXTRA_DIR)/sram_faults_selftest
SRAM_SELFTEST_PATCHES := $(addprefix $(SRAM_FAULT_SELFTEST)/,stale_context.patch no_rule.patch wrong_rule.patch) \
  $(addprefix tests/faults/sram/selftest/,no_change.patch comment_only.patch broken_build.patch)

sram-faults-selftest:
	@rm -rf $(SRAM_FAULT_SELFTEST)
	@mkdir -p $(SRAM_FAULT_SELFTEST)
	@sed 's/^ \(      read_settle <= sram_read;\)$$/ \1  \/\/ moved/' tests/faults/sram/lb_capture_one_clock_early.patch \
	  > $(SRAM_FAULT_SELFTEST)/stale_context.patch
	@sed '/^Rule: /d' tests/faults/sram/lb_capture_one_clock_early.patch > $(SRAM_FAULT_SELFTEST)/no_rule.patch
	@sed 's/^Rule: u_lb\*\.capture_at_second_edge$$/Rule: u_lb*.idle_after_read/' \
	  tests/faults/sram/lb_capture_one_clock_early.patch > $(SRAM_FAULT_SELFTEST)/wrong_rule.patch
	@for made in stale_context no_rule wrong_rule; do \
	  if cmp -s tests/faults/sram/lb_capture_one_clock_early.patch $(SRAM_FAULT_SELFTEST)/$$made.patch; then \
	    echo "selftest: $$made.patch is the patch unchanged"; exit 1; fi; done
	@echo "selftest: six wrong inputs that the SRAM check must refuse, log in $(SRAM_FAULT_SELFTEST)/check.log"
	@if FAULT_PERIOD_NS=$(FAULT_PERIOD_NS) tests/faults/check_sram_faults.sh "$(SRAM_SELFTEST_PATCHES)" \
	  $(SRAM_FAULT_SELFTEST)/run main:workload "$(call SIM_FOUR_STATE,%s,%t)" > $(SRAM_FAULT_SELFTEST)/check.log 2>&1; \
	  then echo "selftest: the check passed"; exit 1; fi
	@grep -E '^sram_faults: FAIL' $(SRAM_FAULT_SELFTEST)/check.log
	@grep -q '^sram_faults: rtl workload pass' $(SRAM_FAULT_SELFTEST)/check.log
	@grep -q 'stale_context.patch does not apply exactly' $(SRAM_FAULT_SELFTEST)/check.log
	@grep -q 'no_rule.patch names no rule' $(SRAM_FAULT_SELFTEST)/check.log
	@grep -q 'wrong_rule fails workload on another rule' $(SRAM_FAULT_SELFTEST)/check.log
	@grep -q 'no run of wrong_rule fails on u_lb\*.idle_after_read' $(SRAM_FAULT_SELFTEST)/check.log
	@grep -q 'no_change.patch changes nothing' $(SRAM_FAULT_SELFTEST)/check.log
	@grep -q 'no run of comment_only fails on u_lb\*.capture_at_second_edge' $(SRAM_FAULT_SELFTEST)/check.log
	@grep -q 'broken_build gives no verdict in workload' $(SRAM_FAULT_SELFTEST)/check.log
	@test "$$(grep -c '^sram_faults: FAIL' $(SRAM_FAULT_SELFTEST)/check.log)" -eq 7 \
	  || { echo "selftest: the check gave other failures than the seven expected"; exit 1; }
	@echo "selftest: the SRAM check refused each of the six wrong inputs with its own message"

# Run the twelve sign-off runs of the testbench at another clk period, in a build folder of its own. Sign-off keeps
# its own period.
BENCH_PERIOD_NS ?= 7.692

bench-period:
	PERIOD_NS=$(BENCH_PERIOD_NS) tb/run_bench.sh

# Survivor probes over every run of both testbenches. Each probe counts the condition under which its
# survivor would reach a port, and the check fails if one is ever seen or never exercised.
MAIN_RUNS := $(shell grep -o '"+test=[a-z_]*"' design.json | sed 's/"+test=\(.*\)"/\1/')
EXTRA_RUNS := peak reset_missed reset_rows
PROBE_RUNS ?= $(addprefix main:,$(MAIN_RUNS)) $(addprefix extra:,$(EXTRA_RUNS))

.PHONY: extra-probe extra-mutants

# PROBE_RTL runs them on a patched copy of the RTL instead, to see a probe fail.
PROBE_RTL ?= rtl

extra-probe: SIM_THREADS = 1
extra-probe:
	tests/extra/run_probe.sh $(PROBE_RTL) $(EXTRA_DIR)/probe "$(PROBE_RUNS)" "$(call SIM_FOUR_STATE,%s,%t)"

# Apply each survivor by hand to a copy of the RTL without its assertions, as the mutant check reads it, and run
# both testbenches and the probes on it in Verilator from zeros. The four-state simulator cannot judge the write
# queue's survivor, which then writes rows that are unknown from the start.
MUTANT_PATCHES := $(sort $(wildcard tests/extra/mutants/*.patch))

extra-mutants:
	tests/extra/run_mutants.sh "$(MUTANT_PATCHES)" $(EXTRA_DIR)/mutants "$(PROBE_RUNS)" \
	  "tests/extra/verilator_run.sh %s %t"

# Give the check a wrong version whose context no longer matches, one that only changes a comment and one that
# does not build. It must fail on each of them.
FAULT_SELFTEST := $(EXTRA_DIR)/faults_selftest

status-faults-selftest:
	@rm -rf $(FAULT_SELFTEST)
	@mkdir -p $(FAULT_SELFTEST)
	@sed 's/^ \(  assign commit_now = commit && !freeze;\)$$/ \1  \/\/ moved/' tests/faults/status_kept_entry.patch \
	  > $(FAULT_SELFTEST)/stale_context.patch
	@if cmp -s tests/faults/status_kept_entry.patch $(FAULT_SELFTEST)/stale_context.patch; then \
	  echo "selftest: no context line to change"; exit 1; fi
	@echo "selftest: three wrong versions that the check must refuse, log in $(FAULT_SELFTEST)/check.log"
	@if tests/faults/check_faults.sh \
	  "$(FAULT_SELFTEST)/stale_context.patch tests/faults/selftest/comment_only.patch tests/faults/selftest/broken_build.patch" \
	  $(FAULT_SELFTEST)/run ring_stop "$(call SIM_FOUR_STATE,%s,sliven_tb)" > $(FAULT_SELFTEST)/check.log 2>&1; then \
	  echo "selftest: the check passed"; exit 1; fi
	@grep -E '^faults: FAIL' $(FAULT_SELFTEST)/check.log
	@grep -q 'stale_context.patch does not apply exactly' $(FAULT_SELFTEST)/check.log
	@grep -q 'the bench passes comment_only in every run' $(FAULT_SELFTEST)/check.log
	@grep -q 'broken_build gives no verdict in ring_stop' $(FAULT_SELFTEST)/check.log
	@echo "selftest: the check refused the stale patch, the comment-only change and the copy that does not build"
