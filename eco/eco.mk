# Release 1.1: the layout change on release 1.0's routed design

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/sliven_wts.v
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
ECO_PNR := $(ECO_DIR)/pnr
ECO_VIEWS := $(ECO_DIR)/views
ECO_START := build/pnr/final.odb
ECO_CHAINS_START := build/pnr/7_stitch.chains

.PHONY: eco eco-synth eco-route eco-views eco-timing eco-equiv eco-equiv-selftest eco-scan-shift \
  eco-scan-shift-selftest eco-clock-skew eco-model-diff eco-synth-diff eco-picture eco-own-checks signoff-eco

eco: eco-route

# The release's layout as make route leaves it
$(ECO_START): $(PNR_DIR)/final.def
	@test -s $@

# synthesis of the patched copy, the reference for equivalence
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DIR)/source.stamp FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH_VERSION); sha256sum $(ECO_RTL_FILES) $(SYNTH_SDC) tools/synth.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-synth: inputs changed"; fi

# A sub-make that checks equivalence with SYNTH_NETLIST set here has the release's rule for this file.
ifneq ($(SYNTH_NETLIST),$(ECO_SYNTH))
$(ECO_SYNTH): $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "eco-synth: the patched copy at the slow corner, log in $(ECO_SYNTH_DIR)/synth.log"
	@rm -rf $(ECO_SYNTH_DIR)/stages
	@$(call SYNTHESIZE,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES)) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/summary.txt
endif

eco-synth: $(ECO_SYNTH)

# the design description of release 1.1, with the patched copy's sources, tests and cases
$(ECO_DIR)/design.json: $(ECO_DIR)/source.stamp
	@python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1] + "/design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [sys.argv[1] + "/" + name for name in design["bench"]["data"]]; \
	  design["bench"]["plusargs"] = [run + " +cases=" + sys.argv[1] + "/tests/cases" for run in design["bench"]["plusargs"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SOURCE) $@
	@echo "eco: wrote $@"

