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
