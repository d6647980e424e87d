# Sliven-WTS build

.DEFAULT_GOAL := place
SHELL := /bin/bash

include tools/tools.mk
include flow/verif.mk

PNR_DIR := build/pnr
FUNC_SDC := constraints/sliven_wts_func.sdc
SETTINGS := flow/settings.tcl

export RESULTS_DIR := $(PNR_DIR)
export NETLIST := $(SYNTH_NETLIST)
export SDC_FUNC := $(FUNC_SDC)

.PHONY: floorplan scan macros pins pdn place early check-floorplan check-floorplan-selftest sram-read-flops congestion picture clean-pnr FORCE

floorplan: $(PNR_DIR)/1_floorplan.odb
scan: $(PNR_DIR)/2_scan.odb
macros: $(PNR_DIR)/3_macros.odb
pins: $(PNR_DIR)/4_pins.odb
pdn: $(PNR_DIR)/5_pdn.odb
place: $(PNR_DIR)/6_place.odb

# stage inputs beyond the stage script and the settings
$(PNR_DIR)/1_floorplan.sha256: $(SYNTH_NETLIST)
$(PNR_DIR)/2_scan.sha256: $(PNR_DIR)/1_floorplan.sha256
$(PNR_DIR)/3_macros.sha256: $(PNR_DIR)/2_scan.sha256
$(PNR_DIR)/4_pins.sha256: $(PNR_DIR)/3_macros.sha256
$(PNR_DIR)/5_pdn.sha256: $(PNR_DIR)/4_pins.sha256
$(PNR_DIR)/6_place.sha256: $(PNR_DIR)/5_pdn.sha256 $(FUNC_SDC)

# each stage reads the database of the one before
$(PNR_DIR)/2_scan.odb: | $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/3_macros.odb: | $(PNR_DIR)/2_scan.odb
$(PNR_DIR)/4_pins.odb: | $(PNR_DIR)/3_macros.odb
$(PNR_DIR)/5_pdn.odb: | $(PNR_DIR)/4_pins.odb
$(PNR_DIR)/6_place.odb: | $(PNR_DIR)/5_pdn.odb

# Rewrite a stage's stamp only when the content of its inputs changes. The
# stamp of the stage before is one of them, so a change runs on downstream.
$(PNR_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(SETTINGS) flow/$*.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# run one stage script, with its log and run time
$(PNR_DIR)/%.odb: $(PNR_DIR)/%.sha256
	@echo "$*: running, log in $(PNR_DIR)/$*.log"
	@start=$$(date +%s); \
	$(PNR) flow/$*.tcl > $(PNR_DIR)/$*.log 2>&1 || { rm -f $@; tail -n 30 $(PNR_DIR)/$*.log; exit 1; }; \
	echo "$*: done in $$(( $$(date +%s) - start )) s" | tee $(PNR_DIR)/$*.time
	@grep -E '^(floorplan|scan|macros|pins|place): ' $(PNR_DIR)/$*.log || true

# constraints and taps before routing
early: $(PNR_DIR)/6_place.odb
	signoff run signoff/sliven_wts.toml --early $(PNR_DIR)/6_place.def --out build/signoff-early

# floorplan and scan targets on the placed design
check-floorplan: $(PNR_DIR)/6_place.odb
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --floorplan $(PNR_DIR)/2_scan.def $(PNR_DIR)/6_place.def

# Rotate LB0 and move clk to the east edge in a copy of the placed design.
# The floorplan check must fail that copy on both counts.
check-floorplan-selftest: $(PNR_DIR)/6_place.odb
	@sed -e '/u_lb0.u_macro RM_/s/) N ;/) FS ;/' \
	  -e '/^ *- clk + NET/,/;/s/+ \(FIXED\|PLACED\) ( [0-9-]* /+ \1 ( 1000000000 /' \
	  $(PNR_DIR)/6_place.def > $(PNR_DIR)/selftest.def
	@if python3 scripts/check_floorplan.py --settings $(SETTINGS) --floorplan $(PNR_DIR)/2_scan.def \
	  $(PNR_DIR)/selftest.def > $(PNR_DIR)/selftest.log; then \
	  echo "selftest: the check passed a broken floorplan"; exit 1; fi
	@grep -E '^FAIL  (LB0 orientation|west core clock)' $(PNR_DIR)/selftest.log
	@test $$(grep -cE '^FAIL  (LB0 orientation|west core clock)' $(PNR_DIR)/selftest.log) -eq 2
	@echo "selftest: the check failed the rotated SRAM and the moved pin"

# SRAM read flops within reach of their pins
sram-read-flops: $(PNR_DIR)/6_place.odb
	DB=$(PNR_DIR)/6_place.odb $(PNR) scripts/sram_read_flops.tcl

# global-route overflow of the placed design by tile
congestion: $(PNR_DIR)/6_place.odb
	python3 scripts/congestion_map.py $(PNR_DIR)/6_place_congestion.rpt

# picture of the placed design
picture: $(PNR_DIR)/6_place.odb
	DEF=$(PNR_DIR)/6_place.def IMAGE=$(PNR_DIR)/6_place.png WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl

clean-pnr:
	rm -f $(PNR_DIR)/[0-9]_*.* $(PNR_DIR)/selftest.*

include flow/checks.mk
