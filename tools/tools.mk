# Sliven-WTS tool commands

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
RTL_FILES := rtl/sliven_pkg.sv $(filter-out rtl/sliven_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# place and route, one stage script a call
PNR_THREADS := 8
PNR = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)
export TREE_OPTIONS := tools/tree_options.tcl

# simulation
SIM = poppy sim

# synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/sliven_wts.v

SYNTH_SDC ?= constraints/sliven_wts_func.sdc

.PHONY: synth equiv content-stamp

synth: $(SYNTH_NETLIST)

# Rewrite the stamp only when the inputs' content or the tool changes, so that a checkout's fresh dates
# rebuild nothing.
$(SYNTH_DIR)/inputs.sha256: content-stamp
	@mkdir -p $(@D)
	@{ gatesyn --version; sha256sum $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed"; fi

# Synthesize another copy of the sources with the same script: $(call SYNTHESIZE,OUT_DIR,FILES).
SYNTHESIZE = gatesyn tools/synth.tcl $(1) $(SYNTH_SDC) $(2)
SYNTH_VERSION = gatesyn --version

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: sliven_wts at the slow corner, log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages
	@gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(worst slack|total negative slack) ' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

# equivalence of the last netlist with the RTL
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := $(SYNTH_DIR)/equiv
comma := ,
EQUIV_LIBERTY := $(subst ' ','$(comma) ',$(patsubst %,'%',$(SLOW_LIBERTY)))

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with every input one level below. The scan outputs are taken off both sides, since the
# RTL ties them low and the stitched chains drive them.
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@gatesyn ref --top sliven_wts $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	@tclsh tools/drop_outputs.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v sliven_wts scan_out
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@sed "s|@LIBERTY@|$(EQUIV_LIBERTY)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml

# Equivalence of a layout netlist with the synthesized one, register by register.
# With make equiv on the synthesized netlist this carries the RTL through to the
# layout: the flow only sizes, buffers and swaps in scan flops, so every register
# keeps its name and polarity.
LAYOUT_NETLIST ?= build/pnr/final.v
LAYOUT_EQUIV_DIR := $(SYNTH_DIR)/equiv_layout
.PHONY: equiv-layout equiv-layout-selftest
equiv-layout: $(LAYOUT_NETLIST) $(SYNTH_NETLIST)
	@echo "equivalence: $(LAYOUT_NETLIST) against $(SYNTH_NETLIST), register by register"
	@rm -rf $(LAYOUT_EQUIV_DIR)
	@mkdir -p $(LAYOUT_EQUIV_DIR)/in
	@tclsh tools/drop_outputs.tcl $(SYNTH_NETLIST) $(LAYOUT_EQUIV_DIR)/in/golden.v sliven_wts scan_out
	@tclsh tools/drop_outputs.tcl $(LAYOUT_NETLIST) $(LAYOUT_EQUIV_DIR)/in/net.v sliven_wts scan_out
	@sed "s|@LIBERTY@|$(EQUIV_LIBERTY)|" tools/equiv_layout.yaml > $(LAYOUT_EQUIV_DIR)/job.yaml
	@cd $$(realpath $(LAYOUT_EQUIV_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict|Found difference' run.log; exit $$status

# Turn the first two-input NAND of a copy of the layout netlist into a NOR.
# The check must find that copy not equivalent (exit 1), not merely undecided.
equiv-layout-selftest: $(LAYOUT_NETLIST) $(SYNTH_NETLIST)
	@mkdir -p $(SYNTH_DIR)/equiv_selftest
	@sed '0,/^ sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $(LAYOUT_NETLIST) > $(SYNTH_DIR)/equiv_selftest/broken.v
	@if cmp -s $(LAYOUT_NETLIST) $(SYNTH_DIR)/equiv_selftest/broken.v; then echo "selftest: no NAND to change"; exit 1; fi
	@$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(SYNTH_DIR)/equiv_selftest/broken.v \
	  LAYOUT_EQUIV_DIR=$(SYNTH_DIR)/equiv_selftest/run; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "selftest: the check passed a netlist with a NAND made a NOR"; exit 1; fi; \
	  grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(SYNTH_DIR)/equiv_selftest/run/run.log \
	    || { echo "selftest: the check gave no clear difference"; exit 1; }
	@echo "selftest: the check found the netlist with a NAND made a NOR not equivalent"

# four-state simulation of a file list, from X
SIM_THREADS ?= 3
SIM_FOUR_STATE = $(SIM) -f $(1) --top $(2) --threads $(SIM_THREADS)

# Run a netlist without its delays and write switching activity (SAIF) from one time to another, in ps.
SIM_ACTIVITY = -nospecify --activity $(1) --activity-from $(2) -timeout $(3)

# Two-state simulation of a file list from a random start of one module, drawn from a seed. The fast forms and
# the module's dropped delays keep a run of 26,000 clocks to about two seconds on one thread and its helper.
SIM_RANDOM_START = $(SIM) -f $(1) --top $(2) --seed $(3) --two-state=random:$(3) --two-state-module $(4) \
  --two-state-fast --two-state-untimed --threads 1 --build-threads 1 --cache $(5)
