# Limay-IPRED: model cases, bench, synthesis, layout and sign-off of the ipred macro

SIGNOFF ?= signoff
PYTHON ?= python3
OPENROAD ?= openroad
CI_DIR := build/ci

# Release 1.0's synthesis reads its rebuilt sources, and its layout the flow settings it was built with.
# Release 1.1 is an ECO on that layout. Both read the constraints kept with release 2.0, which builds from
# releases/2.0 (REL20_MAKE). Release 3.0 builds from releases/3.0 (REL30_MAKE), and release 4.0 from the
# mainline's sources, settings and constraints (REL40_MAKE).
SYNTH_FILE_LIST ?= build/rel10/sources.f
SYNTH_PREREQ ?= rel10-sources
LAYOUT_FLOW_DIR ?= releases/1.0/flow
SDC_DIR ?= releases/1.1/constraints

include tools/tools.mk
include tools/flow.mk
include tools/eco_layout.mk
include signoff.mk
include handoff.mk
include eco.mk
include tools/power_tools.mk
include tools/power20.mk
include tools/names.mk
include tools/route_cuts.mk
include layout_count.mk

.PHONY: all cases cases-check bench ci ci-layout placed-checks early

.DEFAULT_GOAL := all

# Each stage of all is guarded by its stamp in build/stamps (stages.mk). These stages read results of others.
synth: $(SYNTH_PREREQ)
layout-synth: synth

# Release 1.0 as frozen, release 1.1 by ECO on its routed database, releases 2.0 and 3.0 from their kept copies,
# then release 4.0 from the mainline
all: releases rel20 rel30 rel40

releases: synth layout-final layout-defs layout-netlist layout-final-picture handoff-1.0 \
  rel11 layout-eco layout-eco-netlist layout-eco-picture layout-eco-spares-picture handoff-1.1

# Releases 2.0 and 3.0 from their kept copies and 4.0 from the mainline, each in a results folder with stamps of
# its own. Registers take their RTL names, and the layout netlists are proved against the synthesized one.
# $(1) release tag (rel20), $(2) flow settings, $(3) constraints, $(4) design file. Synthesis reads the
# constraints' ipred_synth.sdc, which holds the core reset as the layouts were built with it (reset_build.sdc).
release_make = $(MAKE) --no-print-directory LAYOUT_FLOW_DIR=$(2) LAYOUT_VARIANT=$(1) LAYOUT_TAG=_$(1) \
  STAMP_DIR=build/stamps/$(1) SYNTH_DIR=build/synth_$(1) SYNTH_FILE_LIST= SYNTH_PREREQ= SYNTH_REGISTER_NAMES=rtl \
  SYNTH_DESIGN=$(4) SDC_DIR=$(3) SYNTH_SDC=$(3)/ipred_synth.sdc EQUIV_AGAINST=--against-synthesis LAYOUT_NETLIST=$(CURDIR)/build/synth_$(1)/ipred.v

REL20_RESULTS := build/layout/results/asap7/ipred/rel20
REL20_MAKE = $(call release_make,rel20,releases/2.0/flow,releases/2.0/constraints,releases/2.0/design.json)
REL30_RESULTS := build/layout/results/asap7/ipred/rel30
REL30_MAKE = $(call release_make,rel30,releases/3.0/flow,releases/3.0/constraints,releases/3.0/design.json)
REL40_RESULTS := build/layout/results/asap7/ipred/rel40
REL40_MAKE = $(call release_make,rel40,flow,constraints,design.json)

.PHONY: releases rel20 rel20-synth rel20-ties rel20-place rel20-layout rel20-equiv rel20-names
.PHONY: rel30 rel30-synth rel30-ties rel30-place rel30-layout rel30-equiv rel30-names
.PHONY: rel40 rel40-synth rel40-ties rel40-place rel40-layout rel40-equiv rel40-names

# Each REVISION bit on its own tie pair, the cell that the release's value picks wired to the read multiplexer
REL20_REVISION := 0x0200
REL30_REVISION := 0x0300
REL40_REVISION := 0x0400

rel20-synth:
	$(REL20_MAKE) synth

rel20-ties: rel20-synth
	$(PYTHON) scripts/check_revision_ties.py build/synth_rel20/ipred.v --value $(REL20_REVISION)

rel20-place: rel20-ties
	$(REL20_MAKE) layout-defs

rel20-layout: rel20-place
	$(REL20_MAKE) layout-final layout-netlist layout-final-picture

# The synthesized netlist against the RTL, then the placed and routed netlists against the synthesized one
rel20-equiv: rel20-layout
	$(REL20_MAKE) EQCHECK_DIR=build/eqcheck_rel20 eqcheck layout-equiv layout-final-equiv

# No instance named like a net and no '$' in any netlist that the release writes
REL20_NETLISTS = build/synth_rel20/ipred.v build/layout/ipred_placed_rel20.v build/layout/ipred_final_rel20.v

rel20-names: rel20-equiv
	@for netlist in $(REL20_NETLISTS); do $(MAKE) --no-print-directory netlist-names NETLIST=$$netlist || exit 1; done

# Each release's hand-off is a prerequisite here rather than a make of its own, so that under make -j two
# release targets build an earlier release's layout and views once, not twice into the same folders.
rel20: rel20-layout rel20-equiv rel20-names handoff-2.0
	@for netlist in build/handoff_2_0/ipred.v build/handoff_2_0/ipred_lvs.v; do \
	  $(MAKE) --no-print-directory netlist-names NETLIST=$$netlist || exit 1; done

