# Release 1.1: the REVISION register, built from the frozen 1.0 sources and the patches in eco/rel11
#
#   make rel11           patched copies, synthesis, tie-cell check and equivalence of 1.1
#   make rel11-sources   build/rel11 only: copies of rtl/ and the bench, patched, and their design file
#   make sim-rel11       every bench run on the 1.1 RTL (REL11_RUNS=test=ahb for some)
#   make rel11-selftest  the tie-cell check on a netlist that lacks a cell, expecting a failure

REL11_DIR := build/rel11
REL11_ECO := eco/rel11
REL11_PATCHES := $(REL11_ECO)/rtl.patch $(REL11_ECO)/tb.patch
REL11_NEW := $(notdir $(wildcard $(REL11_ECO)/rtl/*.sv))
REL11_FROZEN := design.json $(wildcard rtl/*.sv) tb/ipred_tb.sv
REL11_SYNTH_DIR ?= build/synth_rel11
REL11_SIM_DIR ?= build/sim_rel11

include tools/eco_tools.mk

.PHONY: rel11 rel11-sources rel11-ties rel11-selftest

rel11: rel11-ties
	$(MAKE) --no-print-directory equiv-rel11

rel11-sources: $(REL11_DIR)/design.json

# The copies are made afresh, so a patch that no longer applies without fuzz stops the build.
$(REL11_DIR)/design.json: $(REL11_FROZEN) $(REL11_PATCHES) $(addprefix $(REL11_ECO)/rtl/,$(REL11_NEW)) scripts/eco_design.py
	rm -rf $(REL11_DIR)
	mkdir -p $(REL11_DIR)/rtl $(REL11_DIR)/tb
	cp rtl/*.sv $(REL11_DIR)/rtl/
	cp tb/ipred_tb.sv $(REL11_DIR)/tb/
	for patch in $(REL11_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REL11_DIR) < $$patch || exit 1; \
	done
	cp $(addprefix $(REL11_ECO)/rtl/,$(REL11_NEW)) $(REL11_DIR)/rtl/
	$(PYTHON) scripts/eco_design.py $(REL11_DIR) --add $(addprefix $(REL11_DIR)/rtl/,$(REL11_NEW)) \
	  --sources $(REL11_DIR)/sources.f

# All 32 revision tie cells in the 1.1 netlist under their names, the cell that the value picks wired to the read
# multiplexer and its twin open
REL11_REVISION := 0x0100

rel11-ties: $(REL11_SYNTH_DIR)/ipred.v
	$(PYTHON) scripts/check_revision_ties.py $< --value $(REL11_REVISION)

rel11-selftest:
	@mkdir -p build
	@if $(PYTHON) scripts/check_revision_ties.py tests/cases/revision_ties_bad.v > build/rel11_selftest.log 2>&1; then \
	  echo "selftest revision ties: FAIL, the check passed a netlist without u_metal3_lo"; exit 1; \
	else echo "selftest revision ties: failed as expected ($$(grep -m1 "^FAIL" build/rel11_selftest.log))"; fi

# Metal-only rehearsal: the 1.1 sources with metal revision 1, as the RTL of a later metal change would read
REL11_METAL_DIR := build/rel11_metal
REL11_METAL_SYNTH_DIR := build/synth_rel11_metal

.PHONY: rel11-metal

rel11-metal:
	$(MAKE) --no-print-directory rel11-ties REL11_DIR=$(REL11_METAL_DIR) REL11_SYNTH_DIR=$(REL11_METAL_SYNTH_DIR) \
	  REL11_PATCHES="$(REL11_PATCHES) $(REL11_ECO)/metal_rehearsal.patch" REL11_REVISION=0x0101

# Where the spare clusters and the REVISION cells stand in the routed 1.1 layout
PYTHON_EXE ?= python3
REL11_LAYOUT := build/layout/results/asap7/ipred/rel11
REL11_MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

.PHONY: layout-eco-spares-picture

layout-eco-spares-picture: layout-eco
	$(PYTHON_EXE) scripts/spares_picture.py --def $(REL11_LAYOUT)/6_final.def --lef $(REL11_MACRO_LEFS) \
	  --png build/layout/ipred_spares_rel11.png
