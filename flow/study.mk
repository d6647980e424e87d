# Timing study at another core period

# The functional constraints with every core period changed: the clock itself,
# the bound on the core reset's wire and the bounds on both crossings. The ring
# clock, the port budgets, uncertainty and derate stay. Nothing here is a flow
# setting: the study writes its own copy under build/study.
STUDY_PERIOD ?= 6.667
STUDY_DIR := build/study
STUDY_SDC := $(STUDY_DIR)/sliven_wts_func.sdc

.PHONY: study-sdc

study-sdc:
	@mkdir -p $(STUDY_DIR)
	@count=$$(grep -c '7\.692' $(FUNC_SDC)); \
	  test "$$count" -eq 4 || { echo "study-sdc: FAIL $(FUNC_SDC) holds the core period $$count times, not 4"; exit 1; }
	@sed 's/\b7\.692\b/$(STUDY_PERIOD)/g' $(FUNC_SDC) > $(STUDY_SDC)
	@test $$(grep -c '\b$(STUDY_PERIOD)\b' $(STUDY_SDC)) -eq 4 \
	  || { echo "study-sdc: FAIL the copy does not hold $(STUDY_PERIOD) four times"; exit 1; }
	@echo "study-sdc: $(STUDY_SDC), core period $(STUDY_PERIOD) ns"

# Setup slack by unit at the slow corner, or hold at the fast one, on a
# placed, globally routed or routed layout. The 7.692 ns run reads the
# committed constraints, any other period the copy that study-sdc writes,
# and the shift mode its own 40 ns.
STUDY_STAGE ?= routed
STUDY_MODE ?= func
STUDY_CORNER ?= slow
STUDY_CHECK ?= setup
STUDY_THREADS ?= 4
STUDY_DB ?=
STUDY_DEF ?=
STUDY_SPEF ?=
STUDY_TIMER = $(PNR)
STUDY_NAME = $(STUDY_STAGE)_$(STUDY_MODE)_$(STUDY_PERIOD)_$(STUDY_CORNER)_$(STUDY_CHECK)

ifeq ($(STUDY_MODE),shift)
STUDY_MODE_SDC := constraints/sliven_wts_shift.sdc
STUDY_NAME = $(STUDY_STAGE)_shift_$(STUDY_CORNER)_$(STUDY_CHECK)
else ifeq ($(STUDY_PERIOD),7.692)
STUDY_MODE_SDC := $(FUNC_SDC)
else
STUDY_MODE_SDC := $(STUDY_SDC)
endif

STUDY_ENV = STUDY_STAGE=$(STUDY_STAGE) STUDY_DB=$(STUDY_DB) STUDY_DEF=$(STUDY_DEF) STUDY_SPEF=$(STUDY_SPEF) \
  STUDY_SDC=$(STUDY_MODE_SDC) STUDY_CORNER=$(STUDY_CORNER) STUDY_CHECK=$(STUDY_CHECK)

.PHONY: study-unit-slack

study-unit-slack: PNR_THREADS = $(STUDY_THREADS)
study-unit-slack: $(if $(filter $(STUDY_SDC),$(STUDY_MODE_SDC)),study-sdc)
	@mkdir -p $(STUDY_DIR)
	@echo "study-unit-slack: $(STUDY_NAME), log in $(STUDY_DIR)/unit_slack_$(STUDY_NAME).log"
	@$(STUDY_ENV) STUDY_TABLE=$(STUDY_DIR)/unit_slack_$(STUDY_NAME).tsv \
	  STUDY_LABEL="$(STUDY_STAGE), $(STUDY_MODE) mode, $(STUDY_CORNER) corner, $(STUDY_MODE_SDC)" \
	  $(STUDY_TIMER) scripts/study_unit_slack.tcl > $(STUDY_DIR)/unit_slack_$(STUDY_NAME).log 2>&1; \
	  status=$$?; grep '^unit_slack: ' $(STUDY_DIR)/unit_slack_$(STUDY_NAME).log; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(STUDY_DIR)/unit_slack_$(STUDY_NAME).log; exit $$status; fi
	@test $$(grep -c '^unit_slack: design ' $(STUDY_DIR)/unit_slack_$(STUDY_NAME).log) -eq 1 \
	  || { echo "study-unit-slack: FAIL no design total in the report"; exit 1; }

# Worst setup path of each unit with its cell and wire delay, depth and clock
# skew, each SRAM's read and input paths, the clock-gate enables and the
# pixel ports against their budgets, on the routed layout.
.PHONY: study-timing

study-timing: PNR_THREADS = $(STUDY_THREADS)
study-timing: $(if $(filter $(STUDY_SDC),$(STUDY_MODE_SDC)),study-sdc)
	@mkdir -p $(STUDY_DIR)
	@echo "study-timing: $(STUDY_NAME), log in $(STUDY_DIR)/timing_$(STUDY_NAME).log"
	@$(STUDY_ENV) $(STUDY_TIMER) scripts/study_timing.tcl > $(STUDY_DIR)/timing_$(STUDY_NAME).log 2>&1; \
	  status=$$?; grep '^study: ' $(STUDY_DIR)/timing_$(STUDY_NAME).log | grep -v '^study: full report'; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(STUDY_DIR)/timing_$(STUDY_NAME).log; exit $$status; fi
	@grep -q '^study: output budget' $(STUDY_DIR)/timing_$(STUDY_NAME).log \
	  || { echo "study-timing: FAIL the report stops before the port paths"; exit 1; }

