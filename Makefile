# Sliven-WTS build

.DEFAULT_GOAL := place
SHELL := /bin/bash

# The layout netlist is proven equal to the synthesized one without its spare
# cells, which the synthesized netlist does not hold and which reach nothing.
LAYOUT_NETLIST := build/pnr/final_without_spares.v

include tools/tools.mk
include flow/verif.mk
include tests/extra.mk
include tests/tall.mk

PNR_DIR := build/pnr
FUNC_SDC := constraints/sliven_wts_func.sdc
SCAN_REPAIR_SDC := constraints/sliven_wts_scan_repair.sdc
SETTINGS := flow/settings.tcl

export RESULTS_DIR := $(PNR_DIR)
export NETLIST := $(SYNTH_NETLIST)
export SDC_FUNC := $(FUNC_SDC)

# The clock tree takes the design with its scan chains stitched.
CTS_FROM := 7_stitch
export CTS_INPUT := $(PNR_DIR)/$(CTS_FROM).odb

.PHONY: floorplan scan macros pins pdn place stitch cts groute route route-check-selftest eco-selftest gds drop-spares-selftest views views-selftest picture-final signoff own-checks early check-floorplan check-floorplan-selftest congestion picture clean-pnr FORCE

floorplan: $(PNR_DIR)/1_floorplan.odb
scan: $(PNR_DIR)/2_scan.odb
macros: $(PNR_DIR)/3_macros.odb
pins: $(PNR_DIR)/4_pins.odb
pdn: $(PNR_DIR)/5_pdn.odb
place: $(PNR_DIR)/6_place.odb
stitch: $(PNR_DIR)/7_stitch.odb
cts: $(PNR_DIR)/8_cts.odb
groute: $(PNR_DIR)/9_groute.odb

# stage inputs beyond the stage script and the settings
$(PNR_DIR)/1_floorplan.sha256: $(SYNTH_NETLIST)
$(PNR_DIR)/2_scan.sha256: $(PNR_DIR)/1_floorplan.sha256
$(PNR_DIR)/3_macros.sha256: $(PNR_DIR)/2_scan.sha256
$(PNR_DIR)/4_pins.sha256: $(PNR_DIR)/3_macros.sha256
$(PNR_DIR)/5_pdn.sha256: $(PNR_DIR)/4_pins.sha256
$(PNR_DIR)/6_place.sha256: $(PNR_DIR)/5_pdn.sha256 $(FUNC_SDC) flow/spare_cells.tcl
$(PNR_DIR)/7_stitch.sha256: $(PNR_DIR)/6_place.sha256 $(FUNC_SDC)
$(PNR_DIR)/8_cts.sha256: $(PNR_DIR)/$(CTS_FROM).sha256 $(FUNC_SDC) $(SCAN_REPAIR_SDC) flow/reports.tcl $(TREE_OPTIONS)
$(PNR_DIR)/9_groute.sha256: $(PNR_DIR)/8_cts.sha256 $(SCAN_REPAIR_SDC) flow/reports.tcl
$(PNR_DIR)/10_route.sha256: $(PNR_DIR)/9_groute.sha256 flow/reports.tcl
$(PNR_DIR)/11_eco.sha256: $(PNR_DIR)/10_route.sha256 flow/reports.tcl scripts/pending.py $(PNR_DIR)/eco_rows.txt

# each stage reads the database of the one before
$(PNR_DIR)/2_scan.odb: | $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/3_macros.odb: | $(PNR_DIR)/2_scan.odb
$(PNR_DIR)/4_pins.odb: | $(PNR_DIR)/3_macros.odb
$(PNR_DIR)/5_pdn.odb: | $(PNR_DIR)/4_pins.odb
$(PNR_DIR)/6_place.odb: | $(PNR_DIR)/5_pdn.odb
$(PNR_DIR)/7_stitch.odb: | $(PNR_DIR)/6_place.odb
$(PNR_DIR)/8_cts.odb: | $(PNR_DIR)/$(CTS_FROM).odb
$(PNR_DIR)/9_groute.odb: | $(PNR_DIR)/8_cts.odb
$(PNR_DIR)/10_route.odb: | $(PNR_DIR)/9_groute.odb
$(PNR_DIR)/11_eco.odb: | $(PNR_DIR)/10_route.odb

