# Physical checks

PNR_DIR ?= build/pnr
CHECKS_DIR := build/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 4

# latest layout present, its SPEF if one lies beside it
CHECK_DEF ?= $(firstword $(wildcard $(PNR_DIR)/final.def) $(lastword $(shell ls -v $(PNR_DIR)/[0-9]*_*.def 2>/dev/null)))
CHECK_SPEF ?= $(wildcard $(basename $(CHECK_DEF)).spef)

# the floorplan with its scan flip-flops, which the outline's utilization is for
FLOORPLAN_DEF := $(PNR_DIR)/2_scan.def

# activity file (VCD or SAIF) and its scope; empty for the default toggle rate
ACTIVITY ?=
ACTIVITY_SCOPE ?=
# a source every so many um along each supply pin; 0 feeds the pin ends only
SOURCE_PITCH ?= 0

.PHONY: ir-drop clock-skew utilization spare-list spare-list-selftest unit-slack idle-tree

# buffers and power of the clk tree ahead of the clock gates, which clock at
# idle too, on the tree stage's placement estimate
idle-tree: $(PNR_DIR)/8_cts.def
	@mkdir -p $(CHECKS_DIR)
	@echo "idle-tree: $<, log in $(CHECKS_DIR)/idle_tree.log"
	@LAYOUT=$< $(CHECK_OPENROAD) scripts/idle_tree.tcl > $(CHECKS_DIR)/idle_tree.log 2>&1; \
	  status=$$?; grep '^idle_tree: ' $(CHECKS_DIR)/idle_tree.log; exit $$status

ir-drop:
	@mkdir -p $(CHECKS_DIR)/ir
	@echo "ir-drop: $(CHECK_DEF), log in $(CHECKS_DIR)/ir/ir_drop.log"
	@DEF=$(CHECK_DEF) OUT=$(CHECKS_DIR)/ir ACTIVITY=$(ACTIVITY) ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) \
	  SOURCE_PITCH=$(SOURCE_PITCH) $(CHECK_OPENROAD) scripts/ir_drop.tcl > $(CHECKS_DIR)/ir/ir_drop.log 2>&1; \
	  status=$$?; grep '^ir: ' $(CHECKS_DIR)/ir/ir_drop.log; exit $$status

# Each corner and mode runs in a session of its own, so that no latency mixes two corners. The
# final layout takes each corner's extracted parasitics from the hand-off views once they are built.
clock-skew:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    log=$(CHECKS_DIR)/clock_skew_$${corner}_$${mode}.log; \
	    echo "clock-skew: $(CHECK_DEF) at the $$corner corner in $$mode mode, log in $$log"; \
	    spef=$(CHECK_SPEF); \
	    if [ -z "$$spef" ] && [ "$(CHECK_DEF)" = "$(PNR_DIR)/final.def" ] && [ -s build/views/sliven_wts_$$corner.spef ]; then \
	      spef=build/views/sliven_wts_$$corner.spef; fi; \
	    DEF=$(CHECK_DEF) SPEF=$$spef CORNER=$$corner MODE=$$mode \
	      $(CHECK_OPENROAD) scripts/clock_skew.tcl > $$log 2>&1 || failed=1; \
	    grep '^clock: ' $$log | grep -v 'clock: reading'; \
	  done; \
	done; \
	exit $$failed

# The floorplan stage is counted with the spare cells of the latest layout.
utilization:
	@mkdir -p $(CHECKS_DIR)
	@echo "utilization: floorplan stage"
	@DEF=$(FLOORPLAN_DEF) SPARES_DEF=$(CHECK_DEF) HOLD_TARGET=1 $(CHECK_OPENROAD) scripts/utilization.tcl > $(CHECKS_DIR)/utilization_floorplan.log 2>&1; \
	  status=$$?; grep '^utilization: ' $(CHECKS_DIR)/utilization_floorplan.log; exit $$status
	@echo "utilization: latest stage"
	@DEF=$(CHECK_DEF) $(CHECK_OPENROAD) scripts/utilization.tcl > $(CHECKS_DIR)/utilization.log 2>&1; \
	  status=$$?; grep '^utilization: ' $(CHECKS_DIR)/utilization.log; exit $$status

# Spare-cell clusters of the latest layout, with the spares used and those left. Every spare input
# must sit on a tie net or on a design net, and no tie net may reach the design or a used spare.
spare-list:
	@mkdir -p $(CHECKS_DIR)
	@DEF=$(CHECK_DEF) $(CHECK_OPENROAD) scripts/spare_list.tcl > $(CHECKS_DIR)/spare_list.log 2>&1; \
	  status=$$?; grep '^spares: ' $(CHECKS_DIR)/spare_list.log; exit $$status