# The change itself, redone when the start layout, its chains or the scripts change.
$(ECO_PNR)/11_eco.sha256: $(ECO_START) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_START) $(ECO_CHAINS_START) eco/late_write_buffer.tcl $(SETTINGS) flow/load.tcl \
	  $(FUNC_SDC) $(SCAN_REPAIR_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs changed"; fi

$(ECO_PNR)/11_eco.odb: $(ECO_PNR)/11_eco.sha256
	@echo "eco: changing $(ECO_START), log in $(ECO_PNR)/11_eco.log"
	@start=$$(date +%s); \
	ECO_START=$(ECO_START) ECO_CHAINS=$(ECO_CHAINS_START) ECO_RESULTS=$(ECO_PNR) \
	  $(PNR) eco/late_write_buffer.tcl > $(ECO_PNR)/11_eco.log 2>&1 || { rm -f $@; tail -n 30 $(ECO_PNR)/11_eco.log; exit 1; }; \
	echo "eco: done in $$(( $$(date +%s) - start )) s" | tee $(ECO_PNR)/11_eco.time
	@grep '^eco: ' $(ECO_PNR)/11_eco.log | grep -v '^eco: hold .* padded$$' || true
	@echo "eco: $$(grep -c '^eco: hold .* padded$$' $(ECO_PNR)/11_eco.log) inputs padded for hold"

# A sub-make that writes the GDS or views with PNR_DIR set here has the release's rule for this file.
ifneq ($(PNR_DIR),$(ECO_PNR))
$(ECO_PNR)/final.def: $(ECO_PNR)/11_eco.odb
	cp $(ECO_PNR)/11_eco.odb $(ECO_PNR)/final.odb
	cp $(ECO_PNR)/11_eco.v $(ECO_PNR)/final.v
	cp $(ECO_PNR)/11_eco.def $@
endif

# GDS and the route checks with the release's own rules, on the changed layout
eco-route: $(ECO_PNR)/final.def
	@$(MAKE) --no-print-directory gds PNR_DIR=$(ECO_PNR) -o $(ECO_PNR)/final.def
	@echo "eco: checking $(ECO_PNR)/final.odb, log in $(ECO_PNR)/route_checks.log"
	@DB=$(ECO_PNR)/final.odb REPORT=$(ECO_PNR)/route_checks.rpt SETUP_REPORT=$(ECO_PNR)/route_setup.rpt \
	  $(PNR) scripts/route_checks.tcl > $(ECO_PNR)/route_checks.log 2>&1 || { tail -n 20 $(ECO_PNR)/route_checks.log; exit 1; }
	python3 scripts/check_route.py --checks $(ECO_PNR)/route_checks.rpt --setup $(ECO_PNR)/route_setup.rpt \
	  --drc $(ECO_PNR)/eco_drc.rpt --log $(ECO_PNR)/route_checks.log --sdc $(FUNC_SDC)

# Release 1.1's hand-off views, written from the changed layout with the release's views
# script, step by step as make views runs it, the extraction included every time. A written
# SDC whose port slacks stray from the source's does not stop the other views here, but fails
# the target at its end.
eco_view_step = VIEW_STEP=$(1) VIEWS_DIR=$(ECO_VIEWS) RESULTS_DIR=$(ECO_PNR) $(PNR) flow/views.tcl \
  > $(ECO_VIEWS)/work/$(2).log 2>&1
eco-views: eco-route
	@mkdir -p $(ECO_VIEWS)/work
	@echo "eco-views: extracting $(ECO_PNR)/final.odb, log in $(ECO_VIEWS)/work/parasitics.log"
	@$(call eco_view_step,parasitics,parasitics) || { tail -n 20 $(ECO_VIEWS)/work/parasitics.log; exit 1; }
	@cp $(ECO_PNR)/final.gds $(ECO_VIEWS)/sliven_wts.gds
	@cp $(ECO_PNR)/final.v $(ECO_VIEWS)/sliven_wts.v
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  export CORNER=$$corner; \
	  for mode in $(VIEW_MODES); do \
	    export MODE=$$mode; \
	    echo "eco-views: $$mode constraints at the $$corner corner, logs in $(ECO_VIEWS)/work"; \
	    $(call eco_view_step,constraints,constraints_$${mode}_$$corner) || { tail -n 20 $(ECO_VIEWS)/work/constraints_$${mode}_$$corner.log; exit 1; }; \
	    $(call eco_view_step,check,check_$${mode}_$$corner) || failed=1; \
	    grep -E '^views: .*(largest|FAIL|give the source)' $(ECO_VIEWS)/work/check_$${mode}_$$corner.log; \
	  done; \
	  echo "eco-views: $$corner timing model, log in $(ECO_VIEWS)/work/model_$$corner.log"; \
	  grep -v set_driving_cell $(ECO_VIEWS)/sliven_wts_func_$$corner.sdc > $(ECO_VIEWS)/work/model_$$corner.sdc; \
	  $(call eco_view_step,model,model_$$corner) || { tail -n 20 $(ECO_VIEWS)/work/model_$$corner.log; exit 1; }; \
	  { echo "/* Sliven-WTS release 1.1 timing model at the $$corner corner, written by make eco-views */"; \
	    echo "/* The arcs with an sdf_cond give the early clock-to-output times. */"; \
	    grep -v '^ */\*.*\*/ *$$' $(ECO_VIEWS)/work/sliven_wts_$$corner.lib; } > $(ECO_VIEWS)/sliven_wts_$$corner.lib; \
	done; \
	{ echo "# Sliven-WTS release 1.1 abstract, written by make eco-views"; grep -v '^#' $(ECO_VIEWS)/work/sliven_wts.lef; } \
	  > $(ECO_VIEWS)/sliven_wts.lef; \
	ls -l $(ECO_VIEWS); \
	if [ $$failed -ne 0 ]; then echo "eco-views: FAIL, a written SDC moves a port slack by more than 2 ps"; fi; \
	exit $$failed

# Time the changed layout on the views' extraction, each corner and mode in a session of its
# own, and show the recorded sign-off figures of both releases beside it.
eco-timing:
	@test -s $(ECO_VIEWS)/sliven_wts_func_slow.sdc || { echo "eco-timing: FAIL, no views, run make eco-views first"; exit 1; }
	@failed=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    log=$(ECO_PNR)/timing_$${mode}_$$corner.log; \
	    ECO_LAYOUT=$(ECO_PNR)/final.odb ECO_PARASITICS=$(ECO_VIEWS) CORNER=$$corner MODE=$$mode \
	      $(PNR) eco/eco_timing.tcl > $$log 2>&1 || failed=1; \
	    grep '^eco: ' $$log || { echo "eco-timing: FAIL, no slack in $$log"; failed=1; }; \
	  done; \
	done; \
	awk -F, '$$2 ~ /^(setup|hold)_slack_ns$$/ && $$1 ~ /^sliven_wts(_eco)?$$/ { \
	  printf "eco-timing: recorded sign-off of release %s, %s %.3f ns\n", ($$1 == "sliven_wts" ? "1.0" : "1.1"), $$2, $$3}' runs/signoff.csv; \
	if grep -h '^eco: .* slack .* -[0-9]' $(ECO_PNR)/timing_*.log; then echo "eco-timing: FAIL, negative slack"; failed=1; fi; \
	exit $$failed

# The changed layout against the patched synthesis, register by register
eco-equiv: $(ECO_SYNTH) $(ECO_PNR)/final.def
	@$(MAKE) --no-print-directory equiv-layout -o $(ECO_SYNTH) SYNTH_NETLIST=$(ECO_SYNTH) \
	  LAYOUT_NETLIST=$(ECO_PNR)/final.v LAYOUT_EQUIV_DIR=$(ECO_DIR)/equiv_layout

# The check must refuse release 1.0's layout, whose 20 missing registers leave it no verdict of
# equal, and must find the changed layout with the write_lost update made an OR not equivalent.
eco-equiv-selftest: $(ECO_SYNTH) $(ECO_PNR)/final.def
	@$(MAKE) --no-print-directory equiv-layout -o $(ECO_SYNTH) SYNTH_NETLIST=$(ECO_SYNTH) \
	  LAYOUT_NETLIST=$(PNR_DIR)/final.v LAYOUT_EQUIV_DIR=$(ECO_DIR)/equiv_selftest_release; \
	  if [ $$? -eq 0 ]; then echo "selftest: the check passed release 1.0's layout against release 1.1"; exit 1; fi
	@grep -E 'Verdict: (NOT-EQUIVALENT|INCONCLUSIVE \(exit 2\): unmatched-registers)' \
	  $(ECO_DIR)/equiv_selftest_release/run.log > /dev/null \
	  || { echo "selftest: release 1.0's layout failed for another reason"; exit 1; }
	@mkdir -p $(ECO_DIR)/equiv_selftest
	@sed '/u_ring.write_lost_next_cell /s/^ sg13g2_and2_1 / sg13g2_or2_1 /' $(ECO_PNR)/final.v > $(ECO_DIR)/equiv_selftest/broken.v
	@if cmp -s $(ECO_PNR)/final.v $(ECO_DIR)/equiv_selftest/broken.v; then echo "selftest: no write_lost update to change"; exit 1; fi
	@$(MAKE) --no-print-directory equiv-layout -o $(ECO_SYNTH) SYNTH_NETLIST=$(ECO_SYNTH) \
	  LAYOUT_NETLIST=$(ECO_DIR)/equiv_selftest/broken.v LAYOUT_EQUIV_DIR=$(ECO_DIR)/equiv_selftest/run; \
	  if [ $$? -eq 0 ]; then echo "selftest: the check passed a changed layout with the write_lost update broken"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(ECO_DIR)/equiv_selftest/run/run.log \
	  || { echo "selftest: the check gave no clear difference for the broken write_lost update"; exit 1; }
	@echo "selftest: the check refused release 1.0's layout and found the broken write_lost update"

# picture of the changed area with the new cells marked; the run record shows it at 500 pixels
eco-picture: $(ECO_PNR)/final.def
	DEF=$(ECO_PNR)/final.def IMAGE=$(ECO_PNR)/change.png WIDTH=500 AREA="0 2270 190 2450" QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash eco/change_picture.tcl

# the patched synthesis against the release's, registers by name and other cells by kind
eco-synth-diff: $(ECO_SYNTH) $(SYNTH_NETLIST)
	@python3 eco/compare_netlists.py $(SYNTH_NETLIST) $(ECO_SYNTH) > $(ECO_DIR)/synth_diff.txt; \
	  status=$$?; cat $(ECO_DIR)/synth_diff.txt; exit $$status

# Compare release 1.1's committed timing models with release 1.0's, arc by arc. The report
# fails only when it reads no arc; arcs in one model only are listed and left to the reader.
eco-model-diff:
	@for corner in $(VIEW_CORNERS); do \
	  echo "eco-model-diff: $$corner corner"; \
	  python3 eco/compare_models.py views/sliven_wts_$$corner.lib views/release_1.1/sliven_wts_$$corner.lib \
	    > $(ECO_DIR)/model_diff_$$corner.txt; \
	  cat $(ECO_DIR)/model_diff_$$corner.txt; \
	  if grep -q FAIL $(ECO_DIR)/model_diff_$$corner.txt; then exit 1; fi; \
	done

# every chain of the changed netlist, with release 1.1's chain list
eco-scan-shift: $(ECO_PNR)/final.def
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_PNR)/final.v SCAN_CHAINS=$(ECO_PNR)/eco.chains \
	  SCAN_DIR=$(ECO_DIR)/scan

