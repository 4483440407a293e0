# Limay-IPRED: model cases, bench, synthesis, layout and sign-off of the ipred macro

SIGNOFF ?= signoff
PYTHON ?= python3
OPENROAD ?= openroad
CONFIG := signoff/ipred.toml
CONFIG_1_0 := signoff/ipred_1_0.toml
CI_DIR := build/ci

# Release 1.0's synthesis reads its rebuilt sources; 1.1's reads design.json
SYNTH_FILE_LIST ?= build/rel10/sources.f

include tools/tools.mk
include tools/flow.mk
include tools/eco_layout.mk
include signoff.mk
include handoff.mk
include eco.mk
include tools/power_tools.mk

.PHONY: all cases cases-check bench ci ci-layout placed-checks early signoff

.DEFAULT_GOAL := all

# Each stage of all is guarded by its stamp in build/stamps (stages.mk). These stages read results of others.
synth: rel10-sources
layout-synth: synth

# Release 1.0 as frozen, then release 1.1 by ECO on its routed database
all: synth layout-final layout-defs layout-netlist layout-final-picture handoff-1.0 \
  rel11 layout-eco layout-eco-netlist layout-eco-picture layout-eco-spares-picture handoff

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

early: layout-defs rel10-sources
	$(SIGNOFF) run $(CONFIG_1_0) --early $(PLACED_DEF) --out $(CI_DIR)/early

ci-layout:
	$(MAKE) -j1 --no-print-directory synth
	$(MAKE) -j1 --no-print-directory layout-final
	$(MAKE) -j1 --no-print-directory placed-checks
	$(MAKE) -j1 --no-print-directory layout-equiv
	$(MAKE) -j1 --no-print-directory layout-final-equiv
	$(MAKE) -j1 --no-print-directory early
	$(MAKE) -j1 --no-print-directory rel11
	$(MAKE) -j1 --no-print-directory layout-eco-equiv

# Everything CI runs on a landing
# The bench and the layout are independent, so they run side by side.
ci: cases-check signoff-selftest
	$(MAKE) --no-print-directory own-xcheck-rtl
	$(MAKE) --no-print-directory -j 2 bench ci-layout
