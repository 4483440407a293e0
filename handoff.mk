# Hand-off views for SoC integration, from the routed database
#
#   make handoff        every view of release 4.0 into build/handoff/, each read back once by the tool that takes
#                       it, and the timing models held to the block's own port timing
#   make handoff-3.0    the same for release 3.0, into build/handoff_3_0/
#   make handoff-2.0    the same for release 2.0, into build/handoff_2_0/
#   make handoff-1.1    the same for release 1.1, into build/handoff_1_1/
#   make handoff-1.0    the same for release 1.0, into build/handoff_1_0/
#
# The release's views are also compared with those of HANDOFF_PREVIOUS, which is left empty for 1.0.
# handoff-2.0, handoff-1.1 and handoff-1.0 first build the layout that they take their views from.

PYTHON ?= python3
PYTHON_EXE ?= python3
STA ?= sta
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

HANDOFF_RESULTS ?= build/layout/results/asap7/ipred/rel40
HANDOFF_DIR ?= build/handoff
HANDOFF_SDC_DIR ?= constraints
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_DB := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DEF := $(HANDOFF_RESULTS)/6_final.def
HANDOFF_CORNERS := ss ff tt
# Releases 1.1 and 1.0 have no scan mode in their constraints.
HANDOFF_MODES ?= func shift scan
HANDOFF_JOBS ?= 2

HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_LEFS := $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(HANDOFF_PLATFORM)/lef/$(macro).lef)

HANDOFF_LAYOUT_VIEWS := $(addprefix $(HANDOFF_DIR)/,ipred.lef ipred.v ipred_lvs.v)
HANDOFF_VIEWS := $(HANDOFF_DIR)/ipred.gds $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_DIR)/ipred_pins.tsv \
  $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ipred_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ipred_%.spef) \
  $(HANDOFF_MODES:%=$(HANDOFF_DIR)/ipred_%.sdc)
HANDOFF_CHECKS := $(addprefix $(HANDOFF_LOGS)/,read_layout.ok netlists.ok pin_order.ok model_against_block.ok \
  $(HANDOFF_MODES:%=read_sdc_%.ok))

HANDOFF_RELEASE ?= 4.0
HANDOFF_PREVIOUS ?= build/handoff_2_0
HANDOFF_PREVIOUS_RELEASE ?= 2.0

# Guard on every arc of the timing models. The model of release 4.0 gives the setup from desc_valid and
# desc_data[6] to [9] through the sequencer 10.2 ps short of the block's at SS, so its guard is 11 ps; the
# earlier releases keep 5 ps, and their views stay as they were.
HANDOFF_GUARD_PS ?= 11.0
HANDOFF_EARLIER_GUARD := HANDOFF_GUARD_PS=5.0

# eco for a metal-only release, base for a release whose cells were synthesized anew, derivative for one that
# also has a lower outline behind the same south edge
HANDOFF_COMPARE_MODE ?= derivative
ifneq ($(HANDOFF_PREVIOUS),)
HANDOFF_CHECKS += $(HANDOFF_LOGS)/release_diff.ok
endif

# The comparison needs the previous release's views first, also under make -j.
ifeq ($(HANDOFF_PREVIOUS),build/handoff_2_0)
handoff: handoff-2.0
endif
ifeq ($(HANDOFF_PREVIOUS),build/handoff_1_1)
handoff: handoff-1.1
endif
ifeq ($(HANDOFF_PREVIOUS),build/handoff_1_0)
handoff: handoff-1.0
endif

# Stages whose results the views come from, for the stamp
HANDOFF_AFTER ?= rel40/layout-final handoff-2.0

include tools/handoff_tools.mk

# The raw models and the port tables are kept for inspection.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ipred_$(corner)_raw.lib \
  $(HANDOFF_WORK)/block_$(corner).tsv $(HANDOFF_WORK)/model_$(corner).tsv)

.PHONY: handoff handoff-3.0 handoff-2.0 handoff-1.1 handoff-1.0 handoff-clean

# The views are made afresh in an empty folder, so no view of an older layout is taken up. The views are made
# through a variable, so that make -n prints this recipe and does not run it.
HANDOFF_MAKE = $(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS)