# the release's own self-test of the shift simulation, on the changed netlist
eco-scan-shift-selftest: $(ECO_PNR)/final.def
	@$(MAKE) --no-print-directory scan-shift-selftest SCAN_NETLIST=$(ECO_PNR)/final.v \
	  SCAN_CHAINS=$(ECO_PNR)/eco.chains SCAN_DIR=$(ECO_DIR)/scan

# ring clock skew and port-register spread on the changed layout and its extraction
eco-clock-skew:
	@test -s $(ECO_VIEWS)/sliven_wts_slow.spef || { echo "eco-clock-skew: FAIL, no views, run make eco-views first"; exit 1; }
	@$(MAKE) --no-print-directory clock-skew PNR_DIR=$(ECO_PNR) CHECKS_DIR=$(ECO_DIR)/checks \
	  'CHECK_SPEF=$(ECO_VIEWS)/sliven_wts_$$$$corner.spef'

# Release 1.1 from a clean checkout: release 1.0's layout, the change, its views and own
# checks, and the whole sign-off of the change's configuration.
ECO_OWN_CHECKS := eco-fault eco-bench eco-timing eco-equiv eco-equiv-selftest eco-scan-shift \
  eco-scan-shift-selftest eco-clock-skew
eco-own-checks:
	$(MAKE) -k eco-views $(ECO_DIR)/design.json $(ECO_OWN_CHECKS)

signoff-eco:
	@status=0; \
	$(MAKE) route || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	signoff run signoff/sliven_wts_eco.toml $(SIGNOFF_OPTIONS) || status=1; \
	exit $$status
