# Release 1.3 bench on patched copies

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_FAULT := $(ECO_DIR)/fault
ECO_RTL_PATCHES := $(sort $(wildcard eco/rtl*.patch))
ECO_BENCH_PATCH := eco/testbench.patch
# Sign-off takes at most twelve runs, so the new tests go on inside registers and ring_stop and
# none is listed here.
ECO_TESTS :=
ECO_FAULT_TESTS := status_clear status_stopped
ECO_FAULT_PATCHES :=
ECO_CASE_LINE := ^status_[a-z]*: .*: (pass|FAIL with [0-9]* errors), write_lost [01], (same as|differs from) release 1\.2$$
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
	@if [ -z "$(ECO_RTL_PATCHES)" ]; then echo "eco-source: no RTL patch in eco/, the RTL stays at release 1.2"; fi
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

# Point a design.json at the patched copy for the sign-off command, which runs from the project's root
$(ECO_DIR)/design.json: $(ECO_DIR)/source.stamp
	@python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1] + "/design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [sys.argv[1] + "/" + name for name in design["bench"]["data"]]; \
	  design["bench"]["plusargs"] = [run + " +cases=" + sys.argv[1] + "/tests/cases" for run in design["bench"]["plusargs"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SOURCE) $@
	@echo "eco-source: wrote $@"

# Run the status cases on release 1.2's RTL with the patched testbench. Every case whose status reads
# differ between the releases must fail there, and every other case must pass.
eco-fault: $(ECO_BENCH_PATCH)
	@echo "eco-fault: copying release 1.2 to $(ECO_FAULT) and applying $(ECO_FAULT_PATCHES) $(ECO_BENCH_PATCH)"
	@rm -rf $(ECO_FAULT)
	@mkdir -p $(ECO_FAULT)
	@cp -r rtl tb tests model design.json $(ECO_FAULT)/
	@for patch_file in $(ECO_FAULT_PATCHES) $(ECO_BENCH_PATCH); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_FAULT) < $$patch_file \
	    || { echo "eco-fault: $$patch_file does not apply"; exit 1; }; \
	done
	@cd $(ECO_FAULT) && tb/run_bench.sh $(ECO_FAULT_TESTS); \
	  status=0; \
	  for test in $(ECO_FAULT_TESTS); do \
	    log=build/tb/logs/$$test.log; \
	    if [ ! -s $$log ]; then echo "eco-fault: FAIL, no log of $$test, the bench did not run"; exit 1; fi; \
	    if ! grep -q "^$$test: [0-9]* cases, " $$log; then \
	      echo "eco-fault: FAIL, $$test stopped before its last case"; exit 1; fi; \
	    verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	    if [ "$$verdict" != "BENCH FAIL" ]; then \
	      echo "eco-fault: FAIL, $$test ended '$$verdict', not BENCH FAIL"; status=1; fi; \
	    if grep "^$$test: .*: " $$log | grep -Evq '$(ECO_CASE_LINE)'; then \
	      echo "eco-fault: FAIL, a case line of $$test has no verdict"; status=1; fi; \
	    echo "eco-fault: $$test on release 1.2:"; \
	    grep -E '$(ECO_CASE_LINE)' $$log | sed "s/^/eco-fault:   /"; \
	    grep "^$$test: [0-9]* cases, " $$log | sed "s/^/eco-fault: /"; \
	    wrong=$$(grep -E '$(ECO_CASE_LINE)' $$log | grep -Ec ': pass, .*differs from|: FAIL .*same as'); \
	    if [ "$$wrong" -ne 0 ]; then \
	      echo "eco-fault: FAIL, $$wrong cases of $$test pass where the releases differ or fail where they agree"; \
	      status=1; fi; \
	    if ! grep -Eq ': FAIL .*differs from' $$log || ! grep -Eq ': pass, .*same as' $$log; then \
	      echo "eco-fault: FAIL, $$test needs a case that differs between the releases and one that does not"; \
	      status=1; fi; \
	  done; \
	  if [ $$status -ne 0 ]; then exit 1; fi; \
	  echo "eco-fault: PASS, every case that differs fails on release 1.2 and every other case passes"

# Run eco-fault with the RTL patches applied, where every case passes. It must fail.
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