rel30-synth:
	$(REL30_MAKE) synth

rel30-ties: rel30-synth
	$(PYTHON) scripts/check_revision_ties.py build/synth_rel30/ipred.v --value $(REL30_REVISION)

rel30-place: rel30-ties
	$(REL30_MAKE) layout-defs

rel30-layout: rel30-place
	$(REL30_MAKE) layout-final layout-netlist layout-final-picture

rel30-equiv: rel30-layout
	$(REL30_MAKE) EQCHECK_DIR=build/eqcheck_rel30 eqcheck layout-equiv layout-final-equiv

REL30_NETLISTS = build/synth_rel30/ipred.v build/layout/ipred_placed_rel30.v build/layout/ipred_final_rel30.v

rel30-names: rel30-equiv
	@for netlist in $(REL30_NETLISTS); do $(MAKE) --no-print-directory netlist-names NETLIST=$$netlist || exit 1; done

rel30: rel30-layout rel30-equiv rel30-names handoff-3.0
	@for netlist in build/handoff_3_0/ipred.v build/handoff_3_0/ipred_lvs.v; do \
	  $(MAKE) --no-print-directory netlist-names NETLIST=$$netlist || exit 1; done

rel40-synth:
	$(REL40_MAKE) synth

rel40-ties: rel40-synth
	$(PYTHON) scripts/check_revision_ties.py build/synth_rel40/ipred.v --value $(REL40_REVISION)

rel40-place: rel40-ties
	$(REL40_MAKE) layout-defs

rel40-layout: rel40-place
	$(REL40_MAKE) layout-final layout-netlist layout-final-picture

rel40-equiv: rel40-layout
	$(REL40_MAKE) EQCHECK_DIR=build/eqcheck_rel40 eqcheck layout-equiv layout-final-equiv

REL40_NETLISTS = build/synth_rel40/ipred.v build/layout/ipred_placed_rel40.v build/layout/ipred_final_rel40.v

rel40-names: rel40-equiv
	@for netlist in $(REL40_NETLISTS); do $(MAKE) --no-print-directory netlist-names NETLIST=$$netlist || exit 1; done

rel40: rel40-layout rel40-equiv rel40-names handoff
	@for netlist in build/handoff/ipred.v build/handoff/ipred_lvs.v; do \
	  $(MAKE) --no-print-directory netlist-names NETLIST=$$netlist || exit 1; done

# Reference model and generated cases
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

# Bench, coverage and mutants on the mainline RTL, as sign-off runs them at level ipred_compact (coverage since
# the RTL freeze)
bench:
	$(SIGNOFF) run signoff/ipred_compact.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/bench

# Release 4.0 through placement, with the checks that CI holds it to, at the compact part's own outline figures
PLACED_DEF := $(REL40_RESULTS)/3_5_place_dp.def
REL40_CHECK_FIGURES := --utilization-range 58 60 --aspect-range 2.0 2.1

placed-checks: rel40-place
	PLACED_DEF=$(PLACED_DEF) $(OPENROAD) -no_splash -exit scripts/check_placed.tcl
	$(REL40_MAKE) layout-check LAYOUT_CHECK_FIGURES="$(REL40_CHECK_FIGURES)"

# Sign-off's early checks: release 4.0's on its placed layout, and those of 3.0 and 2.0, which rebuild bit for
# bit, on their synthesized netlists
.PHONY: early-4.0 early-3.0 early-2.0

early: early-2.0 early-3.0 early-4.0

early-4.0: rel40-place
	$(SIGNOFF) run signoff/ipred_compact.toml --early $(PLACED_DEF) --out $(CI_DIR)/early_4_0

early-3.0: rel30-ties
	$(SIGNOFF) run signoff/ipred_1200.toml --early build/synth_rel30/ipred.v --out $(CI_DIR)/early_3_0

early-2.0: rel20-ties
	$(SIGNOFF) run signoff/ipred.toml --early build/synth_rel20/ipred.v --out $(CI_DIR)/early_2_0

# Release 4.0 through placement with the placed-design checks, its synthesized netlist proved against the RTL and
# its placed one against the synthesized one, and the early checks at level ipred_compact
ci-layout-4.0:
	$(MAKE) -j1 --no-print-directory rel40-place
	$(MAKE) -j1 --no-print-directory placed-checks
	$(REL40_MAKE) -j1 EQCHECK_DIR=build/eqcheck_rel40 eqcheck layout-equiv
	$(MAKE) -j1 --no-print-directory early-4.0

# Releases 2.0 and 3.0 synthesized from their kept copies, with the early checks of their levels
ci-early:
	$(MAKE) -j1 --no-print-directory early-2.0
	$(MAKE) -j1 --no-print-directory early-3.0

.PHONY: ci-layout-4.0 ci-early

# Everything CI runs on a landing
# The bench, the mainline's layout and the kept releases' early checks are independent, so they run side by side.
# With -k, the other parts still run to their end when one fails.
ci: cases-check signoff-selftest
	$(MAKE) --no-print-directory own-xcheck-rtl
	$(MAKE) --no-print-directory cdc-test
	$(MAKE) --no-print-directory -k -j 3 bench ci-layout-4.0 ci-early