# Trial synthesis and layout at the study period

# The unchanged RTL, synthesis script and flow run at the study period in
# folders of their own, as far as global route, in release 1.4's floorplan.
STUDY_SYNTH_DIR := $(STUDY_DIR)/synth
STUDY_PNR_DIR := $(STUDY_DIR)/pnr
STUDY_LAYOUT = SYNTH_DIR=$(STUDY_SYNTH_DIR) SYNTH_SDC=$(STUDY_SDC) PNR_DIR=$(STUDY_PNR_DIR) FUNC_SDC=$(STUDY_SDC)

.PHONY: study-trial

study-trial: study-sdc
	@echo "study-trial: synthesis in $(STUDY_SYNTH_DIR), layout in $(STUDY_PNR_DIR)"
	@$(MAKE) --no-print-directory groute $(STUDY_LAYOUT)

# Report the trial: synthesis, utilization after the repairs of placement and
# of the clock tree, each global-route pass's overflow, slack by unit at
# placement and global route, and the worst paths at global route, under
# names of their own.
STUDY_TRIAL_STAGES := 6_place 8_cts

.PHONY: study-trial-report

study-trial-report:
	@echo "study-trial: synthesis at $(STUDY_PERIOD) ns, log in $(STUDY_SYNTH_DIR)/synth.log"
	@grep -E '^(worst slack|total negative slack) ' $(STUDY_SYNTH_DIR)/synth.log
	@cat $(STUDY_SYNTH_DIR)/summary.txt
	@for stage in $(STUDY_TRIAL_STAGES); do \
	  echo "study-trial: utilization after $$stage, log in $(STUDY_PNR_DIR)/utilization_$$stage.log"; \
	  DEF=$(STUDY_PNR_DIR)/$$stage.def $(CHECK_OPENROAD) scripts/utilization.tcl > $(STUDY_PNR_DIR)/utilization_$$stage.log 2>&1 \
	    || { tail -n 5 $(STUDY_PNR_DIR)/utilization_$$stage.log; exit 1; }; \
	  grep '^utilization: ' $(STUDY_PNR_DIR)/utilization_$$stage.log; \
	done
	@echo "study-trial: global route, log in $(STUDY_PNR_DIR)/9_groute.log"
	@grep -E '^groute: (cells|slow|fast|first pass|repaired pass) ' $(STUDY_PNR_DIR)/9_groute.log
	@test $$(grep -cE '^groute: (first|repaired) pass ends ' $(STUDY_PNR_DIR)/9_groute.log) -eq 2 \
	  || { echo "study-trial: FAIL the global-route log holds no overflow line for each pass"; exit 1; }
	@$(MAKE) --no-print-directory study-unit-slack STUDY_STAGE=place STUDY_DB=$(STUDY_PNR_DIR)/6_place.odb \
	  STUDY_NAME=trial_place_func_$(STUDY_PERIOD)_slow_setup
	@$(MAKE) --no-print-directory study-unit-slack STUDY_STAGE=groute STUDY_DB=$(STUDY_PNR_DIR)/9_groute.odb \
	  STUDY_NAME=trial_groute_func_$(STUDY_PERIOD)_slow_setup
	@$(MAKE) --no-print-directory study-timing STUDY_STAGE=groute STUDY_DB=$(STUDY_PNR_DIR)/9_groute.odb \
	  STUDY_NAME=trial_groute_func_$(STUDY_PERIOD)_slow_setup

# SRAM accesses and power at the study period

# Power of a final layout at the study period and at the release's own, from the same loads per
# clock. STUDY_RELEASE names the build folder that holds it (release 1.4's, say), which is read
# in place, since the power run copies the netlist, DEF and parasitics into its own folder.
STUDY_RELEASE ?= build
STUDY_POWER = $(MAKE) --no-print-directory power POWER_NETLIST=$(STUDY_RELEASE)/pnr/final.v \
  POWER_SPEF_DIR=$(STUDY_RELEASE)/views POWER_PERIOD_NS=$(1) POWER_SDC=$(2) POWER_DIR=$(3)

.PHONY: study-power study-power-release-period

study-power: study-sdc
	$(call STUDY_POWER,$(STUDY_PERIOD),$(STUDY_SDC),$(STUDY_DIR)/power)

study-power-release-period:
	$(call STUDY_POWER,7.692,$(FUNC_SDC),$(STUDY_DIR)/power_7.692)

# Count each SRAM's reads and writes in the workload's load window, and what follows each read
# in the next clock, at the release's period and the study's
STUDY_ACCESS_DIR := $(STUDY_DIR)/sram_access
STUDY_ACCESS_PERIODS ?= 7.692 $(STUDY_PERIOD)

.PHONY: study-sram-access study-sram-access-selftest

study-sram-access:
	scripts/study_sram_access.sh $(STUDY_ACCESS_DIR) "$(call SIM_FOUR_STATE,%s,sliven_tb)" $(STUDY_ACCESS_PERIODS)

study-sram-access-selftest:
	scripts/study_sram_access.sh --selftest $(STUDY_ACCESS_DIR) $(lastword $(STUDY_ACCESS_PERIODS))
