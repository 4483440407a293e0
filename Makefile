# Limay-IPRED: model cases, bench, synthesis, layout and sign-off of the ipred macro

SIGNOFF ?= signoff
PYTHON ?= python3
OPENROAD ?= openroad
CONFIG := signoff/ipred.toml
CI_DIR := build/ci

include tools/tools.mk
include tools/flow.mk
include tools/eco.mk
include signoff.mk
include handoff.mk
include eco.mk

.PHONY: all cases cases-check bench ci ci-layout placed-checks early signoff

all: synth layout-final layout-defs layout-netlist layout-final-picture handoff

# Reference model and generated cases
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

# Bench, coverage and mutants on the RTL, as sign-off runs them (coverage since the RTL freeze)
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/bench

# Layout through GDS, with the checks that CI holds it to
PLACED_DEF := $(LAYOUT_RESULTS)/3_5_place_dp.def

placed-checks: layout-defs
	PLACED_DEF=$(PLACED_DEF) $(OPENROAD) -no_splash -exit scripts/check_placed.tcl
	$(MAKE) --no-print-directory layout-check

early: layout-defs
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(CI_DIR)/early

ci-layout:
	$(MAKE) -j1 --no-print-directory synth
	$(MAKE) -j1 --no-print-directory layout-final
	$(MAKE) -j1 --no-print-directory placed-checks
	$(MAKE) -j1 --no-print-directory layout-equiv
	$(MAKE) -j1 --no-print-directory layout-final-equiv
	$(MAKE) -j1 --no-print-directory early

# Everything CI runs on a landing
# The bench and the layout are independent, so they run side by side.
ci: cases-check signoff-selftest
	$(MAKE) --no-print-directory own-xcheck-rtl
	$(MAKE) --no-print-directory -j 2 bench ci-layout
