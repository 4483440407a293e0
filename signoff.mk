# Sign-off: the machine's run, then the project's own checks on a layout stage
#
#   make signoff                            signoff-4.0, signoff-3.0, then signoff-2.0, each recorded in runs/signoff.csv
#   make signoff-4.0                        sign-off run (level ipred_compact) and own checks on the final layout of 4.0
#   make signoff-3.0                        the same for release 3.0 (level ipred_1200)
#   make signoff-2.0                        the same for release 2.0 (level ipred)
#   make signoff-1.1                        the same for release 1.1
#   make signoff-1.0                        the same for release 1.0
#   make metal-rehearsal                    a metal-only change on a copy of 1.1 and the checks it must pass
#   make own-checks OWN_STAGE=3_5_place_dp  own checks only, on any stage
#   make own-clock-spread                   registers' late-arrival spread at SS against OWN_SPREAD_MAX_PS
#   make own-pins-against                   pins of the stage against OWN_PIN_REFERENCE (2.0's final layout)
#   make signoff-selftest                   each own check on its bad input, expecting a failure
#   make stamp-selftest                     a stage stamp on a changed output and on a clean one
#   make bench-log-selftest                 the bench log check on failing logs and on a passing one
#   make own-xcheck-rtl                     four-state X check on the RTL

OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
SIGNOFF ?= signoff
PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

OWN_RESULTS ?= build/layout/results/asap7/ipred/rel40
OWN_FLOW_DIR ?= flow
OWN_SDC_DIR ?= constraints
OWN_STAGE ?= 6_final
OWN_START_STAGE ?= 2_4_floorplan_pdn
OWN_TREE_STAGES ?= 4_1_cts $(OWN_STAGE)
OWN_CORNERS ?= slow fast typical
OWN_DIR ?= build/own
OWN_DESIGN ?= design.json
# From release 2.0 on, every SRAM clock pin is behind a clock gate of its own.
OWN_GATED_FLAGS ?= --sram-gates
OWN_CASES := tests/cases