# The ECO stage judges what it leaves against its rows of the list of open
# items, so their keys and figures are one of its inputs.
$(PNR_DIR)/eco_rows.txt: FORCE
	@mkdir -p $(@D)
	@awk '/^eco\// {print $$1, $$2, $$3, $$4, $$5}' tb/pending > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Rewrite a stage's stamp only when the content of its inputs changes. The
# stamp of the stage before is one of them, so a change runs on downstream.
$(PNR_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(SETTINGS) flow/load.tcl flow/$*.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# run one stage script, with its log and run time
$(PNR_DIR)/%.odb: $(PNR_DIR)/%.sha256
	@echo "$*: running, log in $(PNR_DIR)/$*.log"
	@start=$$(date +%s); \
	$(PNR) flow/$*.tcl > $(PNR_DIR)/$*.log 2>&1 || { rm -f $@; tail -n 30 $(PNR_DIR)/$*.log; exit 1; }; \
	echo "$*: done in $$(( $$(date +%s) - start )) s" | tee $(PNR_DIR)/$*.time
	@grep -E '^(floorplan|scan|macros|pins|place|cts|groute|route|eco): ' $(PNR_DIR)/$*.log || true

# final layout and its merged GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTER := RM_IHPSG13_1P_512x64_c2_bm_bist
LAYOUT_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM_MASTER).gds
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(PNR_DIR)/final.def: $(PNR_DIR)/11_eco.odb
	cp $(PNR_DIR)/11_eco.odb $(PNR_DIR)/final.odb
	cp $(PNR_DIR)/11_eco.v $(PNR_DIR)/final.v
	cp $(PNR_DIR)/11_eco.def $@

# Leave the spare cells out of a copy of the final netlist, and stop if one of them reaches the design.
$(PNR_DIR)/final_without_spares.v: $(PNR_DIR)/final.v scripts/drop_spares.py
	python3 scripts/drop_spares.py $< $@ spare_

# Make three copies of the final netlist: a spare inverter's tie net assigned to a design net, a
# spare nand2 between two design nets with its B input left on its tie, and a spare inverter between
# the same two nets. The script must refuse the first two and keep that inverter alone in the third.
SPARE_NETLIST_SELFTEST := $(PNR_DIR)/spare_selftest
drop-spares-selftest: $(PNR_DIR)/final.v
	@mkdir -p $(SPARE_NETLIST_SELFTEST)
	@sed '0,/^ sg13g2_inv_1 spare_[a-z]*_[0-9]*_inv_1_0 (\.A(\([^)]*\)));/s//&\n assign rst_n = \1;/' \
	  $< > $(SPARE_NETLIST_SELFTEST)/joined.v
	@for cell in nand2_1 inv_1; do \
	  awk -v cell=$$cell 'NR == FNR { \
	      if ($$1 ~ /^sg13g2_/) current = ($$1 == "sg13g2_inv_1" && $$2 ~ /^_[0-9]+_$$/ && gate == "") ? $$2 : ""; \
	      if (current != "" && match($$0, /\.A\([^)\\]*\)/)) { gate = current; net = substr($$0, RSTART + 3, RLENGTH - 4) } \
	      next } \
	    $$1 ~ /^sg13g2_/ { instance = $$2 } \
	    instance == gate && sub(/\.A\([^)]*\)/, ".A(spare_selftest_net)") { gate = "" } \
	    !spare && $$1 == "sg13g2_" cell && $$2 ~ /^spare_/ { \
	      sub(/\.A\([^)]*\)/, ".A(" net "),\n    .Y(spare_selftest_net)"); spare = $$2 } \
	    !declared && $$1 == "wire" { print " wire spare_selftest_net;"; declared = 1 } \
	    { print }' $< $< > $(SPARE_NETLIST_SELFTEST)/$$cell.v; \
	  test $$(grep -c spare_selftest_net $(SPARE_NETLIST_SELFTEST)/$$cell.v) -eq 3 \
	    || { echo "selftest: no design inverter or spare $$cell to join in $(SPARE_NETLIST_SELFTEST)/$$cell.v"; exit 1; }; \
	done
	@if cmp -s $< $(SPARE_NETLIST_SELFTEST)/joined.v; then echo "selftest: no spare inverter to join"; exit 1; fi
	@for copy in joined nand2_1; do \
	  echo "selftest: checking $(SPARE_NETLIST_SELFTEST)/$$copy.v"; \
	  if python3 scripts/drop_spares.py $(SPARE_NETLIST_SELFTEST)/$$copy.v $(SPARE_NETLIST_SELFTEST)/$${copy}_out.v spare_ \
	    > $(SPARE_NETLIST_SELFTEST)/$$copy.log; then echo "selftest: the script passed the $$copy copy"; exit 1; fi; \
	  grep 'FAIL' $(SPARE_NETLIST_SELFTEST)/$$copy.log; \
	done
	@grep -q 'FAIL tie net .* reaches the design' $(SPARE_NETLIST_SELFTEST)/joined.log
	@grep -q 'FAIL used spare spare_[a-z]*_[0-9]*_nand2_1_0 has a pin left on tie net' $(SPARE_NETLIST_SELFTEST)/nand2_1.log
	@echo "selftest: checking $(SPARE_NETLIST_SELFTEST)/inv_1.v"
	@python3 scripts/drop_spares.py $(SPARE_NETLIST_SELFTEST)/inv_1.v $(SPARE_NETLIST_SELFTEST)/inv_1_out.v spare_ \
	  > $(SPARE_NETLIST_SELFTEST)/inv_1.log; status=$$?; cat $(SPARE_NETLIST_SELFTEST)/inv_1.log; \
	  test $$status -eq 0 || { echo "selftest: the script refused the used spare inverter"; exit 1; }
	@grep -q '^drop_spares: 1 of [0-9]* spare cells used' $(SPARE_NETLIST_SELFTEST)/inv_1.log
	@test "$$(grep -cE '^ sg13g2_[a-z0-9_]+ spare_' $(SPARE_NETLIST_SELFTEST)/inv_1_out.v)" = 1
	@grep -qE '^ sg13g2_inv_1 spare_[a-z]+_[0-9]+_inv_1_0 \(\.A\(' $(SPARE_NETLIST_SELFTEST)/inv_1_out.v
	@echo "selftest: the script refused the tie net on a design net and the used nand2 left on its tie, and kept the used inverter alone"