handoff:
	@if ! $(call stage_current,handoff); then \
	  start=$$(date +%s); status=0; \
	  rm -rf $(HANDOFF_DIR); \
	  $(HANDOFF_MAKE) $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) || status=1; \
	  echo "handoff: $$(( $$(date +%s) - start )) s, views in $(HANDOFF_DIR)"; \
	  for check in $(HANDOFF_CHECKS); do \
	    test -f $$check && cat $$check || { echo "handoff: $$(basename $$check .ok) did not pass"; status=1; }; \
	  done; \
	  [ $$status -eq 0 ] && $(call stage_done,handoff); \
	fi

# Release 2.0 reads the constraints kept with it, and 1.1 and 1.0 those kept with 1.1. Each release names its
# comparison mode, since a hand-off made on the way to a later one inherits that one's settings.
HANDOFF_KEPT_SDC := HANDOFF_SDC_DIR=releases/2.0/constraints
HANDOFF_EARLY_SDC := HANDOFF_SDC_DIR=releases/1.1/constraints HANDOFF_MODES="func shift"

# 2.0's views are built here first, as for 4.0, so that make -j builds them once.
handoff-3.0: rel30-layout handoff-2.0
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=build/layout/results/asap7/ipred/rel30 HANDOFF_DIR=build/handoff_3_0 \
	  HANDOFF_RELEASE=3.0 $(HANDOFF_EARLIER_GUARD) HANDOFF_PREVIOUS=build/handoff_2_0 HANDOFF_PREVIOUS_RELEASE=2.0 \
	  HANDOFF_AFTER="rel30/layout-final handoff-2.0" HANDOFF_COMPARE_MODE=base HANDOFF_SDC_DIR=releases/3.0/constraints

handoff-2.0: rel20-layout
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=build/layout/results/asap7/ipred/rel20 HANDOFF_DIR=build/handoff_2_0 \
	  HANDOFF_RELEASE=2.0 $(HANDOFF_EARLIER_GUARD) HANDOFF_PREVIOUS=build/handoff_1_1 HANDOFF_PREVIOUS_RELEASE=1.1 \
	  HANDOFF_AFTER="rel20/layout-final handoff-1.1" HANDOFF_COMPARE_MODE=base $(HANDOFF_KEPT_SDC)

handoff-1.1: layout-eco
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=build/layout/results/asap7/ipred/rel11 HANDOFF_DIR=build/handoff_1_1 \
	  HANDOFF_RELEASE=1.1 $(HANDOFF_EARLIER_GUARD) HANDOFF_PREVIOUS=build/handoff_1_0 HANDOFF_PREVIOUS_RELEASE=1.0 HANDOFF_AFTER="layout-eco handoff-1.0" \
	  HANDOFF_COMPARE_MODE=eco $(HANDOFF_EARLY_SDC)

handoff-1.0: layout-final
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=build/layout/results/asap7/ipred/base HANDOFF_DIR=build/handoff_1_0 \
	  HANDOFF_RELEASE=1.0 $(HANDOFF_EARLIER_GUARD) HANDOFF_PREVIOUS= HANDOFF_AFTER=layout-final HANDOFF_COMPARE_MODE=base $(HANDOFF_EARLY_SDC)

handoff-clean:
	rm -rf $(HANDOFF_DIR)

# Copies of the flow's results
# One extraction serves every corner, since ASAP7 has one set of RC rules.
$(HANDOFF_DIR)/ipred.gds: $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/ipred_%.spef: $(HANDOFF_RESULTS)/6_final.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/ipred_pins.tsv: $(HANDOFF_DEF) scripts/handoff_pins.py
	@mkdir -p $(dir $@)
	@$(PYTHON) scripts/handoff_pins.py --def $< --out $@