OWN_PLATFORM := $(FLOW_HOME)/platforms/asap7
OWN_MACROS := fakeram_256x128 fakeram7_256x32 fakeram7_64x256
OWN_LEFS := $(OWN_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(OWN_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(OWN_MACROS),$(OWN_PLATFORM)/lef/$(macro).lef)

OWN_DEF = $(OWN_RESULTS)/$(OWN_STAGE).def
OWN_NETLIST = $(OWN_DIR)/$(OWN_STAGE)/ipred.v
OWN_LOGS = $(OWN_DIR)/$(OWN_STAGE)

# Extracted parasitics where the flow wrote them for a stage, else none
own_spef = $(wildcard $(OWN_RESULTS)/$(1).spef)

# Figures and result of a check, keeping its exit status; openroad's own messages stay in the log
own_show = status=$$?; grep -v -E '^\[(INFO|WARNING)|^(OpenROAD|Features|This program|License|[ \t]*$$)' $(1); exit $$status

OWN_CHECKS := scan slices utilization vt-share clock-tree gated-flops clock-slew pin-order xcheck

include tools/signoff_tools.mk

.PHONY: signoff signoff-4.0 signoff-3.0 signoff-2.0 signoff-1.1 signoff-1.0 metal-rehearsal own-checks signoff-selftest \
  $(addprefix own-,$(OWN_CHECKS)) own-clock-spread own-pins-against

# Thread count pinned, since a run repeats exactly only at the same count. It is 4 and not 6, because a whole run
# at 6 beside other jobs was once stopped for memory (run record of release 2.0, section Sign-off).
# SIGNOFF_FLAGS=--record renews the level's rows of runs/signoff.csv.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

# One level at a time, since each whole run takes most of the memory
signoff:
	@status=0; \
	$(OWN_MAKE) signoff-4.0 SIGNOFF_FLAGS=--record || status=1; \
	$(OWN_MAKE) signoff-3.0 SIGNOFF_FLAGS=--record || status=1; \
	$(OWN_MAKE) signoff-2.0 SIGNOFF_FLAGS=--record || status=1; \
	exit $$status

# Release 4.0 is held to its own outline figures (59% and 2.05), which replace 52% and 1.8:1 for this part, and to
# the registers' spread goal of 35 ps at SS, and its pins to 2.0's (south pins in place, north pins at their x).
OWN_REL40_FIGURES := OWN_UTILIZATION_FIGURES="--utilization 59 --aspect 2.05"

signoff-4.0: rel40
	@status=0; \
	$(SIGNOFF) run signoff/ipred_compact.toml --out build/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(OWN_MAKE) own-checks OWN_STAGE=6_final $(OWN_REL40_FIGURES) OWN_CHECKS="$(OWN_CHECKS) clock-spread pins-against" || status=1; \
	exit $$status

signoff-3.0: rel30
	@status=0; \
	$(SIGNOFF) run signoff/ipred_1200.toml --out build/signoff_3_0 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(OWN_MAKE) own-checks OWN_STAGE=6_final OWN_RESULTS=build/layout/results/asap7/ipred/rel30 OWN_DIR=build/own_3_0 \
	  OWN_DESIGN=releases/3.0/design.json OWN_FLOW_DIR=releases/3.0/flow OWN_SDC_DIR=releases/3.0/constraints \
	  || status=1; \
	exit $$status

# Release 2.0 reads the constraints kept with it, and 1.1 and 1.0 those kept with 1.1.
OWN_KEPT_SDC := OWN_SDC_DIR=releases/2.0/constraints
OWN_EARLY_SDC := OWN_SDC_DIR=releases/1.1/constraints

signoff-2.0: rel20
	@status=0; \
	$(SIGNOFF) run signoff/ipred.toml --out build/signoff_2_0 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(OWN_MAKE) own-checks OWN_STAGE=6_final OWN_RESULTS=build/layout/results/asap7/ipred/rel20 OWN_DIR=build/own_2_0 \
	  OWN_DESIGN=releases/2.0/design.json OWN_FLOW_DIR=releases/2.0/flow $(OWN_KEPT_SDC) \
	  || status=1; \
	exit $$status

signoff-1.1: releases
	@status=0; \
	$(SIGNOFF) run signoff/ipred_1_1.toml --out build/signoff_1_1 -j $(SIGNOFF_JOBS) || status=1; \
	$(OWN_MAKE) own-checks OWN_STAGE=6_final OWN_RESULTS=build/layout/results/asap7/ipred/rel11 OWN_DIR=build/own_1_1 \
	  OWN_DESIGN=releases/1.1/design.json OWN_FLOW_DIR=releases/1.0/flow OWN_GATED_FLAGS= $(OWN_EARLY_SDC) \
	  || status=1; \
	exit $$status

signoff-1.0: releases
	@status=0; \
	$(SIGNOFF) run signoff/ipred_1_0.toml --out build/signoff_1_0 -j $(SIGNOFF_JOBS) || status=1; \
	$(OWN_MAKE) own-checks OWN_STAGE=6_final OWN_RESULTS=build/layout/results/asap7/ipred/base OWN_DIR=build/own_1_0 \
	  OWN_DESIGN=build/rel10/design.json OWN_FLOW_DIR=releases/1.0/flow OWN_GATED_FLAGS= $(OWN_EARLY_SDC) \
	  || status=1; \
	exit $$status

metal-rehearsal: layout-metal-rehearsal rel11-metal
	$(SIGNOFF) run signoff/ipred_metal_rehearsal.toml --only frozen,equiv,routing,drc,lvs --out build/signoff_metal \
	  -j $(SIGNOFF_JOBS)

# Every check runs, and the target fails if any of them did.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check on $(OWN_STAGE)"; \
	  $(OWN_MAKE) own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks on $(OWN_STAGE): FAIL ($$failed )"; exit 1; fi; \
	echo "own checks on $(OWN_STAGE): PASS"

# Lane registers inside their slice regions
own-slices: $(OWN_DEF)
	@mkdir -p $(OWN_LOGS)
	@$(PYTHON) scripts/check_slices.py --def $(OWN_DEF) --slices $(OWN_RESULTS)/ipred_slices.tsv \
	  --config $(OWN_FLOW_DIR)/config.mk --lef $(OWN_LEFS) > $(OWN_LOGS)/slices.log 2>&1; $(call own_show,$(OWN_LOGS)/slices.log)

# Outline at the start of placement and at the stage. The part's starting utilization and aspect are given when
# they are not the specification's 52% and 1.8 (--utilization 59 --aspect 2.05 for the compact part).
OWN_UTILIZATION_FIGURES ?=

own-utilization: $(OWN_RESULTS)/$(OWN_START_STAGE).def $(OWN_DEF)
	@mkdir -p $(OWN_LOGS)
	@$(PYTHON) scripts/check_utilization.py --start-def $(OWN_RESULTS)/$(OWN_START_STAGE).def --def $(OWN_DEF) \
	  --lef $(OWN_LEFS) $(OWN_UTILIZATION_FIGURES) > $(OWN_LOGS)/utilization.log 2>&1; \
	  $(call own_show,$(OWN_LOGS)/utilization.log)

own-vt-share: $(OWN_NETLIST)
	@$(PYTHON) scripts/check_vt_share.py --netlist $(OWN_NETLIST) --lef $(OWN_LEFS) \
	  > $(OWN_LOGS)/vt_share.log 2>&1; $(call own_show,$(OWN_LOGS)/vt_share.log)

own-gated-flops: $(OWN_NETLIST)
	@$(PYTHON) scripts/check_gated_flops.py --netlist $(OWN_NETLIST) --lef $(OWN_LEFS) --design $(OWN_DESIGN) \
	  $(OWN_GATED_FLAGS) > $(OWN_LOGS)/gated_flops.log 2>&1; $(call own_show,$(OWN_LOGS)/gated_flops.log)

# Insertion delay and skew in functional mode, on the clock-tree stage and the stage checked
own-clock-tree:
	@status=0; for stage in $(sort $(OWN_TREE_STAGES)); do \
	  mkdir -p $(OWN_DIR)/$$stage; \
	  echo "-- $$stage"; \
	  $(OWN_MAKE) $(OWN_RESULTS)/$$stage.def || { status=1; continue; }; \
	  CHECK_DEF=$(OWN_RESULTS)/$$stage.def CHECK_SDC=$(OWN_SDC_DIR)/ipred_func.sdc \
	    CHECK_SPEF=$$(ls $(OWN_RESULTS)/$$stage.spef 2>/dev/null) CHECK_CORNERS="$(OWN_CORNERS)" \
	    $(OPENROAD) -no_splash -exit scripts/check_clock_tree.tcl > $(OWN_DIR)/$$stage/clock_tree.log 2>&1; \
	  ( $(call own_show,$(OWN_DIR)/$$stage/clock_tree.log) ) || status=1; \
	done; exit $$status

# Clock-pin slew in each mode against the mode's own clock-path limit
own-clock-slew: $(OWN_DEF)
	@mkdir -p $(OWN_LOGS)
	@status=0; for mode in func shift; do \
	  echo "-- $$mode"; \
	  CHECK_DEF=$(OWN_DEF) CHECK_SDC=$(OWN_SDC_DIR)/ipred_$$mode.sdc CHECK_SPEF="$(call own_spef,$(OWN_STAGE))" \
	    CHECK_CORNERS="$(OWN_CORNERS)" \
	    $(OPENROAD) -no_splash -exit scripts/check_clock_slew.tcl > $(OWN_LOGS)/clock_slew_$$mode.log 2>&1; \
	  ( $(call own_show,$(OWN_LOGS)/clock_slew_$$mode.log) ) || status=1; \
	done; exit $$status

# Registers' late-arrival spread of each clock at SS in functional mode. Without a detailed route the wire
# lengths and parasitics are placement estimates, which read far above the routed spread.
OWN_SPREAD_MAX_PS ?= 35

own-clock-spread: $(OWN_DEF)
	@mkdir -p $(OWN_LOGS)
	@CHECK_DEF=$(OWN_DEF) CHECK_SDC=$(OWN_SDC_DIR)/ipred_func.sdc CHECK_SPEF="$(call own_spef,$(OWN_STAGE))" \
	  CHECK_CORNERS=slow CHECK_SPREAD_MAX_PS=$(OWN_SPREAD_MAX_PS) \
	  $(OPENROAD) -no_splash -exit scripts/clock_skew.tcl > $(OWN_LOGS)/clock_spread.log 2>&1; \
	  $(call own_show,$(OWN_LOGS)/clock_spread.log)

# Pin order of the stage's DEF against the interface document
own-pin-order: $(OWN_DEF)
	@mkdir -p $(OWN_LOGS)
	@{ $(PYTHON) scripts/handoff_pins.py --def $(OWN_DEF) --out $(OWN_LOGS)/pins.tsv \
	  && $(PYTHON) scripts/check_pin_order.py --table $(OWN_LOGS)/pins.tsv --doc doc/interface.rst; } \
	  > $(OWN_LOGS)/pin_order.log 2>&1; $(call own_show,$(OWN_LOGS)/pin_order.log)

# Pins of the stage against a reference layout. The south pins must be exactly the reference's, and the north
# pins keep their x and their distance from the top edge, so a lower die takes them down with it.
OWN_PIN_REFERENCE ?= build/layout/results/asap7/ipred/rel20/6_final.def

own-pins-against: $(OWN_DEF)
	@mkdir -p $(OWN_LOGS)
	@$(PYTHON) scripts/check_pins_against.py --def $(OWN_DEF) --reference $(OWN_PIN_REFERENCE) --edge-follow north \
	  > $(OWN_LOGS)/pins_against.log 2>&1; $(call own_show,$(OWN_LOGS)/pins_against.log)

# Each check must fail on its bad input
OWN_SELFTEST := $(OWN_DIR)/selftest

# Starting figures of the compact part, against which the outline cases are checked
SELFTEST_COMPACT_FLOORPLAN := --utilization-range 58 60 --aspect-range 2.0 2.1
SELFTEST_COMPACT_UTILIZATION := --utilization 59 --aspect 2.05

signoff-selftest: own-scan-selftest handoff-selftest own-xcheck-selftest rel11-selftest bench-revision-selftest \
  netlist-names-selftest register-names-selftest power-sram-clocks-selftest stamp-selftest bench-log-selftest \
  route-cuts-selftest added-cells-selftest
	@mkdir -p $(OWN_SELFTEST)
	@status=0; \
	expect_failure() { \
	  name=$$1; shift; \
	  log=$(OWN_SELFTEST)/$$name.log; \
	  : > $$log.expect; \
	  while [ "$$1" = --line ]; do printf '%s\n' "$$2" >> $$log.expect; shift 2; done; \
	  [ -s $$log.expect ] || echo ': FAIL' > $$log.expect; \
	  "$$@" > $$log 2>&1; \
	  code=$$?; \
	  missing=$$(while IFS= read -r line; do grep -q -e "$$line" $$log || echo "$$line"; done < $$log.expect); \
	  if [ $$code -eq 0 ]; then \
	    echo "selftest $$name: FAIL, the bad input passed"; status=1; \
	  elif [ -n "$$missing" ]; then \
	    echo "selftest $$name: FAIL, no line '$$(echo "$$missing" | head -n 1)' in $$log"; status=1; \
	  else \
	    echo "selftest $$name: failed as expected ($$(grep -e "$$(head -n 1 $$log.expect)" $$log | tail -n 1 | sed 's/^ *//'))"; \
	  fi; \
	}; \
	expect_pass() { \
	  name=$$1; want=$$2; shift 2; \
	  log=$(OWN_SELFTEST)/$$name.log; \
	  "$$@" > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ]; then \
	    echo "selftest $$name: FAIL, the good input failed (exit $$code, see $$log)"; status=1; \
	  elif ! grep -q -e "$$want" $$log; then \
	    echo "selftest $$name: FAIL, no line '$$want' in $$log"; status=1; \
	  else \
	    echo "selftest $$name: passed as expected ($$(grep -e "$$want" $$log | tail -n 1))"; \
	  fi; \
	}; \
	expect_failure slices $(PYTHON) scripts/check_slices.py --def $(OWN_CASES)/slices_bad.def \
	  --slices $(OWN_CASES)/slices_bad.tsv --config flow/config.mk --lef $(OWN_LEFS); \
	expect_failure utilization --line '^utilization: FAIL' --line '^spare cells at the stage, for information: 2 cells' \
	  $(PYTHON) scripts/check_utilization.py --start-def $(OWN_CASES)/utilization_bad.def \
	  --def $(OWN_CASES)/utilization_bad.def --lef $(OWN_LEFS); \
	expect_failure vt_share $(PYTHON) scripts/check_vt_share.py --netlist $(OWN_CASES)/vt_share_bad.v --lef $(OWN_LEFS); \
	expect_failure gated_flops $(PYTHON) scripts/check_gated_flops.py --netlist $(OWN_CASES)/gated_flops_bad.v \
	  --lef $(OWN_LEFS) --design design.json; \
	expect_failure gated_flops_tied_clock --line 'u_sequencer.held.* has its clock tied low and is no spare' \
	  --line '^spare flops left out of the figures: 1 ' --line '^gated_flops: FAIL (1 problem)' \
	  $(PYTHON) scripts/check_gated_flops.py --netlist $(OWN_CASES)/gated_flops_tied_clock.v \
	  --lef $(OWN_LEFS) --design design.json; \
	expect_failure gated_srams --line 'SRAM u_stores.u_left_store.u_ram is not behind a clock gate' \
	  --line '^gated_flops: FAIL (1 problem)' \
	  $(PYTHON) scripts/check_gated_flops.py --netlist $(OWN_CASES)/gated_srams_bad.v \
	  --lef $(OWN_LEFS) --design design.json --sram-gates; \
	expect_failure clock_tree env CHECK_DEF=$(OWN_CASES)/clock_tree_bad.def CHECK_SDC=$(OWN_CASES)/clock_tree_bad.sdc \
	  CHECK_SPEF= CHECK_CORNERS="$(OWN_CORNERS)" $(OPENROAD) -no_splash -exit scripts/check_clock_tree.tcl; \
	expect_failure clock_tree_tied_clock --line 'u_sequencer.held.* is tied low by u_sequencer.tie_clock and is no spare' \
	  --line '^spare flops with tied clock: 1$$' --line '^clock_tree: FAIL (1 unclocked' \
	  env CHECK_DEF=$(OWN_CASES)/clock_tree_tied_clock.def CHECK_SDC=$(OWN_CASES)/clock_tree_bad.sdc \
	  CHECK_SPEF= CHECK_CORNERS="$(OWN_CORNERS)" $(OPENROAD) -no_splash -exit scripts/check_clock_tree.tcl; \
	expect_failure clock_slew env CHECK_DEF=$(OWN_CASES)/clock_tree_bad.def CHECK_SDC=$(OWN_CASES)/clock_slew_bad.sdc \
	  CHECK_SPEF= CHECK_CORNERS="$(OWN_CORNERS)" $(OPENROAD) -no_splash -exit scripts/check_clock_slew.tcl; \
	expect_failure clock_spread \
	  --line "^clock_skew: FAIL (registers' late-arrival spread at slow without derates above 35.0 ps: clk 7[0-9].[0-9] ps)" \
	  --line '^clock net lengths: placement estimate' \
	  env CHECK_DEF=$(OWN_CASES)/clock_spread_bad.def CHECK_SDC=$(OWN_CASES)/clock_spread_bad.sdc CHECK_SPEF= \
	  CHECK_CORNERS=slow CHECK_SPREAD_MAX_PS=35 $(OPENROAD) -no_splash -exit scripts/clock_skew.tcl; \
	expect_failure clock_spread_part_routed --line '^clock_skew: FAIL (cannot run: 1 of 5 clock nets have a detailed route)' \
	  env CHECK_DEF=$(OWN_CASES)/clock_spread_part_routed.def CHECK_SDC=$(OWN_CASES)/clock_spread_bad.sdc CHECK_SPEF= \
	  CHECK_CORNERS=slow CHECK_SPREAD_MAX_PS=35 $(OPENROAD) -no_splash -exit scripts/clock_skew.tcl; \
	expect_failure pin_order $(PYTHON) scripts/check_pin_order.py --table $(OWN_CASES)/pin_order_swapped.tsv \
	  --doc doc/interface.rst; \
	expect_failure floorplan_pins --line '^FAIL pins: south pin [0-9]* from the west is wb_data\[20\], expected pred_data\[20\]' \
	  --line '^0 passed, 1 failed' \
	  $(PYTHON) scripts/check_floorplan.py --def $(OWN_CASES)/floorplan_pins_swapped.def --only pins; \
	pins_against() { $(PYTHON) scripts/check_pins_against.py --def $(OWN_CASES)/pins_against_$$1.def \
	  --reference $(OWN_CASES)/pins_against_reference.def --edge-follow north; }; \
	expect_pass pins_against \
	  '^pins_against: PASS (16 south pins as in the reference, 7 north pins at the same x, 2.160 um lower with the top edge)$$' \
	  pins_against part; \
	expect_failure pins_against_moved --line '^  south pin wb_data\[3\] at x 13.980 in the part, 13.932 in the reference$$' \
	  --line '^pins_against: FAIL (1 difference from the reference)$$' pins_against moved; \
	expect_failure pins_against_north_kept \
	  --line '^  north pin haddr\[0\] 1.960 um above the top edge in the part, 0.200 um below the top edge in the reference$$' \
	  --line '^pins_against: FAIL (7 differences from the reference)$$' pins_against north_kept; \
	expect_failure floorplan_rel40_at_rel20_figures \
	  --line '^FAIL utilization: 59.0% .*, outside 50 to 56%$$' --line '^FAIL aspect: core aspect 2.052 .*, outside 1.7 to 1.9$$' \
	  $(PYTHON) scripts/check_floorplan.py --def $(OWN_CASES)/outline_rel40.def --only utilization,aspect; \
	expect_failure floorplan_rel20_at_rel40_figures \
	  --line '^FAIL utilization: 51.8% .*, outside 58 to 60%$$' --line '^FAIL aspect: core aspect 1.800 .*, outside 2 to 2.1$$' \
	  $(PYTHON) scripts/check_floorplan.py --def $(OWN_CASES)/outline_rel20.def --only utilization,aspect \
	  $(SELFTEST_COMPACT_FLOORPLAN); \
	expect_pass floorplan_rel40 '^2 passed, 0 failed$$' \
	  $(PYTHON) scripts/check_floorplan.py --def $(OWN_CASES)/outline_rel40.def --only utilization,aspect \
	  $(SELFTEST_COMPACT_FLOORPLAN); \
	expect_pass floorplan_rel20 '^2 passed, 0 failed$$' \
	  $(PYTHON) scripts/check_floorplan.py --def $(OWN_CASES)/outline_rel20.def --only utilization,aspect; \
	expect_failure utilization_rel40_at_rel20_figures \
	  --line 'starting utilization 59.02% is not within 1.0 points of 52.0%' --line 'aspect 2.0517 is not within 0.02 of 1.8' \
	  --line '^utilization: FAIL (2 problems)' \
	  $(PYTHON) scripts/check_utilization.py --start-def $(OWN_CASES)/outline_rel40.def \
	  --def $(OWN_CASES)/outline_rel40.def --lef $(OWN_LEFS); \
	expect_failure utilization_rel20_at_rel40_figures \
	  --line 'starting utilization 51.77% is not within 1.0 points of 59.0%' --line 'aspect 1.7997 is not within 0.02 of 2.05' \
	  --line '^utilization: FAIL (2 problems)' \
	  $(PYTHON) scripts/check_utilization.py --start-def $(OWN_CASES)/outline_rel20.def \
	  --def $(OWN_CASES)/outline_rel20.def --lef $(OWN_LEFS) $(SELFTEST_COMPACT_UTILIZATION); \
	expect_pass utilization_rel40 '^utilization: PASS (start 59.0% at aspect 2.052' \
	  $(PYTHON) scripts/check_utilization.py --start-def $(OWN_CASES)/outline_rel40.def \
	  --def $(OWN_CASES)/outline_rel40.def --lef $(OWN_LEFS) $(SELFTEST_COMPACT_UTILIZATION); \
	expect_pass utilization_rel20 '^utilization: PASS (start 51.8% at aspect 1.800' \
	  $(PYTHON) scripts/check_utilization.py --start-def $(OWN_CASES)/outline_rel20.def \
	  --def $(OWN_CASES)/outline_rel20.def --lef $(OWN_LEFS); \
	exit $$status

