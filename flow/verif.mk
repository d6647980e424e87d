# Verification runs beside the bench

VERIF_DIR := build/verif

.PHONY: reset-check reset-check-selftest reset-check-selftest-output reset-check-selftest-overlap-add power
.PHONY: reset-random reset-random-selftest
.PHONY: power-selftest power-stage

# outputs known from X after both resets, and in the first frame after each reset alone
reset-check:
	scripts/reset_check.sh rtl $(VERIF_DIR)/reset_check \
	  "$(call SIM_FOUR_STATE,$(VERIF_DIR)/reset_check/files.f,sliven_reset_check)"

reset-check-selftest: reset-check-selftest-output reset-check-selftest-overlap-add

# Remove the reset of pix_out_tvalid in a copy of the RTL. The check must fail that copy.
reset-check-selftest-output:
	@rm -rf $(VERIF_DIR)/reset_selftest
	@mkdir -p $(VERIF_DIR)/reset_selftest
	@cp -r rtl $(VERIF_DIR)/reset_selftest/rtl
	@sed -i '0,/pix_out_tvalid <= 1.b0;/{//d}' $(VERIF_DIR)/reset_selftest/rtl/sliven_reorder.sv
	@if cmp -s rtl/sliven_reorder.sv $(VERIF_DIR)/reset_selftest/rtl/sliven_reorder.sv; then \
	  echo "selftest: no reset of pix_out_tvalid to remove"; exit 1; fi
	@if scripts/reset_check.sh $(VERIF_DIR)/reset_selftest/rtl $(VERIF_DIR)/reset_selftest \
	  "$(call SIM_FOUR_STATE,$(VERIF_DIR)/reset_selftest/files.f,sliven_reset_check)" \
	  > $(VERIF_DIR)/reset_selftest/check.log; then \
	  echo "selftest: the check passed an output without reset"; exit 1; fi
	@grep -m 1 "pixel outputs unknown" $(VERIF_DIR)/reset_selftest/check.log
	@echo "selftest: the check failed the copy without the reset of pix_out_tvalid"

# Remove every reset of the overlap-add in a copy of the RTL. No pixel output turns unknown, so the
# check must fail that copy through the design's own assertions.
reset-check-selftest-overlap-add:
	@rm -rf $(VERIF_DIR)/reset_selftest_overlap_add
	@mkdir -p $(VERIF_DIR)/reset_selftest_overlap_add
	@cp -r rtl $(VERIF_DIR)/reset_selftest_overlap_add/rtl
	@sed -i -e 's/@(posedge clk or negedge rst_n)/@(posedge clk)/' -e "s/if (!rst_n) begin/if (1'b0) begin/" \
	  $(VERIF_DIR)/reset_selftest_overlap_add/rtl/sliven_overlap_add.sv
	@if grep -q "negedge rst_n\|if (!rst_n)" $(VERIF_DIR)/reset_selftest_overlap_add/rtl/sliven_overlap_add.sv \
	  || cmp -s rtl/sliven_overlap_add.sv $(VERIF_DIR)/reset_selftest_overlap_add/rtl/sliven_overlap_add.sv; then \
	  echo "selftest: the overlap-add's resets were not all removed"; exit 1; fi
	@if scripts/reset_check.sh $(VERIF_DIR)/reset_selftest_overlap_add/rtl $(VERIF_DIR)/reset_selftest_overlap_add \
	  "$(call SIM_FOUR_STATE,$(VERIF_DIR)/reset_selftest_overlap_add/files.f,sliven_reset_check)" \
	  > $(VERIF_DIR)/reset_selftest_overlap_add/check.log; then \
	  echo "selftest: the check passed an overlap-add without reset"; exit 1; fi
	@grep -m 1 -iE "error.*sliven_(overlap_add|param_copy)\.sv" $(VERIF_DIR)/reset_selftest_overlap_add/sim.log \
	  || { echo "selftest: the check failed the overlap-add copy, but not on its assertions"; exit 1; }
	@echo "selftest: the check failed the copy without the overlap-add's reset"

