# Release 1.1 bench on patched copies

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_FAULT := $(ECO_DIR)/fault
ECO_RTL_PATCHES := $(sort $(wildcard eco/rtl*.patch))
ECO_BENCH_PATCH := eco/testbench.patch
# Sign-off takes at most twelve runs, so the new tests go on inside registers and ring_stop and
# none is listed here.
ECO_TESTS :=
ECO_FAULT_TEST := late_writes
ECO_FAULT_PATCHES :=
ECO_LOST_MESSAGE := late write to [0-9a-f]* lost
ECO_RELEASE_FILES := $(shell find rtl tb tests model -type f) design.json

.PHONY: eco-source eco-fault eco-fault-selftest eco-bench

eco-source: $(ECO_DIR)/source.stamp

# Copy the release, apply the RTL patches and then the testbench patch, and list the new tests after the
# release's own. The copy is built beside the old one and replaces it only when every step passed.
$(ECO_DIR)/source.stamp: $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCH) $(ECO_RELEASE_FILES) eco/bench.mk
	@echo "eco-source: copying rtl, tb, tests, model and design.json to $(ECO_SOURCE)"
	@rm -rf $(ECO_SOURCE).new $@
	@mkdir -p $(ECO_SOURCE).new
	@cp -r rtl tb tests model design.json $(ECO_SOURCE).new/
	@if [ -z "$(ECO_RTL_PATCHES)" ]; then echo "eco-source: no RTL patch in eco/, the RTL stays at release 1.0"; fi
	@for patch_file in $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCH); do \
	  echo "eco-source: applying $$patch_file"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE).new < $$patch_file \
	    || { echo "eco-source: $$patch_file does not apply"; exit 1; }; \
	done
	@python3 -c 'import json, sys; \
	  path = sys.argv[1]; \
	  design = json.load(open(path)); \
	  plusargs = design["bench"]["plusargs"]; \
	  plusargs += ["+test=" + name for name in sys.argv[2:] if "+test=" + name not in plusargs]; \
	  json.dump(design, open(path, "w"), indent=2); \
	  print("eco-source: %d tests in design.json" % len(plusargs))' \
	  $(ECO_SOURCE).new/design.json $(ECO_TESTS)
	@rm -rf $(ECO_SOURCE)
	@mv $(ECO_SOURCE).new $(ECO_SOURCE)
	@touch $@

# Run the new case on release 1.0's RTL with the patched testbench. It must fail on a lost write.
eco-fault: $(ECO_BENCH_PATCH)
	@echo "eco-fault: copying release 1.0 to $(ECO_FAULT) and applying $(ECO_FAULT_PATCHES) $(ECO_BENCH_PATCH)"
	@rm -rf $(ECO_FAULT)
	@mkdir -p $(ECO_FAULT)
	@cp -r rtl tb tests model design.json $(ECO_FAULT)/
	@for patch_file in $(ECO_FAULT_PATCHES) $(ECO_BENCH_PATCH); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_FAULT) < $$patch_file \
	    || { echo "eco-fault: $$patch_file does not apply"; exit 1; }; \
	done
	@cd $(ECO_FAULT) && tb/run_bench.sh $(ECO_FAULT_TEST); \
	  log=build/tb/logs/$(ECO_FAULT_TEST).log; \
	  if [ ! -s $$log ]; then echo "eco-fault: FAIL, no log of $(ECO_FAULT_TEST), the bench did not run"; exit 1; fi; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  if [ "$$verdict" != "BENCH FAIL" ]; then \
	    echo "eco-fault: FAIL, $(ECO_FAULT_TEST) ended '$$verdict', not BENCH FAIL"; exit 1; fi; \
	  if ! grep -q "$(ECO_LOST_MESSAGE)" $$log; then \
	    echo "eco-fault: FAIL, $(ECO_FAULT_TEST) failed without losing a write"; exit 1; fi; \
	  echo "eco-fault: alignments that lost a write on release 1.0:"; \
	  grep "^late_writes: .*: write to .* lost" $$log | sed "s/^/eco-fault:   /"; \
	  grep "^late_writes: .* alignments lost" $$log | sed "s/^/eco-fault: /"; \
	  echo "eco-fault: PASS, release 1.0 loses late writes and the new case shows it"

# Run eco-fault with the RTL patches applied, where no write may be lost. It must fail.
eco-fault-selftest:
	@if [ -z "$(ECO_RTL_PATCHES)" ]; then echo "eco-fault-selftest: FAIL, no RTL patch in eco/"; exit 1; fi
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-fault \
	  ECO_FAULT_PATCHES="$(ECO_RTL_PATCHES)"; then \
	  echo "eco-fault-selftest: FAIL, eco-fault passed on the patched RTL"; exit 1; fi
	@echo "eco-fault-selftest: PASS, eco-fault failed on the patched RTL"

# Run every test of the patched copy's design.json
eco-bench: eco-source
	@echo "eco-bench: running the tests of $(ECO_SOURCE)/design.json"
	@cd $(ECO_SOURCE) && tb/run_bench.sh
