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
