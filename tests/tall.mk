# Tall-frame testbench

TALL_DIR := build/tall
TALL_CASES := $(TALL_DIR)/cases
TALL_PERIOD_NS ?= 7.692
TALL_RUNS ?= tall12 tall12_half tall40 tall40_half

.PHONY: tall-cases tall-bench

tall-cases:
	python3 tests/tall/make_cases.py --out $(TALL_CASES)

# Run every tall-frame run at the clk period given, in a build folder of its own
tall-bench: tall-cases
	PERIOD_NS=$(TALL_PERIOD_NS) TALL_CASES=$(TALL_CASES) tests/tall/run_tall.sh $(TALL_RUNS)

# Give the bench a wrong expected pixel, an output delay off by one clock and an RTL copy whose line-buffer assertion
# fires. It must fail each of them with the error that names it.
.PHONY: tall-bench-selftest

tall-bench-selftest: tall-cases
	PERIOD_NS=$(TALL_PERIOD_NS) TALL_CASES=$(TALL_CASES) tests/tall/selftest.sh