# Constraints of each mode as the timer holds them, from OpenSTA with every corner and its SPEF loaded
$(HANDOFF_DIR)/ipred_%.sdc: $(HANDOFF_DIR)/ipred.v $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ipred_%.spef) \
    $(wildcard $(HANDOFF_SDC_DIR)/*.sdc) scripts/handoff_sdc.tcl scripts/handoff_libs.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@HANDOFF_NETLIST=$(HANDOFF_DIR)/ipred.v HANDOFF_SPEF=$(HANDOFF_DIR)/ipred_%s.spef HANDOFF_MODE=$* \
	  HANDOFF_CORNERS="SS FF TT" HANDOFF_SDC=$@ HANDOFF_SOURCE=$(HANDOFF_SDC_DIR)/ipred_$*.sdc IPRED_ROOT=$(CURDIR) \
	  $(STA) -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/sdc_$*.log; rm -f $@; exit 1; }
	@if grep -E '^Error' $(HANDOFF_LOGS)/sdc_$*.log || ! test -s $@; then rm -f $@; exit 1; fi
	@grep -E "^constraints written|unannotated" $(HANDOFF_LOGS)/sdc_$*.log

# Liberty with the block's derates on its clock-to-output arcs
$(HANDOFF_DIR)/ipred_%.lib: $(HANDOFF_WORK)/ipred_%_raw.lib $(HANDOFF_DIR)/ipred_func.sdc scripts/handoff_liberty.py
	@mkdir -p $(HANDOFF_LOGS)
	@$(PYTHON) scripts/handoff_liberty.py --lib $< --sdc $(HANDOFF_DIR)/ipred_func.sdc --guard-ps $(HANDOFF_GUARD_PS) --out $@ \
	  > $(HANDOFF_LOGS)/liberty_$*.log 2>&1; status=$$?; cat $(HANDOFF_LOGS)/liberty_$*.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# Read-backs
# Each view is read once by the tool that takes it, and fails the target on an error or on a read that
# prints no result.
$(HANDOFF_LOGS)/read_layout.ok: $(HANDOFF_DIR)/ipred.lef $(HANDOFF_DIR)/ipred.gds $(HANDOFF_DIR)/ipred_pins.tsv \
    scripts/handoff_read_layout.py
	@rm -f $@
	@$(PYTHON_EXE) scripts/handoff_read_layout.py --lef $(HANDOFF_DIR)/ipred.lef --gds $(HANDOFF_DIR)/ipred.gds \
	  --pins $(HANDOFF_DIR)/ipred_pins.tsv --def $(HANDOFF_DEF) > $(basename $@).log 2>&1; \
	  status=$$?; tail -n 3 $(basename $@).log; \
	  if [ $$status -eq 0 ] && grep -q '^layout views: PASS' $(basename $@).log; then tail -n 1 $(basename $@).log > $@; \
	  else exit 1; fi

$(HANDOFF_LOGS)/netlists.ok: $(HANDOFF_DIR)/ipred.v $(HANDOFF_DIR)/ipred_lvs.v scripts/handoff_netlists.py
	@rm -f $@
	@$(PYTHON) scripts/handoff_netlists.py --lvs $(HANDOFF_DIR)/ipred_lvs.v --sim $(HANDOFF_DIR)/ipred.v \
	  --lef $(HANDOFF_LEFS) > $(basename $@).log 2>&1; status=$$?; tail -n 1 $(basename $@).log; \
	  if [ $$status -eq 0 ] && grep -q '^netlists: PASS' $(basename $@).log; then tail -n 1 $(basename $@).log > $@; \
	  else exit 1; fi

$(HANDOFF_LOGS)/pin_order.ok: $(HANDOFF_DIR)/ipred_pins.tsv doc/interface.rst scripts/check_pin_order.py
	@rm -f $@
	@$(PYTHON) scripts/check_pin_order.py --table $< --doc doc/interface.rst > $(basename $@).log 2>&1; \
	  status=$$?; tail -n 1 $(basename $@).log; \
	  if [ $$status -eq 0 ] && grep -q '^pin_order: PASS' $(basename $@).log; then tail -n 1 $(basename $@).log > $@; \
	  else exit 1; fi

# The SDC of a mode on the simulation netlist and the slow Liberty, with the constraints' own check. A
# hand-off SDC must also stand alone, without the sign-off installation's helper.
$(HANDOFF_LOGS)/read_sdc_%.ok: $(HANDOFF_DIR)/ipred_%.sdc $(HANDOFF_DIR)/ipred.v $(HANDOFF_SDC_DIR)/check.tcl
	@rm -f $@
	@if grep -n -E '^[[:space:]]*source|/opt/signoff' $<; then echo "read_sdc_$*: FAIL ($< sources other files)"; exit 1; fi
	@NETLIST=$(HANDOFF_DIR)/ipred.v SDC=$< $(STA) -no_splash -exit $(HANDOFF_SDC_DIR)/check.tcl > $(basename $@).log 2>&1; \
	  status=$$?; tail -n 1 $(basename $@).log; \
	  if [ $$status -eq 0 ] && ! grep -q '^Error' $(basename $@).log && grep -q '^PASS: ' $(basename $@).log; then \
	    echo "read_sdc_$*: PASS ($< read in OpenSTA on the netlist without warning, check_setup explained)" > $@; \
	  else exit 1; fi

# Each Liberty in OpenSTA, instantiated in a wrapper under the hand-off SDC
$(HANDOFF_WORK)/model_%.tsv: $(HANDOFF_DIR)/ipred_%.lib $(HANDOFF_DIR)/ipred_pins.tsv $(HANDOFF_DIR)/ipred_func.sdc \
    scripts/handoff_model_read.tcl scripts/handoff_ports.tcl
	@mkdir -p $(HANDOFF_WORK)/$*
	@HANDOFF_LIB=$< HANDOFF_PINS=$(HANDOFF_DIR)/ipred_pins.tsv HANDOFF_SDC=$(HANDOFF_DIR)/ipred_func.sdc \
	  HANDOFF_PORTS=$@ HANDOFF_WORK=$(HANDOFF_WORK)/$* \
	  $(STA) -no_splash -exit scripts/handoff_model_read.tcl > $(HANDOFF_LOGS)/read_lib_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/read_lib_$*.log; rm -f $@; exit 1; }
	@if grep -E '^(Error|Warning)' $(HANDOFF_LOGS)/read_lib_$*.log || ! grep -q '^port timing' $(HANDOFF_LOGS)/read_lib_$*.log; then \
	  echo "read_lib_$*: FAIL, see $(HANDOFF_LOGS)/read_lib_$*.log"; rm -f $@; exit 1; fi
	@grep '^port timing' $(HANDOFF_LOGS)/read_lib_$*.log | sed 's/^/model $*: /'

# Model against block at every corner, and the table of some ports of each interface
$(HANDOFF_LOGS)/model_against_block.ok: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/block_$(corner).tsv \
    $(HANDOFF_WORK)/model_$(corner).tsv $(HANDOFF_DIR)/ipred_$(corner).lib) scripts/handoff_compare.py
	@rm -f $@
	@$(PYTHON) scripts/handoff_compare.py $(foreach corner,$(HANDOFF_CORNERS),--corner $(shell echo $(corner) | tr a-z A-Z) \
	  $(HANDOFF_WORK)/block_$(corner).tsv $(HANDOFF_WORK)/model_$(corner).tsv $(HANDOFF_DIR)/ipred_$(corner).lib) \
	  --table $(HANDOFF_DIR)/model_against_block.rst > $(basename $@).log 2>&1; status=$$?; cat $(basename $@).log; \
	  if [ $$status -eq 0 ] && grep -q '^model against block: PASS' $(basename $@).log; then tail -n 1 $(basename $@).log > $@; \
	  else exit 1; fi

# Against the previous release
# Its views are never rebuilt from here. A missing one fails the check, and make handoff-1.0 writes them.
HANDOFF_DIFF_VIEWS := ipred.lef ipred_pins.tsv ipred.v ipred.gds $(HANDOFF_CORNERS:%=ipred_%.lib)

ifneq ($(HANDOFF_PREVIOUS),)
$(HANDOFF_PREVIOUS)/%:
	@echo "release diff: FAIL (no $@, the previous release's hand-off is incomplete)"; exit 1
endif

$(HANDOFF_LOGS)/release_diff.ok: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_DIFF_VIEWS)) \
    $(addprefix $(HANDOFF_PREVIOUS)/,$(HANDOFF_DIFF_VIEWS)) scripts/handoff_release_diff.py
	@rm -f $@
	@mkdir -p $(HANDOFF_LOGS)
	@$(PYTHON_EXE) scripts/handoff_release_diff.py --previous $(HANDOFF_PREVIOUS) --current $(HANDOFF_DIR) \
	  --names $(HANDOFF_PREVIOUS_RELEASE) $(HANDOFF_RELEASE) --corners $(HANDOFF_CORNERS) --mode $(HANDOFF_COMPARE_MODE) \
	  --table $(HANDOFF_DIR)/release_diff.rst > $(basename $@).log 2>&1; status=$$?; tail -n 1 $(basename $@).log; \
	  if [ $$status -eq 0 ] && grep -q '^release diff: PASS' $(basename $@).log; then tail -n 1 $(basename $@).log > $@; \
	  else exit 1; fi

# Each hand-off check must fail on its bad input
HANDOFF_SELFTEST := $(HANDOFF_DIR)/selftest
HANDOFF_CASES := tests/cases

.PHONY: handoff-selftest

handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)
	@$(PYTHON_EXE) -c "import klayout.db as db; layout = db.Layout(); layout.create_cell('wrong_top'); \
	  layout.write('$(HANDOFF_SELFTEST)/wrong_top.gds')"
	@rm -rf $(HANDOFF_SELFTEST)/release_*
	@for name in previous current moved_pin missing_instance respin respin_moved_pin respin_missing_pin; do \
	  base=$$([ $$name = previous ] && echo previous || echo current); \
	  mkdir -p $(HANDOFF_SELFTEST)/release_$$name; cp $(HANDOFF_CASES)/release_diff_$$base/* $(HANDOFF_SELFTEST)/release_$$name/; \
	done
	@cp $(HANDOFF_CASES)/release_diff_moved_pin.lef $(HANDOFF_SELFTEST)/release_moved_pin/ipred.lef
	@cp $(HANDOFF_CASES)/release_diff_moved_pin.tsv $(HANDOFF_SELFTEST)/release_moved_pin/ipred_pins.tsv
	@cp $(HANDOFF_CASES)/release_diff_missing_instance.v $(HANDOFF_SELFTEST)/release_missing_instance/ipred.v
	@for name in respin respin_moved_pin respin_missing_pin; do \
	  cp $(HANDOFF_CASES)/release_diff_respin/* $(HANDOFF_SELFTEST)/release_$$name/; \
	done
	@cp $(HANDOFF_CASES)/release_diff_moved_pin.lef $(HANDOFF_SELFTEST)/release_respin_moved_pin/ipred.lef
	@cp $(HANDOFF_CASES)/release_diff_moved_pin.tsv $(HANDOFF_SELFTEST)/release_respin_moved_pin/ipred_pins.tsv
	@cp $(HANDOFF_CASES)/release_diff_respin_missing_pin.lib $(HANDOFF_SELFTEST)/release_respin_missing_pin/ipred_ss.lib
	@$(PYTHON_EXE) $(HANDOFF_CASES)/release_diff_gds.py $(HANDOFF_SELFTEST)/release_previous 2
	@for name in current moved_pin missing_instance respin respin_moved_pin respin_missing_pin; do \
	  $(PYTHON_EXE) $(HANDOFF_CASES)/release_diff_gds.py $(HANDOFF_SELFTEST)/release_$$name 3 || exit 1; \
	done
	@# The derivative cases are the previous case cut to 8 um, with the respun netlist and the ECO's Liberty.
	@for name in derivative derivative_moved_pin derivative_strap derivative_arcs; do \
	  mkdir -p $(HANDOFF_SELFTEST)/release_$$name; \
	  cp $(HANDOFF_CASES)/release_diff_current/ipred_ss.lib $(HANDOFF_CASES)/release_diff_respin/ipred.v \
	    $(HANDOFF_CASES)/release_diff_derivative/* $(HANDOFF_SELFTEST)/release_$$name/; \
	  $(PYTHON_EXE) $(HANDOFF_CASES)/release_diff_gds.py $(HANDOFF_SELFTEST)/release_$$name 3 8 || exit 1; \
	done
	@for name in moved_pin strap; do \
	  cp $(HANDOFF_CASES)/release_diff_derivative_$$name.lef $(HANDOFF_SELFTEST)/release_derivative_$$name/ipred.lef; \
	  cp $(HANDOFF_CASES)/release_diff_derivative_$$name.tsv $(HANDOFF_SELFTEST)/release_derivative_$$name/ipred_pins.tsv; \
	done
	@cp $(HANDOFF_CASES)/release_diff_respin/ipred_ss.lib $(HANDOFF_SELFTEST)/release_derivative_arcs/
	@status=0; \
	expect_failure() { \
	  name=$$1; shift; \
	  "$$@" > $(HANDOFF_SELFTEST)/$$name.log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q ': FAIL' $(HANDOFF_SELFTEST)/$$name.log; then \
	    echo "selftest $$name: failed as expected ($$(grep ': FAIL' $(HANDOFF_SELFTEST)/$$name.log | tail -n 1))"; \
	  else \
	    echo "selftest $$name: FAIL, the bad input passed"; status=1; \
	  fi; \
	}; \
	expect_failure layout_views $(PYTHON_EXE) scripts/handoff_read_layout.py --lef $(HANDOFF_CASES)/handoff_bad.lef \
	  --gds $(HANDOFF_SELFTEST)/wrong_top.gds --pins $(HANDOFF_CASES)/handoff_bad_pins.tsv \
	  --def $(HANDOFF_CASES)/handoff_bad.def; \
	expect_failure netlists $(PYTHON) scripts/handoff_netlists.py --lvs $(HANDOFF_CASES)/handoff_lvs_bad.v \
	  --sim $(HANDOFF_CASES)/handoff_sim_bad.v --lef $(HANDOFF_LEFS); \
	expect_failure model_against_block $(PYTHON) scripts/handoff_compare.py --corner SS \
	  $(HANDOFF_CASES)/handoff_block_bad.tsv $(HANDOFF_CASES)/handoff_model_bad.tsv \
	  $(HANDOFF_CASES)/handoff_model_bad.lib --table $(HANDOFF_SELFTEST)/model_against_block.rst; \
	release_diff() { \
	  $(PYTHON_EXE) scripts/handoff_release_diff.py --previous $(HANDOFF_SELFTEST)/release_previous \
	    --current $(HANDOFF_SELFTEST)/release_$$1 --corners ss --table $(HANDOFF_SELFTEST)/release_$$1.rst; \
	}; \
	if release_diff current > $(HANDOFF_SELFTEST)/release_current.log 2>&1; then \
	  echo "selftest release_current: passed as expected ($$(tail -n 1 $(HANDOFF_SELFTEST)/release_current.log | cut -c 1-60)...)"; \
	else echo "selftest release_current: FAIL, the good pair did not pass"; status=1; fi; \
	expect_failure release_moved_pin release_diff moved_pin; \
	expect_failure release_missing_instance release_diff missing_instance; \
	expect_failure release_respin_eco release_diff respin; \
	release_base() { \
	  $(PYTHON_EXE) scripts/handoff_release_diff.py --mode base --previous $(HANDOFF_SELFTEST)/release_previous \
	    --current $(HANDOFF_SELFTEST)/release_$$1 --corners ss --table $(HANDOFF_SELFTEST)/release_$$1.rst; \
	}; \
	if release_base respin > $(HANDOFF_SELFTEST)/release_respin_base.log 2>&1 \
	    && grep -q '^SS Liberty arcs .* 1 removed, 1 added' $(HANDOFF_SELFTEST)/release_respin_base.log; then \
	  echo "selftest release_respin_base: passed as expected, arcs and cells reported"; \
	else echo "selftest release_respin_base: FAIL, the respun pair did not pass with its report"; status=1; fi; \
	expect_failure release_respin_moved_pin release_base respin_moved_pin; \
	grep -q 'pin table differs in 1 rows' $(HANDOFF_SELFTEST)/release_respin_moved_pin.log \
	  || { echo "selftest release_respin_moved_pin: FAIL, the moved pin was not named"; status=1; }; \
	expect_failure release_respin_missing_pin release_base respin_missing_pin; \
	grep -q 'SS: 1 Liberty pins differ' $(HANDOFF_SELFTEST)/release_respin_missing_pin.log \
	  || { echo "selftest release_respin_missing_pin: FAIL, the removed pin was not named"; status=1; }; \
	release_derivative() { \
	  $(PYTHON_EXE) scripts/handoff_release_diff.py --mode derivative --previous $(HANDOFF_SELFTEST)/release_previous \
	    --current $(HANDOFF_SELFTEST)/release_$$1 --corners ss --table $(HANDOFF_SELFTEST)/release_$$1.rst; \
	}; \
	if release_derivative derivative > $(HANDOFF_SELFTEST)/release_derivative.log 2>&1 \
	    && grep -q '^  obstruction rectangles .* 2 gone above the supply straps' $(HANDOFF_SELFTEST)/release_derivative.log; then \
	  echo "selftest release_derivative: passed as expected, 2 strap obstructions gone"; \
	else echo "selftest release_derivative: FAIL, the derivative pair did not pass with its report"; status=1; fi; \
	expect_failure release_derivative_moved_pin release_derivative derivative_moved_pin; \
	grep -q 'LEF south pin hrdata\[0\]' $(HANDOFF_SELFTEST)/release_derivative_moved_pin.log \
	  || { echo "selftest release_derivative_moved_pin: FAIL, the moved pin was not named"; status=1; }; \
	expect_failure release_derivative_strap release_derivative derivative_strap; \
	grep -q 'LEF supply pin VDD: strap' $(HANDOFF_SELFTEST)/release_derivative_strap.log \
	  || { echo "selftest release_derivative_strap: FAIL, the moved strap was not named"; status=1; }; \
	expect_failure release_derivative_arcs release_derivative derivative_arcs; \
	grep -q 'SS: 1 Liberty arcs removed' $(HANDOFF_SELFTEST)/release_derivative_arcs.log \
	  || { echo "selftest release_derivative_arcs: FAIL, the changed arc was not named"; status=1; }; \
	exit $$status
