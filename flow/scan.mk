# Scan chains: shift simulation of the stitched netlist

SCAN_DIR := build/scan
SCAN_NETLIST ?= $(firstword $(wildcard build/pnr/final.v) build/pnr/7_stitch.v)
SCAN_CHAINS := build/pnr/7_stitch.chains
SCAN_SIM = $(call SIM_FOUR_STATE,%s,scan_shift)

.PHONY: scan-shift scan-shift-selftest

# every chain from its input to its output
scan-shift: $(SCAN_NETLIST)
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/shift "$(SCAN_SIM)"

# Tie the scan data of flop 500 on chain 3 low in a copy of the netlist.
# The simulation must fail that copy on chain 3 alone.
scan-shift-selftest: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)/selftest
	@python3 scripts/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) 3 500 $(SCAN_DIR)/selftest/broken.v
	@if scripts/scan_shift.sh $(SCAN_DIR)/selftest/broken.v $(SCAN_CHAINS) $(SCAN_DIR)/selftest "$(SCAN_SIM)" \
	  > $(SCAN_DIR)/selftest/check.log; then \
	  echo "selftest: the shift simulation passed a broken chain"; exit 1; fi
	@grep -E '^scan_shift: chain +[0-9]+ .*FAIL' $(SCAN_DIR)/selftest/check.log
	@test "$$(grep -cE '^scan_shift: chain +[0-9]+ .*FAIL' $(SCAN_DIR)/selftest/check.log)" -eq 1
	@grep -qE '^scan_shift: chain +3 .*FAIL' $(SCAN_DIR)/selftest/check.log
	@echo "selftest: the shift simulation failed chain 3, broken at flop 500, and no other"
