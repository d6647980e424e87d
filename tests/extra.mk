# Extra testbench and wrong versions of the status clear

EXTRA_DIR := build/extra

.PHONY: status-faults

# Apply each wrong version of the status clear to a copy of the RTL. The locked testbench must pass the
# unchanged RTL and fail every copy in at least one of the runs named.
FAULT_PATCHES := $(sort $(wildcard tests/faults/*.patch))
FAULT_RUNS ?= registers ring_stop

status-faults:
	tests/faults/check_faults.sh "$(FAULT_PATCHES)" $(EXTRA_DIR)/faults "$(FAULT_RUNS)" \
	  "$(call SIM_FOUR_STATE,%s,sliven_tb)"
