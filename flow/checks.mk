# Physical checks

PNR_DIR ?= build/pnr
CHECKS_DIR := build/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 4

# latest layout present, its SPEF if one lies beside it
CHECK_DEF ?= $(firstword $(wildcard $(PNR_DIR)/final.def) $(lastword $(shell ls -v $(PNR_DIR)/[0-9]*_*.def 2>/dev/null)))
CHECK_SPEF ?= $(wildcard $(basename $(CHECK_DEF)).spef)

# the floorplan with its scan flip-flops, which the starting utilization is for
FLOORPLAN_DEF := $(PNR_DIR)/2_scan.def

# activity file (VCD or SAIF) and its scope; empty for the default toggle rate
ACTIVITY ?=
ACTIVITY_SCOPE ?=
# a source every so many um along each supply pin; 0 feeds the pin ends only
SOURCE_PITCH ?= 0

.PHONY: ir-drop clock-skew utilization

ir-drop:
	@mkdir -p $(CHECKS_DIR)/ir
	@echo "ir-drop: $(CHECK_DEF), log in $(CHECKS_DIR)/ir/ir_drop.log"
	@DEF=$(CHECK_DEF) OUT=$(CHECKS_DIR)/ir ACTIVITY=$(ACTIVITY) ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) \
	  SOURCE_PITCH=$(SOURCE_PITCH) $(CHECK_OPENROAD) scripts/ir_drop.tcl > $(CHECKS_DIR)/ir/ir_drop.log 2>&1; \
	  status=$$?; grep '^ir: ' $(CHECKS_DIR)/ir/ir_drop.log; exit $$status

# Each corner and mode runs in a session of its own, so that no latency mixes two corners.
clock-skew:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    log=$(CHECKS_DIR)/clock_skew_$${corner}_$${mode}.log; \
	    echo "clock-skew: $(CHECK_DEF) at the $$corner corner in $$mode mode, log in $$log"; \
	    DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) CORNER=$$corner MODE=$$mode \
	      $(CHECK_OPENROAD) scripts/clock_skew.tcl > $$log 2>&1 || failed=1; \
	    grep '^clock: ' $$log | grep -v 'clock: reading'; \
	  done; \
	done; \
	exit $$failed

utilization:
	@mkdir -p $(CHECKS_DIR)
	@echo "utilization: floorplan stage"
	@DEF=$(FLOORPLAN_DEF) TARGET=62 $(CHECK_OPENROAD) scripts/utilization.tcl > $(CHECKS_DIR)/utilization_floorplan.log 2>&1; \
	  status=$$?; grep '^utilization: ' $(CHECKS_DIR)/utilization_floorplan.log; exit $$status
	@echo "utilization: latest stage"
	@DEF=$(CHECK_DEF) $(CHECK_OPENROAD) scripts/utilization.tcl > $(CHECKS_DIR)/utilization.log 2>&1; \
	  status=$$?; grep '^utilization: ' $(CHECKS_DIR)/utilization.log; exit $$status
