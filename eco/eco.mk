# Release 1.3: the metal change on release 1.2's routed design

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/sliven_wts.v
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
ECO_PNR := $(ECO_DIR)/pnr
ECO_VIEWS := $(ECO_DIR)/views
ECO_START := $(PNR_DIR)/final.def
ECO_CHAINS := $(PNR_DIR)/7_stitch.chains
RELEASE_1_2_VIEWS := 704bf23
ECO_SCRIPTS := eco/status_clear.tcl eco/splice_routes.py eco/status_clear_save.tcl

.PHONY: eco eco-picture eco-synth eco-route eco-masks eco-masks-selftest eco-views eco-views-compare eco-views-selftest eco-equiv \
  eco-equiv-selftest eco-scan-shift eco-scan-shift-selftest eco-own-checks

eco: eco-route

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

# The change, redone when the start layout or the scripts change: the gates and their routes in a
# scratch session, the routes spliced into the start layout, and the spliced layout saved and timed.
$(ECO_PNR)/11_eco.sha256: $(ECO_START) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_START) $(ECO_SCRIPTS) $(SETTINGS) flow/load.tcl $(FUNC_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs changed"; fi

$(ECO_PNR)/11_eco.odb: $(ECO_PNR)/11_eco.sha256
	@echo "eco: routing the change on $(ECO_START), log in $(ECO_PNR)/11_eco_route.log"
	@start=$$(date +%s); \
	ECO_START_DEF=$(ECO_START) ECO_RESULTS=$(ECO_PNR) $(PNR) eco/status_clear.tcl > $(ECO_PNR)/11_eco_route.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(ECO_PNR)/11_eco_route.log; exit 1; }; \
	grep '^eco: ' $(ECO_PNR)/11_eco_route.log; \
	python3 eco/splice_routes.py $(ECO_START) $(ECO_PNR)/eco_scratch.def $(ECO_PNR)/eco_nets.txt \
	  $(ECO_PNR)/11_eco_spliced.def > $(ECO_PNR)/11_eco_splice.log || { rm -f $@; cat $(ECO_PNR)/11_eco_splice.log; exit 1; }; \
	tail -n 1 $(ECO_PNR)/11_eco_splice.log; \
	echo "eco: saving the spliced layout, log in $(ECO_PNR)/11_eco_save.log"; \
	ECO_RESULTS=$(ECO_PNR) $(PNR) eco/status_clear_save.tcl > $(ECO_PNR)/11_eco_save.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(ECO_PNR)/11_eco_save.log; exit 1; }; \
	grep '^eco: ' $(ECO_PNR)/11_eco_save.log; \
	echo "eco: done in $$(( $$(date +%s) - start )) s" | tee $(ECO_PNR)/11_eco.time

# A sub-make that writes the GDS or views with PNR_DIR set here has the release's rule for this file.
ifneq ($(PNR_DIR),$(ECO_PNR))
$(ECO_PNR)/final.def: $(ECO_PNR)/11_eco.odb
	cp $(ECO_PNR)/11_eco.odb $(ECO_PNR)/final.odb
	cp $(ECO_PNR)/11_eco.v $(ECO_PNR)/final.v
	cp $(ECO_PNR)/11_eco.def $@
endif

# GDS and the route checks with the release's own rules, on the changed layout
eco-route: $(ECO_PNR)/final.def
	@if [ $(ECO_PNR)/final.gds -ot $(ECO_PNR)/final.def ]; then rm -f $(ECO_PNR)/final.gds; fi
	@$(MAKE) --no-print-directory gds PNR_DIR=$(ECO_PNR) -o $(ECO_PNR)/final.def
	@echo "eco: checking $(ECO_PNR)/final.odb, log in $(ECO_PNR)/route_checks.log"
	@DB=$(ECO_PNR)/final.odb REPORT=$(ECO_PNR)/route_checks.rpt SETUP_REPORT=$(ECO_PNR)/route_setup.rpt \
	  $(PNR) scripts/route_checks.tcl > $(ECO_PNR)/route_checks.log 2>&1 || { tail -n 20 $(ECO_PNR)/route_checks.log; exit 1; }
	python3 scripts/check_route.py --checks $(ECO_PNR)/route_checks.rpt --setup $(ECO_PNR)/route_setup.rpt \
	  --drc $(ECO_PNR)/11_eco_drc.rpt --log $(ECO_PNR)/route_checks.log --sdc $(FUNC_SDC)

# Metal4 and the layers above keep every shape of the start layout.
eco-masks: $(ECO_PNR)/final.def
	@python3 eco/compare_layers.py $(ECO_START) $(ECO_PNR)/final.def | tee $(ECO_PNR)/masks.txt; exit $${PIPESTATUS[0]}

# Move one Metal4 segment of a copy of the changed layout by a track. The comparison must fail it.
eco-masks-selftest: $(ECO_PNR)/final.def
	@mkdir -p $(ECO_PNR)/masks_selftest
	@awk '!done && /^ *NEW Metal4 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/ {$$4 += 480; done = 1} {print}' \
	  $(ECO_PNR)/final.def > $(ECO_PNR)/masks_selftest/moved.def
	@if cmp -s $(ECO_PNR)/final.def $(ECO_PNR)/masks_selftest/moved.def; then echo "selftest: no Metal4 segment to move"; exit 1; fi
	@if python3 eco/compare_layers.py $(ECO_START) $(ECO_PNR)/masks_selftest/moved.def > $(ECO_PNR)/masks_selftest/check.log; then \
	  echo "selftest: the comparison passed a moved Metal4 segment"; exit 1; fi
	@grep 'FAIL' $(ECO_PNR)/masks_selftest/check.log
	@echo "selftest: the comparison failed the moved Metal4 segment"