# both resets at their minimum length from random start states, and a frame at the first core edge out of reset,
# with rst_n held the 25 clk periods that cover four ring clocks at 150 MHz with margin
RANDOM_SEEDS ?= $(shell seq 1 24)
RANDOM_SELFTEST_SEEDS ?= 1 2 3
RANDOM_CORE_RESET_CYCLES ?= 25
RANDOM_PERIOD_NS ?= 6.667

reset-random:
	RANDOM_PERIOD_NS=$(RANDOM_PERIOD_NS) scripts/reset_random.sh rtl $(VERIF_DIR)/reset_random $(RANDOM_CORE_RESET_CYCLES) "$(RANDOM_SEEDS)" \
	  "$(call SIM_RANDOM_START,$(VERIF_DIR)/reset_random/files.f,sliven_tb,%s,sliven_wts,$(VERIF_DIR)/reset_random/cache)"

# Let the ring reset leave the staging registers at their power-up values in a copy of the RTL. The first frame
# then copies unwritten values, which the check must see as wrong pixels.
reset-random-selftest:
	@rm -rf $(VERIF_DIR)/reset_random_selftest
	@mkdir -p $(VERIF_DIR)/reset_random_selftest
	@cp -r rtl $(VERIF_DIR)/reset_random_selftest/rtl
	@sed -i "s/pending_clear <= 1'b1;/pending_clear <= 1'b0;/" $(VERIF_DIR)/reset_random_selftest/rtl/sliven_ring.sv
	@if cmp -s rtl/sliven_ring.sv $(VERIF_DIR)/reset_random_selftest/rtl/sliven_ring.sv; then \
	  echo "selftest: no staging clear to remove"; exit 1; fi
	@if RANDOM_PERIOD_NS=$(RANDOM_PERIOD_NS) scripts/reset_random.sh $(VERIF_DIR)/reset_random_selftest/rtl $(VERIF_DIR)/reset_random_selftest \
	  $(RANDOM_CORE_RESET_CYCLES) "$(RANDOM_SELFTEST_SEEDS)" \
	  "$(call SIM_RANDOM_START,$(VERIF_DIR)/reset_random_selftest/files.f,sliven_tb,%s,sliven_wts,$(VERIF_DIR)/reset_random_selftest/cache)"; then \
	  echo "selftest: the check passed a ring reset that leaves the staging registers"; exit 1; fi
	@grep -l "frame 0 pixel .* expected" $(VERIF_DIR)/reset_random_selftest/seed_*.log \
	  || { echo "selftest: the check failed, but on no wrong pixel"; exit 1; }
	@echo "selftest: the check failed the copy whose ring reset leaves the staging registers"

# standard-cell power of the full, idle and half-rate loads on the final layout's extracted wires
POWER_DIR := $(VERIF_DIR)/power
POWER_NETLIST := build/pnr/final.v
POWER_SPEF_DIR := build/views
POWER_SPEF := $(POWER_SPEF_DIR)/sliven_wts_typ.spef $(POWER_SPEF_DIR)/sliven_wts_slow.spef

# the specification's limits on idle and half-rate power against full load
POWER_IDLE_LIMIT ?= 0.15
POWER_HALF_RATE_LIMIT ?= 0.60

# 1 reports again from the activity of the last run on the same netlist
POWER_REUSE_ACTIVITY ?= 0

# the bench's core period and the constraints that report with it
POWER_PERIOD_NS ?= 7.692
POWER_SDC ?= constraints/sliven_wts_func.sdc
POWER_TIMING = PERIOD_NS=$(POWER_PERIOD_NS) SDC=$(POWER_SDC)

