# Release 1.3: the release's own checks on the changed layout

ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_VERIF_DIR := $(ECO_DIR)/verif

# release 1.2's own checks, run on the changed layout
ECO_OWN_CHECKS := eco-scan-shift eco-scan-shift-selftest eco-reset-check eco-reset-random eco-gating \
  eco-ir-drop eco-clock-skew eco-power eco-power-selftest eco-check-floorplan eco-check-floorplan-selftest \
  eco-spare-list eco-spare-list-selftest eco-utilization

.PHONY: eco-reset-check eco-reset-random eco-gating eco-ir-drop eco-clock-skew eco-power \
  eco-power-selftest eco-check-floorplan eco-check-floorplan-selftest eco-spare-list eco-spare-list-selftest \
  eco-utilization

# the variables that point a layout check of the release at the changed layout
ECO_LAYOUT_CHECK := PNR_DIR=$(ECO_PNR) CHECK_DEF=$(ECO_PNR)/final.def CHECKS_DIR=$(ECO_CHECKS_DIR)

# Run the reset checks on the patched copy. The release's rules name the RTL folder in their
# recipe, so the same scripts are called here with the copy's folder.
eco-reset-check: $(ECO_DIR)/source.stamp
	scripts/reset_check.sh $(ECO_SOURCE)/rtl $(ECO_VERIF_DIR)/reset_check \
	  "$(call SIM_FOUR_STATE,$(ECO_VERIF_DIR)/reset_check/files.f,sliven_reset_check)"

eco-reset-random: $(ECO_DIR)/source.stamp
	scripts/reset_random.sh $(ECO_SOURCE)/rtl $(ECO_VERIF_DIR)/reset_random $(RANDOM_CORE_RESET_CYCLES) "$(RANDOM_SEEDS)" \
	  "$(call SIM_RANDOM_START,$(ECO_VERIF_DIR)/reset_random/files.f,sliven_tb,%s,sliven_wts,$(ECO_VERIF_DIR)/reset_random/cache)"

# clock-gating coverage of the changed netlist
eco-gating: $(ECO_PNR)/final.def
	@$(MAKE) --no-print-directory gating-final GATING_NETLIST=$(ECO_PNR)/final.v CHECKS_DIR=$(ECO_CHECKS_DIR)

# static IR drop, fed as for release 1.2
eco-ir-drop: $(ECO_PNR)/final.def
	@$(MAKE) --no-print-directory ir-drop $(ECO_LAYOUT_CHECK)

# Time the trees on the changed layout's own parasitics. The release's rule loops over the
# corners in its recipe, so the SPEF path carries that loop's shell variable, corner.
eco-clock-skew: $(ECO_VIEWS)/views.stamp
	@$(MAKE) --no-print-directory clock-skew $(ECO_LAYOUT_CHECK) \
	  CHECK_SPEF='$(ECO_VIEWS)/sliven_wts_$$$$corner.spef'

# three loads on the changed netlist and its extracted wires
ECO_POWER := POWER_NETLIST=$(ECO_PNR)/final.v POWER_SPEF_DIR=$(ECO_VIEWS) POWER_DIR=$(ECO_VERIF_DIR)/power

eco-power: $(ECO_VIEWS)/views.stamp
	@$(MAKE) --no-print-directory power $(ECO_POWER)

eco-power-selftest: $(ECO_VIEWS)/views.stamp
	@$(MAKE) --no-print-directory power-selftest $(ECO_POWER) POWER_SELFTEST=$(ECO_VERIF_DIR)/power_selftest

# The floorplan check reads a folder with the scan floorplan and the stitched design. The
# metal change moves no cell, so it gets release 1.2's floorplan and the changed final layout.
ECO_FLOORPLAN_DIR := $(ECO_CHECKS_DIR)/floorplan

$(ECO_FLOORPLAN_DIR)/7_stitch.def: $(ECO_PNR)/final.def
	@mkdir -p $(@D)
	ln -sf $(abspath $(PNR_DIR)/2_scan.def) $(@D)/2_scan.def
	ln -sf $(abspath $<) $@

# The release's rule asks for the stitch stage's database, which that folder lacks, so make
# is told to take it as built rather than run the stage there.
ECO_FLOORPLAN_CHECK := PNR_DIR=$(ECO_FLOORPLAN_DIR) -o $(ECO_FLOORPLAN_DIR)/7_stitch.odb

eco-check-floorplan: $(ECO_FLOORPLAN_DIR)/7_stitch.def
	@$(MAKE) --no-print-directory check-floorplan $(ECO_FLOORPLAN_CHECK)

eco-check-floorplan-selftest: $(ECO_FLOORPLAN_DIR)/7_stitch.def
	@$(MAKE) --no-print-directory check-floorplan-selftest $(ECO_FLOORPLAN_CHECK)

# spare cells used and left in each cluster
eco-spare-list: $(ECO_PNR)/final.def
	@$(MAKE) --no-print-directory spare-list $(ECO_LAYOUT_CHECK)

eco-spare-list-selftest: $(ECO_PNR)/final.def
	@$(MAKE) --no-print-directory spare-list-selftest $(ECO_LAYOUT_CHECK)

# utilization at the release's floorplan with the changed layout's spare cells, and of the layout
eco-utilization: $(ECO_PNR)/final.def
	@$(MAKE) --no-print-directory utilization $(ECO_LAYOUT_CHECK) FLOORPLAN_DEF=$(PNR_DIR)/2_scan.def
