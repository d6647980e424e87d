# Verification runs beside the bench

VERIF_DIR := build/verif
POWER_NETLIST ?= $(firstword $(wildcard build/pnr/final.v) build/pnr/6_place.v)

.PHONY: reset-check reset-check-selftest power

# outputs known after both resets, from X
reset-check:
	scripts/reset_check.sh rtl $(VERIF_DIR)/reset_check \
	  "$(call SIM_FOUR_STATE,$(VERIF_DIR)/reset_check/files.f,sliven_reset_check)"

# Remove the reset of pix_out_tvalid in a copy of the RTL. The check must fail that copy.
reset-check-selftest:
	@rm -rf $(VERIF_DIR)/reset_selftest
	@mkdir -p $(VERIF_DIR)/reset_selftest
	@cp -r rtl $(VERIF_DIR)/reset_selftest/rtl
	@sed -i '0,/pix_out_tvalid <= 1.b0;/{//d}' $(VERIF_DIR)/reset_selftest/rtl/sliven_reorder.sv
	@if cmp -s rtl/sliven_reorder.sv $(VERIF_DIR)/reset_selftest/rtl/sliven_reorder.sv; then \
	  echo "selftest: no reset of pix_out_tvalid to remove"; exit 1; fi
	@if scripts/reset_check.sh $(VERIF_DIR)/reset_selftest/rtl $(VERIF_DIR)/reset_selftest \
	  "$(call SIM_FOUR_STATE,$(VERIF_DIR)/reset_selftest/files.f,sliven_reset_check)" \
	  > $(VERIF_DIR)/reset_selftest/check.log; then \
	  echo "selftest: the check passed an output without reset"; exit 1; fi
	@grep -m 1 "pixel outputs unknown" $(VERIF_DIR)/reset_selftest/check.log
	@echo "selftest: the check failed the copy without the reset of pix_out_tvalid"

# standard-cell power of the full, idle and half-rate loads
power:
	scripts/power_loads.sh $(POWER_NETLIST) $(VERIF_DIR)/power \
	  "$(call SIM_FOUR_STATE,%s,sliven_tb)" "$(call SIM_ACTIVITY,%s,%s,%s)"