# Stage stamps: a small stage stamped in a scratch folder, then checked clean, with its output cut short, and
# with a stamp of the older kind that holds no output digests
STAMP_SELFTEST := build/stamp_selftest
stamp_selftest_run = $(PYTHON) scripts/stage_stamp.py $(1) small --dir $(STAMP_SELFTEST)/stamps \
  --inputs $(STAMP_SELFTEST)/input.txt --settings=one --outputs $(STAMP_SELFTEST)/output.txt

.PHONY: stamp-selftest

stamp-selftest:
	@rm -rf $(STAMP_SELFTEST) && mkdir -p $(STAMP_SELFTEST)
	@printf 'eight samples a beat\n' > $(STAMP_SELFTEST)/input.txt
	@tr a-z A-Z < $(STAMP_SELFTEST)/input.txt > $(STAMP_SELFTEST)/output.txt
	@$(call stamp_selftest_run,done) > $(STAMP_SELFTEST)/done.log 2>&1 || { cat $(STAMP_SELFTEST)/done.log; exit 1; }
	@status=0; \
	expect() { \
	  case=$$1; code=$$2; want=$$3; \
	  $(call stamp_selftest_run,current) > $(STAMP_SELFTEST)/$$case.log 2>&1; \
	  got=$$?; line=$$(head -n 1 $(STAMP_SELFTEST)/$$case.log); \
	  if [ $$got -eq $$code ] && [ "$$line" = "$$want" ]; then echo "selftest stamps, $$case: as expected ($$line)"; \
	  else echo "selftest stamps, $$case: FAIL, exit $$got with '$$line', expected exit $$code with '$$want'"; status=1; fi; \
	}; \
	expect clean 0 'small: up to date'; \
	truncate -s 4 $(STAMP_SELFTEST)/output.txt; \
	expect truncated 1 'small: runs, changed output $(STAMP_SELFTEST)/output.txt'; \
	tr a-z A-Z < $(STAMP_SELFTEST)/input.txt > $(STAMP_SELFTEST)/output.txt; \
	expect restored 0 'small: up to date'; \
	grep -v '^output ' $(STAMP_SELFTEST)/stamps/small > $(STAMP_SELFTEST)/old_stamp; \
	mv $(STAMP_SELFTEST)/old_stamp $(STAMP_SELFTEST)/stamps/small; \
	expect old_stamp 1 'small: runs, no digest of $(STAMP_SELFTEST)/output.txt in the stamp'; \
	exit $$status