power: $(POWER_SPEF)
	IDLE_LIMIT=$(POWER_IDLE_LIMIT) HALF_RATE_LIMIT=$(POWER_HALF_RATE_LIMIT) REUSE_ACTIVITY=$(POWER_REUSE_ACTIVITY) $(POWER_TIMING) \
	  scripts/power_loads.sh $(POWER_NETLIST) $(POWER_SPEF_DIR) $(POWER_DIR) \
	  "$(call SIM_FOUR_STATE,%s,sliven_tb)" "$(call SIM_ACTIVITY,%s,%s,%s)"

# Report a copy of the last run's activity again with the idle limit below its ratio, and
# with the slow parasitics missing. The check must fail both.
POWER_SELFTEST := $(VERIF_DIR)/power_selftest
power-selftest:
	@rm -rf $(POWER_SELFTEST)
	@mkdir -p $(POWER_SELFTEST)/run/layout $(POWER_SELFTEST)/spef
	@cp $(POWER_DIR)/*_pins.saif $(POWER_DIR)/*.progress $(POWER_DIR)/period_ns $(POWER_SELFTEST)/run/
	@cp $(POWER_DIR)/layout/$(notdir $(POWER_NETLIST)) $(POWER_SELFTEST)/run/layout/
	@cp $(POWER_SPEF_DIR)/sliven_wts_typ.spef $(POWER_SELFTEST)/spef/
	@echo "selftest: idle limit 0.05, log in $(POWER_SELFTEST)/limit.log"
	@if IDLE_LIMIT=0.05 HALF_RATE_LIMIT=$(POWER_HALF_RATE_LIMIT) REUSE_ACTIVITY=1 $(POWER_TIMING) \
	  scripts/power_loads.sh $(POWER_NETLIST) $(POWER_SPEF_DIR) $(POWER_SELFTEST)/run \
	  "$(call SIM_FOUR_STATE,%s,sliven_tb)" "$(call SIM_ACTIVITY,%s,%s,%s)" > $(POWER_SELFTEST)/limit.log; then \
	  echo "selftest: the check passed idle power over its limit"; exit 1; fi
	@grep -E 'idle power is over|POWER LOADS FAIL' $(POWER_SELFTEST)/limit.log
	@echo "selftest: no slow parasitics, log in $(POWER_SELFTEST)/spef.log"
	@if IDLE_LIMIT=$(POWER_IDLE_LIMIT) HALF_RATE_LIMIT=$(POWER_HALF_RATE_LIMIT) REUSE_ACTIVITY=1 $(POWER_TIMING) \
	  scripts/power_loads.sh $(POWER_NETLIST) $(POWER_SELFTEST)/spef $(POWER_SELFTEST)/run \
	  "$(call SIM_FOUR_STATE,%s,sliven_tb)" "$(call SIM_ACTIVITY,%s,%s,%s)" > $(POWER_SELFTEST)/spef.log; then \
	  echo "selftest: the check passed without slow parasitics"; exit 1; fi
	@grep -E 'FAIL no .*sliven_wts_slow.spef' $(POWER_SELFTEST)/spef.log
	@echo "selftest: the check failed the idle limit below its ratio and the missing parasitics"

# workload power of a netlist by unit and class, on both Liberty revisions: the synthesized
# netlist without wires by default, or a placed one with POWER_STAGE=place (no clock tree) or cts
POWER_STAGE ?= synth
POWER_STAGE_DIR = $(VERIF_DIR)/power_$(POWER_STAGE)
power-stage:
	@case $(POWER_STAGE) in \
	  synth) netlist=$(SYNTH_NETLIST); layout=none ;; \
	  place) netlist=build/pnr/6_place.v; layout=build/pnr/6_place.def ;; \
	  cts) netlist=from-layout; layout=build/pnr/8_cts.def ;; \
	  *) echo "power-stage: POWER_STAGE is synth, place or cts"; exit 2 ;; \
	esac; \
	scripts/power_stage.sh $$netlist $$layout none $(POWER_STAGE_DIR) \
	  "$(call SIM_FOUR_STATE,%s,sliven_tb)|$(call SIM_ACTIVITY,%s,%s,%s)"

# divider against the exact gain, edge cases and random pairs
DIVIDER_TEST_DIR := $(VERIF_DIR)/divider
DIVIDER_TEST_FILES = +define+FUNCTIONAL $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v rtl/sliven_clock_gate.sv $(1) tests/divider/sliven_divider_test.sv

# Run the test on one copy of the divider: $(call DIVIDER_TEST,DIVIDER_FILE,OUT_DIR).
DIVIDER_TEST = mkdir -p $(2) && printf "%s\n" $(call DIVIDER_TEST_FILES,$(1)) > $(2)/files.f \
  && echo "divider-test: $(1), log in $(2)/sim.log" \
  && { timeout 600 $(call SIM_FOUR_STATE,$(2)/files.f,sliven_divider_test) > $(2)/sim.log 2>&1; \
  status=$$?; grep '^divider_test:' $(2)/sim.log; echo "divider-test: simulator exit $$status"; \
  [ $$status -eq 0 ] && grep -q '^DIVIDER TEST PASS' $(2)/sim.log; }

.PHONY: divider-test divider-test-selftest
divider-test:
	@rm -rf $(DIVIDER_TEST_DIR)
	@$(call DIVIDER_TEST,rtl/sliven_divider.sv,$(DIVIDER_TEST_DIR)) || { echo "DIVIDER TEST FAIL"; exit 1; }
	@echo "DIVIDER TEST PASS"

# Two broken copies, each of which the test must fail on its own checks: one that no longer forces the divisor
# odd where E is not above N, and one whose third trial is off by one. The first must also fire zero_gain.
DIVIDER_SELFTEST_DIR := $(VERIF_DIR)/divider_selftest
divider-test-selftest:
	@rm -rf $(DIVIDER_SELFTEST_DIR)
	@mkdir -p $(DIVIDER_SELFTEST_DIR)/odd $(DIVIDER_SELFTEST_DIR)/trial
	@sed 's/energy\[0\] || !positive/energy[0]/' rtl/sliven_divider.sv > $(DIVIDER_SELFTEST_DIR)/odd/sliven_divider.sv
	@sed 's/{partial_carry\[30:0\], 1.b1}/{partial_carry[30:0], 1'"'"'b0}/' rtl/sliven_divider.sv \
	  > $(DIVIDER_SELFTEST_DIR)/trial/sliven_divider.sv
	@for copy in odd trial; do \
	  if cmp -s rtl/sliven_divider.sv $(DIVIDER_SELFTEST_DIR)/$$copy/sliven_divider.sv; then \
	    echo "selftest: the $$copy copy is not broken"; exit 1; fi; \
	  if $(call DIVIDER_TEST,$(DIVIDER_SELFTEST_DIR)/$$copy/sliven_divider.sv,$(DIVIDER_SELFTEST_DIR)/$$copy); then \
	    echo "selftest: the test passed the $$copy copy"; exit 1; fi; \
	  grep -q '^divider_test: ERROR E .* gave G' $(DIVIDER_SELFTEST_DIR)/$$copy/sim.log \
	    || { echo "selftest: the test failed the $$copy copy, but on no wrong gain"; exit 1; }; \
	done
	@grep -q 'zero_gain' $(DIVIDER_SELFTEST_DIR)/odd/sim.log \
	  || { echo "selftest: the divider's zero_gain assertion did not fire on the odd copy"; exit 1; }
	@echo "selftest: the test failed both broken copies of the divider on wrong gains, and zero_gain fired on the first"

# in-place transposes beside a model of the shifting arrays that they replace
TRANSPOSE_DIR := $(VERIF_DIR)/transpose
TRANSPOSE_SEEDS ?= 1 2 3 4
TRANSPOSE_CLOCKS ?= 40000

.PHONY: transpose-test transpose-test-selftest transpose-test-selftest-forward transpose-test-selftest-inverse

transpose-test:
	tests/transpose/run_test.sh rtl $(TRANSPOSE_DIR) \
	  "$(call SIM_FOUR_STATE,$(TRANSPOSE_DIR)/files.f,sliven_transpose_tb)" "$(TRANSPOSE_SEEDS)" $(TRANSPOSE_CLOCKS)

transpose-test-selftest: transpose-test-selftest-forward transpose-test-selftest-inverse

# Decode the forward enables without the toggle of a block's first row in a copy of the RTL.
# The test must fail that copy on the columns that leave.
transpose-test-selftest-forward:
	@rm -rf $(VERIF_DIR)/transpose_selftest_forward
	@mkdir -p $(VERIF_DIR)/transpose_selftest_forward
	@cp -r rtl $(VERIF_DIR)/transpose_selftest_forward/rtl
	@sed -i 's/assign across_next = shift_across ^ (row_even.index == 3.d0);/assign across_next = shift_across;/' \
	  $(VERIF_DIR)/transpose_selftest_forward/rtl/sliven_fdct.sv
	@if cmp -s rtl/sliven_fdct.sv $(VERIF_DIR)/transpose_selftest_forward/rtl/sliven_fdct.sv; then \
	  echo "selftest: no toggle to remove from the forward decode"; exit 1; fi
	@if tests/transpose/run_test.sh $(VERIF_DIR)/transpose_selftest_forward/rtl $(VERIF_DIR)/transpose_selftest_forward \
	  "$(call SIM_FOUR_STATE,$(VERIF_DIR)/transpose_selftest_forward/files.f,sliven_transpose_tb)" 1 $(TRANSPOSE_CLOCKS) \
	  > $(VERIF_DIR)/transpose_selftest_forward/check.log; then \
	  echo "selftest: the test passed a forward decode without the toggle"; exit 1; fi
	@grep -m 1 "forward transpose: beat mismatch" $(VERIF_DIR)/transpose_selftest_forward/check.log \
	  || { echo "selftest: the test failed the forward copy, but on no leaving column"; exit 1; }
	@echo "selftest: the test failed the copy whose forward decode misses the toggle"

# Read the inverse array with the line of the beat behind in a copy of the RTL. The test must
# fail that copy on the rows that leave.
transpose-test-selftest-inverse:
	@rm -rf $(VERIF_DIR)/transpose_selftest_inverse
	@mkdir -p $(VERIF_DIR)/transpose_selftest_inverse
	@cp -r rtl $(VERIF_DIR)/transpose_selftest_inverse/rtl
	@sed -i 's/\.read_line(column_index3)/.read_line(column_index2)/' \
	  $(VERIF_DIR)/transpose_selftest_inverse/rtl/sliven_idct.sv
	@if cmp -s rtl/sliven_idct.sv $(VERIF_DIR)/transpose_selftest_inverse/rtl/sliven_idct.sv; then \
	  echo "selftest: no read line to move in the inverse transform"; exit 1; fi
	@if tests/transpose/run_test.sh $(VERIF_DIR)/transpose_selftest_inverse/rtl $(VERIF_DIR)/transpose_selftest_inverse \
	  "$(call SIM_FOUR_STATE,$(VERIF_DIR)/transpose_selftest_inverse/files.f,sliven_transpose_tb)" 1 $(TRANSPOSE_CLOCKS) \
	  > $(VERIF_DIR)/transpose_selftest_inverse/check.log; then \
	  echo "selftest: the test passed an inverse read one beat early"; exit 1; fi
	@grep -m 1 "inverse transpose: beat mismatch" $(VERIF_DIR)/transpose_selftest_inverse/check.log \
	  || { echo "selftest: the test failed the inverse copy, but on no leaving row"; exit 1; }
	@echo "selftest: the test failed the copy whose inverse read takes the line of the next beat"