# Release 1.3's hand-off views, written from the changed layout by the release's own rule. The
# folder is emptied whenever the layout changes, so nothing is left from an older one.
$(ECO_VIEWS)/views.stamp: $(ECO_PNR)/final.def
	@rm -rf $(ECO_VIEWS)
	@$(MAKE) --no-print-directory views PNR_DIR=$(ECO_PNR) VIEWS_DIR=$(ECO_VIEWS) -o $(ECO_PNR)/final.def
	@touch $@

eco-views: eco-route $(ECO_VIEWS)/views.stamp

# release 1.3's views against release 1.2's committed ones
eco-views-compare: $(ECO_VIEWS)/views.stamp
	@$(MAKE) --no-print-directory views-compare VIEWS_DIR=$(ECO_VIEWS) VIEWS_RELEASE_COMMIT=$(RELEASE_1_2_VIEWS) \
	  VIEWS_RELEASE_DIR=views

# The changed layout, with the spares that it uses, against the patched synthesis. A sub-make
# with SYNTH_NETLIST set here would take the patched netlist as the release layout's input, so
# it gets every netlist that it reads as made already.
ECO_EQUIV = $(MAKE) --no-print-directory equiv-layout -o $(ECO_SYNTH) -o $(1) SYNTH_NETLIST=$(ECO_SYNTH) \
  LAYOUT_NETLIST=$(1) LAYOUT_EQUIV_DIR=$(2)
eco-equiv: $(ECO_SYNTH) $(ECO_PNR)/final_without_spares.v
	@$(call ECO_EQUIV,$(ECO_PNR)/final_without_spares.v,$(ECO_DIR)/equiv_layout)

ifneq ($(PNR_DIR),$(ECO_PNR))
$(ECO_PNR)/final_without_spares.v: $(ECO_PNR)/final.def scripts/drop_spares.py
	python3 scripts/drop_spares.py $(ECO_PNR)/final.v $@ spare_
endif

# The check must refuse release 1.2's layout against the patched synthesis, and the changed
# layout with the write_lost update made an OR.
eco-equiv-selftest: $(ECO_SYNTH) $(ECO_PNR)/final_without_spares.v $(LAYOUT_NETLIST)
	@$(call ECO_EQUIV,$(LAYOUT_NETLIST),$(ECO_DIR)/equiv_selftest_release); \
	  if [ $$? -eq 0 ]; then echo "selftest: the check passed release 1.2's layout against release 1.3"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(ECO_DIR)/equiv_selftest_release/run.log \
	  || { echo "selftest: release 1.2's layout failed for another reason"; exit 1; }
	@mkdir -p $(ECO_DIR)/equiv_selftest
	@perl -0pe 's/^ sg13g2_and2_1 (spare_\w+ \((?:(?!;).)*?\.X\(eco_lost_next\))/ sg13g2_or2_1 $$1/ms' \
	  $(ECO_PNR)/final_without_spares.v > $(ECO_DIR)/equiv_selftest/broken.v
	@if cmp -s $(ECO_PNR)/final_without_spares.v $(ECO_DIR)/equiv_selftest/broken.v; then \
	  echo "selftest: no write_lost update to change"; exit 1; fi
	@$(call ECO_EQUIV,$(ECO_DIR)/equiv_selftest/broken.v,$(ECO_DIR)/equiv_selftest/run); \
	  if [ $$? -eq 0 ]; then echo "selftest: the check passed a changed layout with the write_lost update broken"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(ECO_DIR)/equiv_selftest/run/run.log \
	  || { echo "selftest: the check gave no clear difference for the broken write_lost update"; exit 1; }
	@echo "selftest: the check refused release 1.2's layout and found the broken write_lost update"

# every chain of the changed netlist, with release 1.2's chain list
eco-scan-shift: $(ECO_PNR)/final.def
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_PNR)/final.v SCAN_CHAINS=$(ECO_CHAINS) \
	  SCAN_DIR=$(ECO_DIR)/scan

eco-scan-shift-selftest: $(ECO_PNR)/final.def
	@$(MAKE) --no-print-directory scan-shift-selftest SCAN_NETLIST=$(ECO_PNR)/final.v SCAN_CHAINS=$(ECO_CHAINS) \
	  SCAN_DIR=$(ECO_DIR)/scan

# the release's self-test of the hand-off constraints check, on release 1.3's views
eco-views-selftest: $(ECO_VIEWS)/views.stamp
	@$(MAKE) --no-print-directory views-selftest VIEWS_DIR=$(ECO_VIEWS)

# Release 1.3's own checks: its layout, masks, views, equivalence and bench, and the release's
# checks run on the changed layout (ECO_OWN_CHECKS, in eco/checks.mk).
eco-own-checks:
	$(MAKE) -k eco-route eco-masks eco-masks-selftest eco-views eco-views-compare eco-views-selftest eco-equiv \
	  eco-equiv-selftest eco-bench eco-fault eco-fault-selftest $(ECO_OWN_CHECKS)

# picture of the changed nets, with the spare cluster marked; run r11 shows it at 500 pixels
eco-picture: $(ECO_PNR)/final.def
	DEF=$(ECO_PNR)/final.def NETS=$(ECO_PNR)/eco_nets.txt IMAGE=$(ECO_PNR)/change.png WIDTH=500 \
	  AREA="0 2030 360 2840" QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash eco/change_picture.tcl