# Cut a spare inverter's input from its tie cell in one copy of the latest layout, and move the input
# of the first design inverter onto that inverter's tie net in another. The list must fail both copies.
SPARE_SELFTEST := $(CHECKS_DIR)/spare_selftest
spare-list-selftest:
	@mkdir -p $(SPARE_SELFTEST)
	@sed 's/ ( spare_west_0_inv_1_0 A )//' $(CHECK_DEF) > $(SPARE_SELFTEST)/cut.def
	@design=$$(grep -m1 -E '^ +- _[0-9]+_ sg13g2_inv_1 ' $(CHECK_DEF) | awk '{print $$2}'); \
	  test -n "$$design" || { echo "selftest: no design inverter to join"; exit 1; }; \
	  sed -e "s/ ( $$design A )//" -e "/^ *- spare_west_0_tie_2 /s/\$$/ ( $$design A )/" $(CHECK_DEF) \
	    > $(SPARE_SELFTEST)/joined.def; \
	  grep -q "^ *- spare_west_0_tie_2 .* ( $$design A )\$$" $(SPARE_SELFTEST)/joined.def \
	    || { echo "selftest: no tie net spare_west_0_tie_2 to join"; exit 1; }
	@for copy in cut joined; do \
	  if cmp -s $(CHECK_DEF) $(SPARE_SELFTEST)/$$copy.def; then echo "selftest: the $$copy copy is unchanged"; exit 1; fi; \
	  echo "selftest: listing $(SPARE_SELFTEST)/$$copy.def"; \
	  if DEF=$(SPARE_SELFTEST)/$$copy.def $(CHECK_OPENROAD) scripts/spare_list.tcl > $(SPARE_SELFTEST)/$$copy.log 2>&1; then \
	    echo "selftest: the list passed the $$copy copy"; exit 1; fi; \
	  grep 'spares: FAIL' $(SPARE_SELFTEST)/$$copy.log; \
	done
	@grep -q 'spares: FAIL spare_west_0_inv_1_0/A is neither tied nor on a design net' $(SPARE_SELFTEST)/cut.log
	@grep -q 'spares: FAIL tie net spare_west_0_tie_2 reaches the design at _[0-9]*_/A$$' $(SPARE_SELFTEST)/joined.log
	@echo "selftest: the list failed the spare inverter cut from its tie cell and the tie net on a design inverter"

# RTL freeze
RTL_FREEZE_LIST := rtl/frozen.sha256

.PHONY: rtl-freeze rtl-freeze-selftest rtl-freeze-list gating-final sram-paths

rtl-freeze:
	@scripts/rtl_freeze.sh rtl $(RTL_FREEZE_LIST)

# Add a comment line to one file in a copy of the RTL. The check must fail that copy on that file.
rtl-freeze-selftest:
	@rm -rf $(CHECKS_DIR)/freeze_selftest
	@mkdir -p $(CHECKS_DIR)/freeze_selftest
	@cp -r rtl $(CHECKS_DIR)/freeze_selftest/rtl
	@echo "// changed after the freeze" >> $(CHECKS_DIR)/freeze_selftest/rtl/sliven_divider.sv
	@if scripts/rtl_freeze.sh $(CHECKS_DIR)/freeze_selftest/rtl $(RTL_FREEZE_LIST) > $(CHECKS_DIR)/freeze_selftest/check.log; then \
	  echo "selftest: the freeze check passed a changed file"; exit 1; fi
	@grep -q 'found  rtl/sliven_divider.sv' $(CHECKS_DIR)/freeze_selftest/check.log
	@echo "selftest: the freeze check failed the changed sliven_divider.sv"

# Write the list anew: only in a commit that says why the RTL changed after the freeze.
rtl-freeze-list:
	@scripts/rtl_freeze.sh --write rtl $(RTL_FREEZE_LIST)

# clock-gating coverage of the final netlist
GATING_NETLIST ?= $(PNR_DIR)/final.v
gating-final:
	@mkdir -p $(CHECKS_DIR)
	@NETLIST=$(GATING_NETLIST) sta -no_init -exit scripts/gating_coverage.tcl > $(CHECKS_DIR)/gating_final.log 2>&1; \
	  status=$$?; grep '^gating: ' $(CHECKS_DIR)/gating_final.log; exit $$status

# worst read path of each SRAM and of the clock-gate enables at the slow corner,
# after the tree (wires estimated) and on the routed design (extracted wires)
ROUTED_SPEF ?= build/views/sliven_wts_slow.spef
sram-paths:
	@mkdir -p $(CHECKS_DIR)
	@test -s $(PNR_DIR)/8_cts.def && test -s $(PNR_DIR)/final.def && test -s $(ROUTED_SPEF) \
	  || { echo "sram-paths: FAIL, needs $(PNR_DIR)/8_cts.def, $(PNR_DIR)/final.def and $(ROUTED_SPEF)"; exit 1; }
	@DEF=$(PNR_DIR)/8_cts.def CLOCK_TREE=1 $(CHECK_OPENROAD) scripts/sram_paths.tcl > $(CHECKS_DIR)/sram_paths_cts.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/sram_paths_cts.log; exit 1; }
	@DEF=$(PNR_DIR)/final.def CLOCK_TREE=1 SPEF=$(ROUTED_SPEF) $(CHECK_OPENROAD) scripts/sram_paths.tcl \
	  > $(CHECKS_DIR)/sram_paths_routed.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/sram_paths_routed.log; exit 1; }
	@for stage in cts routed; do \
	  echo "sram-paths: $$stage, log in $(CHECKS_DIR)/sram_paths_$$stage.log"; \
	  sed -n '/^path  *slack (ns)/,$$p' $(CHECKS_DIR)/sram_paths_$$stage.log; \
	done

# Setup slack of the tightest units on a placed or globally routed database
UNIT_SLACK_STAGE ?= groute
UNIT_SLACK_DB ?= $(PNR_DIR)/$(if $(filter place,$(UNIT_SLACK_STAGE)),6_place,9_groute).odb
unit-slack:
	@DB=$(UNIT_SLACK_DB) STAGE=$(UNIT_SLACK_STAGE) $(PNR) scripts/unit_slack.tcl > $(PNR_DIR)/unit_slack_$(UNIT_SLACK_STAGE).log 2>&1; \
	  status=$$?; grep '^unit_slack: ' $(PNR_DIR)/unit_slack_$(UNIT_SLACK_STAGE).log; exit $$status