# Bench logs: a failing bench, an error beside the pass line and a run cut short must each fail for its own
# reason, and the loop run's log must pass
BENCH_LOG_FAILURES := bench_fail:'BENCH FAIL: watchdog' bench_error:'ERROR: idle terms' bench_no_pass:'no BENCH PASS line'

.PHONY: bench-log-selftest

bench-log-selftest:
	@status=0; \
	for failure in $(BENCH_LOG_FAILURES); do \
	  log=$(OWN_CASES)/$${failure%%:*}.log; reason=$${failure#*:}; \
	  if result=$$($(PYTHON) scripts/check_bench_log.py $$log); then \
	    echo "selftest bench log: FAIL, $$log passed"; status=1; \
	  elif echo "$$result" | grep -q "^bench log: FAIL $$log, .*$$reason"; then \
	    echo "selftest bench log: failed as expected ($$(echo "$$result" | cut -c 1-120))"; \
	  else echo "selftest bench log: FAIL, $$log did not fail on '$$reason': $$result"; status=1; fi; \
	done; \
	if result=$$($(PYTHON) scripts/check_bench_log.py $(OWN_CASES)/bench_pass.log 2>&1); then \
	  echo "selftest bench log: $(OWN_CASES)/bench_pass.log passed"; \
	else echo "selftest bench log: FAIL, the passing log failed: $$result"; status=1; fi; \
	exit $$status