# KLayout reads the LEF views from a run-time copy of the platform's technology, with whole paths.
$(PNR_DIR)/layout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	sed -e 's|<lef-files></lef-files>|$(foreach lef,$(LAYOUT_LEF),<lef-files>$(lef)</lef-files>)|' \
	  -e 's|<map-file>sg13g2.map</map-file>|<map-file>$(PLATFORM_DIR)/sg13g2.map</map-file>|' $< > $@

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def $(PNR_DIR)/layout.lyt
	@echo "gds: merging the cells into $@, log in $(PNR_DIR)/final_gds.log"
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=sliven_wts -rd in_def=$(PNR_DIR)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PNR_DIR)/layout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_DIR)/final_gds.log 2>&1 || { rm -f $@; tail -n 20 $(PNR_DIR)/final_gds.log; exit 1; }
	@grep -iE 'error|missing' $(PNR_DIR)/final_gds.log || true

gds: $(PNR_DIR)/final.gds

# hand-off views
VIEWS_DIR := build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_SPEF := $(foreach corner,typ $(VIEW_CORNERS),$(VIEWS_DIR)/sliven_wts_$(corner).spef)

# Stop on any routing, supply or constraint fault, and on a negative slack or a
# pin over its capacitance limit that is worse than its row in the list of open
# items (tb/pending). Setup and hold are timed at each corner in both modes, a
# session each, on the extracted wires of the hand-off views.
route: $(PNR_DIR)/final.gds $(VIEW_SPEF)
	@echo "route: checking $(PNR_DIR)/final.odb, log in $(PNR_DIR)/route_checks.log"
	@DB=$(PNR_DIR)/final.odb REPORT=$(PNR_DIR)/route_checks.rpt SETUP_REPORT=$(PNR_DIR)/route_setup.rpt \
	  $(PNR) scripts/route_checks.tcl > $(PNR_DIR)/route_checks.log 2>&1 || { tail -n 20 $(PNR_DIR)/route_checks.log; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    log=$(PNR_DIR)/route_timing_$${corner}_$$mode.log; \
	    echo "route: timing $$mode mode at the $$corner corner, log in $$log"; \
	    DB=$(PNR_DIR)/final.odb SPEF=$(VIEWS_DIR)/sliven_wts_$$corner.spef CORNER=$$corner MODE=$$mode \
	      REPORT=$(PNR_DIR)/route_timing_$${corner}_$$mode.rpt $(PNR) scripts/route_timing.tcl > $$log 2>&1 \
	      || { tail -n 20 $$log; exit 1; }; \
	    grep '^route: ' $$log; \
	  done; \
	done
	python3 scripts/check_route.py --setup $(PNR_DIR)/route_setup.rpt --drc $(PNR_DIR)/11_eco_drc.rpt \
	  --log $(PNR_DIR)/route_checks.log --sdc $(FUNC_SDC) --checks $(PNR_DIR)/route_checks.rpt \
	  $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(PNR_DIR)/route_timing_$(corner)_$(mode).rpt)) \
	  $(PNR_DIR)/11_eco_capacitance.rpt

