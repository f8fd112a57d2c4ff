# Continuous integration

SIGNOFF ?= signoff
CI_OUT := build/ci
SLICE_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
TOP_FUNCTION_CHECKS ?= lock,design,bench,coverage

.PHONY: ci ci-function ci-function-slice ci-function-top ci-early ci-early-slice ci-early-top ci-unit
# Every step side by side. Each early check starts as soon as its own input is
# built (the slice's placement, the top's synthesis), not after all the rest.
ci:
	@echo "ci: function checks, slice placement and top synthesis side by side, each early check after its input"
	$(MAKE) --no-print-directory -j 6 ci-function-slice ci-function-top ci-early-slice ci-early-top ci-unit
	@echo "ci: every step passed"

# Function checks and coverage on both levels. The top's mutants run only in
# make signoff, since alone they take about 20 minutes, CI's whole aim.
ci-function: ci-function-slice ci-function-top

ci-function-slice:
	@mkdir -p $(CI_OUT)
	@echo "ci: function checks of guard_slice"
	$(SIGNOFF) run signoff/guard_slice.toml --only $(SLICE_FUNCTION_CHECKS) -j 6 --out $(CI_OUT)/guard_slice.function

ci-function-top:
	@mkdir -p $(CI_OUT)
	@echo "ci: function checks of guard_top"
	$(SIGNOFF) run signoff/guard_top.toml --only $(TOP_FUNCTION_CHECKS) -j 4 --out $(CI_OUT)/guard_top.function

# Constraints and taps before routing, on what ci-place and synth-top built
ci-early: ci-early-slice ci-early-top

ci-early-slice: ci-place
	@mkdir -p $(CI_OUT)
	@echo "ci: early checks of guard_slice on its placed database"
	$(SIGNOFF) run signoff/guard_slice.toml --early $(SLICE_PLACED_ODB) -j 4 --out $(CI_OUT)/guard_slice.early

ci-early-top: synth-top
	@mkdir -p $(CI_OUT)
	@echo "ci: early checks of guard_top on its synthesized netlist"
	$(SIGNOFF) run signoff/guard_top.toml --early $(TOP_SYNTH_NETLIST) -j 4 --out $(CI_OUT)/guard_top.early

# Unit tests and the reference model's known-answer tests
ci-unit:
	@echo "ci: unit tests"
	$(MAKE) --no-print-directory check-model unit-keys unit-mac signoff-stamp-test
