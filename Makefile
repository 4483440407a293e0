# Limay-IPRED: model cases, bench, synthesis, layout and sign-off of the ipred macro

SIGNOFF ?= signoff
PYTHON ?= python3
OPENROAD ?= openroad
CONFIG := signoff/ipred.toml
CI_DIR := build/ci

include tools/tools.mk
include tools/flow.mk
include signoff.mk

.PHONY: all cases cases-check bench ci ci-layout placed-checks early signoff

all: synth layout-place layout-defs

# Reference model and generated cases
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

# Bench on the RTL, as sign-off runs it
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j 4 --out $(CI_DIR)/bench

# Layout through placement, with the checks that CI holds it to
PLACED_DEF := $(LAYOUT_RESULTS)/3_5_place_dp.def

placed-checks: layout-defs
	PLACED_DEF=$(PLACED_DEF) $(OPENROAD) -no_splash -exit scripts/check_placed.tcl
	$(MAKE) --no-print-directory layout-check

early: layout-defs
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(CI_DIR)/early

ci-layout:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory layout-place
	$(MAKE) --no-print-directory placed-checks
	$(MAKE) --no-print-directory layout-eqcheck
	$(MAKE) --no-print-directory early

# Everything CI runs on a landing
ci: cases-check signoff-selftest bench ci-layout