# Give the route check a clean layout but for one figure: setup at slow worse
# than its row, the same with the list of open items at a bare '*', a hold
# miss at the fast corner in functional mode and one in shift mode, each with
# no row, no miss under a row, and a row with no figure. The check must fail
# all six, and pass the setup miss within its row.
ROUTE_SELFTEST := build/checks/route_selftest
route-check-selftest:
	@rm -rf $(ROUTE_SELFTEST)
	@mkdir -p $(ROUTE_SELFTEST)
	@touch $(ROUTE_SELFTEST)/empty.rpt $(ROUTE_SELFTEST)/empty.sdc $(ROUTE_SELFTEST)/empty.log
	@{ printf '%s 0\n' unrouted_nets illegal_macros unconnected_supply antenna_nets capacitance_count; \
	  echo "capacitance_worst 0.0123"; \
	  for kind in setup hold; do for corner in slow fast; do for mode in func shift; do \
	    echo "$${kind}_worst_$${corner}_$$mode 0.100"; echo "$${kind}_count_$${corner}_$$mode 0"; \
	  done; done; done; } > $(ROUTE_SELFTEST)/clean.rpt
	@echo 'route/setup/func/slow  -0.413 ns on 2 endpoints, a row as the list of open items gives it' > $(ROUTE_SELFTEST)/row.pending
	@echo '*' > $(ROUTE_SELFTEST)/star.pending
	@touch $(ROUTE_SELFTEST)/none.pending
	@echo 'route/setup/func/slow  open since the write bus misses' > $(ROUTE_SELFTEST)/bare.pending
	@sed -e 's/^setup_worst_slow_func .*/setup_worst_slow_func -3.000/' -e 's/^setup_count_slow_func .*/setup_count_slow_func 5/' \
	  $(ROUTE_SELFTEST)/clean.rpt > $(ROUTE_SELFTEST)/setup_worse.rpt
	@sed -e 's/^setup_worst_slow_func .*/setup_worst_slow_func -0.400/' -e 's/^setup_count_slow_func .*/setup_count_slow_func 2/' \
	  $(ROUTE_SELFTEST)/clean.rpt > $(ROUTE_SELFTEST)/setup_within.rpt
	@sed -e 's/^hold_worst_fast_func .*/hold_worst_fast_func -0.066/' -e 's/^hold_count_fast_func .*/hold_count_fast_func 4/' \
	  $(ROUTE_SELFTEST)/clean.rpt > $(ROUTE_SELFTEST)/hold_fast.rpt
	@sed -e 's/^hold_worst_fast_shift .*/hold_worst_fast_shift -0.056/' -e 's/^hold_count_fast_shift .*/hold_count_fast_shift 1/' \
	  $(ROUTE_SELFTEST)/clean.rpt > $(ROUTE_SELFTEST)/hold_shift.rpt
	@for case in setup_worse:row setup_worse:star hold_fast:none hold_shift:none clean:row setup_within:bare setup_within:row; do \
	  figures=$${case%%:*}; list=$${case##*:}; \
	  echo "selftest: route check on $$figures.rpt with $$list.pending"; \
	  python3 scripts/check_route.py --pending $(ROUTE_SELFTEST)/$$list.pending --checks $(ROUTE_SELFTEST)/$$figures.rpt \
	    --setup $(ROUTE_SELFTEST)/empty.rpt --drc $(ROUTE_SELFTEST)/empty.rpt --log $(ROUTE_SELFTEST)/empty.log \
	    --sdc $(ROUTE_SELFTEST)/empty.sdc > $(ROUTE_SELFTEST)/$${figures}_$$list.log 2>&1; \
	  echo $$? > $(ROUTE_SELFTEST)/$${figures}_$$list.status; \
	  grep -E '^(FAIL|OPEN) ' $(ROUTE_SELFTEST)/$${figures}_$$list.log; \
	done
	@for case in setup_worse_row setup_worse_star hold_fast_none hold_shift_none clean_row setup_within_bare; do \
	  test "$$(cat $(ROUTE_SELFTEST)/$$case.status)" = 1 || { echo "selftest: the route check passed $$case"; exit 1; }; \
	done
	@test "$$(cat $(ROUTE_SELFTEST)/setup_within_row.status)" = 0 || { echo "selftest: the route check failed the miss within its row"; exit 1; }
	@grep -q '^FAIL  route/setup/func/slow: -3.000 ns on 5, worse than its row' $(ROUTE_SELFTEST)/setup_worse_row.log
	@grep -q '^FAIL  route/setup/func/slow: -3.000 ns on 5, no row' $(ROUTE_SELFTEST)/setup_worse_star.log
	@grep -q '^FAIL  route/hold/func/fast: -0.066 ns on 4, no row' $(ROUTE_SELFTEST)/hold_fast_none.log
	@grep -q '^FAIL  route/hold/shift/fast: -0.056 ns on 1, no row' $(ROUTE_SELFTEST)/hold_shift_none.log
	@grep -q '^FAIL  route/setup/func/slow: the row in .* holds nothing open' $(ROUTE_SELFTEST)/clean_row.log
	@grep -q '^FAIL  list of open items: .*no worst slack and count' $(ROUTE_SELFTEST)/setup_within_bare.log
	@grep -q '^OPEN  route/setup/func/slow: -0.400 ns on 2, within its row' $(ROUTE_SELFTEST)/setup_within_row.log
	@echo "selftest: the route check failed the setup miss worse than its row, the bare '*', the hold misses at fast in both modes, the row with no miss and the row with no figure"

# Run the ECO stage on the routed layout with no round and a list of open items
# that holds only a bare '*'. The stage must stop on the pins over their limit.
ECO_SELFTEST := build/checks/eco_selftest
eco-selftest: $(PNR_DIR)/10_route.odb
	@rm -rf $(ECO_SELFTEST)
	@mkdir -p $(ECO_SELFTEST)
	@ln -s $(abspath $(PNR_DIR))/10_route.odb $(ECO_SELFTEST)/10_route.odb
	@cp $(PNR_DIR)/10_route_drc.rpt $(ECO_SELFTEST)/
	@echo '*' > $(ECO_SELFTEST)/star.pending
	@echo "selftest: ECO stage with no round, log in $(ECO_SELFTEST)/eco.log"
	@if RESULTS_DIR=$(ECO_SELFTEST) ECO_ROUNDS=0 PENDING=$(ECO_SELFTEST)/star.pending $(PNR) flow/11_eco.tcl \
	  > $(ECO_SELFTEST)/eco.log 2>&1; then echo "selftest: the ECO stage passed the pins over their limit"; exit 1; fi
	@grep -E '^eco: (FAIL|[0-9]+ output pins)' $(ECO_SELFTEST)/eco.log
	@grep -q '^eco: FAIL  eco/capacitance: -[0-9.]* pF on [1-9][0-9]*, no row' $(ECO_SELFTEST)/eco.log
	@test ! -e $(ECO_SELFTEST)/11_eco.odb
	@echo "selftest: the ECO stage stopped on the pins over their limit with no row"


# Run one step of the views script, with its log. The constraints are written and checked in
# OpenROAD, whose timer sign-off reads them with.
VIEW_TIMER = openroad -no_init -no_splash -exit -threads $(PNR_THREADS)
view_step = VIEW_STEP=$(1) VIEWS_DIR=$(VIEWS_DIR) $(3) flow/views.tcl > $(VIEWS_WORK)/$(2).log 2>&1 \
  || { tail -n 20 $(VIEWS_WORK)/$(2).log; exit 1; }; grep '^views: ' $(VIEWS_WORK)/$(2).log

# extracted wires, nominal and at each corner
$(VIEW_SPEF) &: $(PNR_DIR)/final.def flow/views.tcl
	@mkdir -p $(VIEWS_WORK)
	@echo "views: extracting $(PNR_DIR)/final.odb, log in $(VIEWS_WORK)/parasitics.log"
	@$(call view_step,parasitics,parasitics,$(PNR))

# Write each corner's constraints and timing model in a session of that corner alone. The
# constraints are read once more in a fresh session, which must give the source's port slacks.
views: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds $(VIEW_SPEF)
	@start=$$(date +%s); \
	mkdir -p $(VIEWS_WORK); \
	cp $(PNR_DIR)/final.gds $(VIEWS_DIR)/sliven_wts.gds; \
	for corner in $(VIEW_CORNERS); do \
	  export CORNER=$$corner; \
	  for mode in $(VIEW_MODES); do \
	    export MODE=$$mode; \
	    echo "views: $$mode constraints at the $$corner corner, logs in $(VIEWS_WORK)"; \
	    $(call view_step,constraints,constraints_$${mode}_$$corner,$(VIEW_TIMER)); \
	    $(call view_step,check,check_$${mode}_$$corner,$(VIEW_TIMER)); \
	    if sed -n '/^views: reading /,$$p' $(VIEWS_WORK)/check_$${mode}_$$corner.log | grep -E '^\[(WARNING|ERROR)'; then \
	      echo "views: FAIL, the written $$mode constraints did not read cleanly"; exit 1; fi; \
	  done; \
	  echo "views: $$corner timing model, log in $(VIEWS_WORK)/model_$$corner.log"; \
	  grep -v set_driving_cell $(VIEWS_DIR)/sliven_wts_func_$$corner.sdc > $(VIEWS_WORK)/model_$$corner.sdc; \
	  $(call view_step,model,model_$$corner,$(PNR)); \
	  { echo "/* Sliven-WTS timing model at the $$corner corner, written by make views */"; \
	    echo "/* The arcs with an sdf_cond give the early clock-to-output times. */"; \
	    grep -v '^ */\*.*\*/ *$$' $(VIEWS_WORK)/sliven_wts_$$corner.lib; } > $(VIEWS_DIR)/sliven_wts_$$corner.lib; \
	done; \
	{ echo "# Sliven-WTS abstract, written by make views"; grep -v '^#' $(VIEWS_WORK)/sliven_wts.lef; } \
	  > $(VIEWS_DIR)/sliven_wts.lef; \
	echo "views: done in $$(( $$(date +%s) - start )) s"
	@ls -l $(VIEWS_DIR)

# Move the pixel input budget in a copy of the slow functional constraints by 10 ps, the pixel
# output hold budget in another by 1 ps, and load sign-off's at_mean_arrival in a third. The
# constraint check must fail all three copies.
views-selftest:
	@test -s $(VIEWS_DIR)/sliven_wts_func_slow.sdc || { echo "selftest: no constraints, run make views first"; exit 1; }
	@awk '!done && /^set_input_delay -clock clk -max / {$$5 = sprintf("%.4f", $$5 + 0.010); done = 1} {print}' \
	  $(VIEWS_DIR)/sliven_wts_func_slow.sdc > $(VIEWS_WORK)/selftest_moved.sdc
	@awk '!done && /^set_output_delay -clock clk -min / {$$5 = sprintf("%.4f", $$5 + 0.001); done = 1} {print}' \
	  $(VIEWS_DIR)/sliven_wts_func_slow.sdc > $(VIEWS_WORK)/selftest_nudged.sdc
	@{ echo "source /opt/signoff/sdc.tcl"; cat $(VIEWS_DIR)/sliven_wts_func_slow.sdc; } > $(VIEWS_WORK)/selftest_sourced.sdc
	@for copy in moved nudged sourced; do \
	  if cmp -s $(VIEWS_DIR)/sliven_wts_func_slow.sdc $(VIEWS_WORK)/selftest_$$copy.sdc; then \
	    echo "selftest: the $$copy copy is unchanged"; exit 1; fi; \
	  echo "selftest: checking the $$copy constraints, log in $(VIEWS_WORK)/selftest_$$copy.log"; \
	  if CORNER=slow MODE=func VIEW_SDC=$(VIEWS_WORK)/selftest_$$copy.sdc VIEW_STEP=check VIEWS_DIR=$(VIEWS_DIR) \
	    $(VIEW_TIMER) flow/views.tcl > $(VIEWS_WORK)/selftest_$$copy.log 2>&1; then \
	    echo "selftest: the check passed the $$copy constraints"; exit 1; fi; \
	  grep '^views: .*\(largest\|FAIL\)' $(VIEWS_WORK)/selftest_$$copy.log; \
	done
	@grep -q 'moves a port slack' $(VIEWS_WORK)/selftest_moved.log
	@grep -q 'moves a port slack' $(VIEWS_WORK)/selftest_nudged.log
	@grep -q "loads sign-off's at_mean_arrival" $(VIEWS_WORK)/selftest_sourced.log
	@echo "selftest: the check failed the budgets moved by 10 ps and 1 ps and the constraints that load at_mean_arrival"

# Compare the LEF and the timing models with a released set, by default release 1.2's, which
# VIEWS_RELEASE_COMMIT and VIEWS_RELEASE_DIR change. Release 1.4's outline is new, so the LEF's
# size, pin places, supply straps and obstructions may differ and are listed, and chain 14's
# output is timed on ring_clk. The table for a run record and the full list go to $(VIEWS_WORK).
.PHONY: views-compare views-compare-selftest
VIEWS_RELEASE_COMMIT ?= f53cc97
VIEWS_RELEASE_DIR ?= views
VIEWS_COMPARE_OPTIONS ?= --new-outline --clock-change 'scan_out[14]=clk:ring_clk'
views-compare:
	@python3 scripts/compare_views.py --views $(VIEWS_DIR) --commit $(VIEWS_RELEASE_COMMIT) \
	  --release $(VIEWS_RELEASE_DIR) --out $(VIEWS_WORK) $(VIEWS_COMPARE_OPTIONS)

# Make pixel input pin 0 one track taller in a copy of the LEF, and make the early clock-to-output
# of pix_out_tvalid 3 ns sooner in a copy of the slow model. The comparison must fail both.
VIEWS_SELFTEST := $(VIEWS_WORK)/selftest_views
views-compare-selftest:
	@test -s $(VIEWS_WORK)/model_budgets_slow.txt || { echo "selftest: no views, run make views first"; exit 1; }
	@rm -rf $(VIEWS_SELFTEST)
	@mkdir -p $(VIEWS_SELFTEST)/work
	@cp $(VIEWS_DIR)/sliven_wts_fast.lib $(VIEWS_SELFTEST)/
	@cp $(VIEWS_WORK)/model_budgets_slow.txt $(VIEWS_WORK)/model_budgets_fast.txt $(VIEWS_SELFTEST)/work/
	@awk '/^  PIN pix_in_tdata\[0\]$$/ {pin = 1} pin && !done && $$1 == "RECT" {$$5 += 0.42; done = 1} {print}' \
	  $(VIEWS_DIR)/sliven_wts.lef > $(VIEWS_SELFTEST)/sliven_wts.lef
	@perl -pe 'if (/pin\("pix_out_tvalid"\)/) {$$pin = 1} if ($$pin && /^ values\(/) {s/(-?\d+\.\d+)/$$1 - 3/ge; $$pin = 0}' \
	  $(VIEWS_DIR)/sliven_wts_slow.lib > $(VIEWS_SELFTEST)/sliven_wts_slow.lib
	@for view in sliven_wts.lef sliven_wts_slow.lib; do \
	  if cmp -s $(VIEWS_DIR)/$$view $(VIEWS_SELFTEST)/$$view; then echo "selftest: $$view is unchanged"; exit 1; fi; \
	done
	@echo "selftest: comparing the broken copies, log in $(VIEWS_SELFTEST)/compare.log"
	@if python3 scripts/compare_views.py --views $(VIEWS_SELFTEST) --commit $(VIEWS_RELEASE_COMMIT) \
	  --release $(VIEWS_RELEASE_DIR) --out $(VIEWS_SELFTEST) $(VIEWS_COMPARE_OPTIONS) > $(VIEWS_SELFTEST)/compare.log 2>&1; then \
	  echo "selftest: the comparison passed the broken copies"; exit 1; fi
	@grep 'FAIL' $(VIEWS_SELFTEST)/compare.log
	@grep -q 'FAIL LEF $(if $(VIEWS_COMPARE_OPTIONS),signal )pin shapes differ' $(VIEWS_SELFTEST)/compare.log
	@grep -q 'FAIL slow: pix_out_tvalid early .* of its budget' $(VIEWS_SELFTEST)/compare.log
	@echo "selftest: the comparison failed the taller pin and the early output"

# picture of the routed design; the README shows it at PICTURE_WIDTH=500
PICTURE_WIDTH ?= 1000
picture-final: $(PNR_DIR)/final.def
	DEF=$(PNR_DIR)/final.def IMAGE=$(PNR_DIR)/final.png WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl

# constraints and taps before routing
early: $(PNR_DIR)/6_place.odb
	signoff run signoff/sliven_wts.toml --early $(PNR_DIR)/6_place.def --out build/signoff-early

# floorplan and scan targets on the placed design with its chains stitched
check-floorplan: $(PNR_DIR)/7_stitch.odb
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --floorplan $(PNR_DIR)/2_scan.def $(PNR_DIR)/7_stitch.def

# Rotate LB0, move clk to the east edge and cut chain 7 off its output in a
# copy of the stitched design. The floorplan check must fail that copy on all
# three, and the stitched design itself against release 1.2's bounds.
SELFTEST_FAILS := LB0 orientation|west core clock|scan chains
SELFTEST_BOUNDS_FAILS := utilization:|die:|west column:|chain balance, core:|chain domains:
check-floorplan-selftest: $(PNR_DIR)/7_stitch.odb
	@sed -e '/u_lb0.u_macro RM_/s/) N ;/) FS ;/' \
	  -e '/^ *- clk + NET/,/;/s/+ \(FIXED\|PLACED\) ( [0-9-]* /+ \1 ( 1000000000 /' \
	  -e 's/ ( PIN scan_out\[7\] )//' \
	  $(PNR_DIR)/7_stitch.def > $(PNR_DIR)/selftest.def
	@if python3 scripts/check_floorplan.py --settings $(SETTINGS) --floorplan $(PNR_DIR)/2_scan.def \
	  $(PNR_DIR)/selftest.def > $(PNR_DIR)/selftest.log; then \
	  echo "selftest: the check passed a broken floorplan"; exit 1; fi
	@grep -E '^FAIL  ($(SELFTEST_FAILS))' $(PNR_DIR)/selftest.log
	@test $$(grep -cE '^FAIL  ($(SELFTEST_FAILS))' $(PNR_DIR)/selftest.log) -eq 3
	@grep -q '^FAIL  scan chains: .*chain 7 ends at no output' $(PNR_DIR)/selftest.log
	@echo "selftest: the check failed the rotated SRAM, the moved pin and the cut chain"
	@if python3 scripts/check_floorplan.py --settings $(SETTINGS) --floorplan $(PNR_DIR)/2_scan.def --bounds 1.2 \
	  $(PNR_DIR)/7_stitch.def > $(PNR_DIR)/selftest_bounds.log; then \
	  echo "selftest: the check passed this layout against release 1.2's bounds"; exit 1; fi
	@grep -E '^FAIL  ($(SELFTEST_BOUNDS_FAILS))' $(PNR_DIR)/selftest_bounds.log
	@test $$(grep -cE '^FAIL  ($(SELFTEST_BOUNDS_FAILS))' $(PNR_DIR)/selftest_bounds.log) -eq 5
	@echo "selftest: the check failed this layout's outline, utilization, west column, core chain balance and chain domains against release 1.2's bounds"

# global-route overflow of the placed design by tile
congestion: $(PNR_DIR)/6_place.odb
	python3 scripts/congestion_map.py $(PNR_DIR)/6_place_congestion.rpt

# picture of the placed design
picture: $(PNR_DIR)/6_place.odb
	DEF=$(PNR_DIR)/6_place.def IMAGE=$(PNR_DIR)/6_place.png WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl

# the project's own checks of the final layout, beside the sign-off command's
OWN_CHECKS := check-floorplan scan-shift scan-shift-selftest rtl-freeze reset-check reset-random utilization gating-final \
  clock-skew sram-paths power power-selftest views-selftest views-compare views-compare-selftest ir-drop \
  spare-list spare-list-selftest divider-test transpose-test
own-checks:
	$(MAKE) -k route views $(OWN_CHECKS)

# Everything from a clean checkout: the layout to GDS and its views, the own
# checks and the whole sign-off run, which goes on when an own check fails. It
# runs outside CI. SIGNOFF_OPTIONS passes --record or --release to the
# sign-off command, which takes one of them a run.
SIGNOFF_OPTIONS ?=
signoff:
	@status=0; \
	$(MAKE) own-checks || status=1; \
	signoff run signoff/sliven_wts.toml $(SIGNOFF_OPTIONS) || status=1; \
	exit $$status

clean-pnr:
	rm -f $(PNR_DIR)/[0-9]_*.* $(PNR_DIR)/[0-9][0-9]_*.* $(PNR_DIR)/final.* $(PNR_DIR)/selftest.*

include flow/checks.mk
include flow/scan.mk
include flow/study.mk

