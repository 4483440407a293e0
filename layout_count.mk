# Cells that the layout adds to the synthesized netlist, by kind

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

ADDED_RESULTS ?= build/layout/results/asap7/ipred/rel30
ADDED_SYNTH ?= build/synth_rel30/ipred.v
ADDED_FINAL ?= build/layout/ipred_final_rel30.v
ADDED_DEF ?= $(ADDED_RESULTS)/6_final.def
ADDED_OUT ?= build/added_cells/rel30
ADDED_TITLE ?= Added cells of $(notdir $(ADDED_RESULTS))

# Earlier stages tell the placement's design repair from the later setup repair, which both name their
# buffers rebuffer. Set ADDED_STAGES empty to count without them.
ADDED_STAGES ?= floorplan=$(ADDED_RESULTS)/2_1_floorplan.def global_place=$(ADDED_RESULTS)/3_3_place_gp.def \
  placed=$(ADDED_RESULTS)/3_5_place_dp.def cts=$(ADDED_RESULTS)/4_1_cts.def
ADDED_PLACEMENT_STAGE ?= global_place

ADDED_PLATFORM := $(FLOW_HOME)/platforms/asap7
ADDED_LEFS := $(ADDED_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(ADDED_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(ADDED_PLATFORM)/lef/$(macro).lef)

# Scan-path hold study, on release 3.0's sign-off run
ADDED_SIGNOFF ?= build/signoff_3_0
ADDED_SCAN_SDC ?= releases/3.0/constraints/ipred_func.sdc
OPENROAD ?= openroad

ADDED_CASES := tests/cases
ADDED_SELFTEST := build/added_cells/selftest

.PHONY: added-cells added-cells-selftest

added-cells:
	@mkdir -p $(ADDED_OUT)
	$(PYTHON) scripts/added_cells.py --synth $(ADDED_SYNTH) --final $(ADDED_FINAL) --def $(ADDED_DEF) \
	  --lef $(ADDED_LEFS) $(addprefix --stage ,$(ADDED_STAGES)) \
	  $(if $(strip $(ADDED_STAGES)),--placement-stage $(ADDED_PLACEMENT_STAGE)) --title "$(ADDED_TITLE)" \
	  --rst $(ADDED_OUT)/added_cells.rst --tsv $(ADDED_OUT)/added_cells.tsv --strict

# The small case must pass with its counts; each bad input must fail
added-cells-selftest:
	@mkdir -p $(ADDED_SELFTEST)
	@status=0; \
	count() { \
	  $(PYTHON) scripts/added_cells.py --synth $(ADDED_CASES)/added_cells_synth.v --final $$1 --def $$2 \
	    --lef $(ADDED_LEFS) --rst $(ADDED_SELFTEST)/$$3.rst --tsv $(ADDED_SELFTEST)/$$3.tsv --strict \
	    > $(ADDED_SELFTEST)/$$3.log 2>&1; \
	}; \
	expect_failure() { \
	  if [ $$1 -ne 0 ] && grep -q ': FAIL' $(ADDED_SELFTEST)/$$2.log; then \
	    echo "selftest $$2: failed as expected ($$(grep ': FAIL' $(ADDED_SELFTEST)/$$2.log | tail -n 1))"; \
	  else echo "selftest $$2: FAIL, the bad input passed"; status=1; fi; \
	}; \
	count $(ADDED_CASES)/added_cells_final.v $(ADDED_CASES)/added_cells.def good; \
	if [ $$? -eq 0 ] && grep -qx 'added cells: 6 logic, 4 physical, 2 hold buffers, 0 of 0 SRAM input pins behind one, 0 other' \
	  $(ADDED_SELFTEST)/good.log; then echo "selftest good: passed as expected"; \
	else echo "selftest good: FAIL, the small case did not pass with its counts"; status=1; fi; \
	count $(ADDED_CASES)/added_cells_final.v $(ADDED_CASES)/added_cells_other.def other; expect_failure $$? other; \
	count $(ADDED_CASES)/added_cells_unparsed.v $(ADDED_CASES)/added_cells.def unparsed; expect_failure $$? unparsed; \
	count $(ADDED_CASES)/added_cells_final.v $(ADDED_CASES)/added_cells_absent.def missing; expect_failure $$? missing; \
	$(PYTHON) scripts/scan_hold_skew.py --cells $(ADDED_SELFTEST)/good.tsv --timing $(ADDED_CASES)/scan_hold_skew.tsv \
	  --delays $(ADDED_CASES)/scan_hold_delay.tsv --def $(ADDED_CASES)/added_cells.def > $(ADDED_SELFTEST)/skew_good.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "selftest skew_good: passed as expected"; \
	else echo "selftest skew_good: FAIL, the small timing table did not pass"; status=1; fi; \
	$(PYTHON) scripts/scan_hold_skew.py --cells $(ADDED_SELFTEST)/good.tsv --timing $(ADDED_CASES)/scan_hold_skew_bad.tsv \
	  > $(ADDED_SELFTEST)/skew_bad.log 2>&1; expect_failure $$? skew_bad; \
	CHECK_DEF=$(ADDED_CASES)/added_cells_absent.def CHECK_SDC=$(ADDED_SCAN_SDC) CHECK_SPEF= CHECK_CORNERS=fast \
	  CHECK_OUT=$(ADDED_SELFTEST)/delay_missing.tsv FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_splash -exit scripts/scan_hold_delay.tcl > $(ADDED_SELFTEST)/delay_missing.log 2>&1; \
	expect_failure $$? delay_missing; \
	exit $$status

# Hold buffers on the scan paths of release 3.0, against sign-off's clock arrivals and hold slack at FF

.PHONY: added-cells-scan-hold

added-cells-scan-hold: $(ADDED_OUT)/scan_hold_delay_FF.tsv $(ADDED_OUT)/added_cells.tsv
	$(PYTHON) scripts/scan_hold_skew.py --cells $(ADDED_OUT)/added_cells.tsv \
	  --timing $(ADDED_SIGNOFF)/timing/shift/FF/sta.tsv --delays $< --def $(ADDED_DEF)

$(ADDED_OUT)/scan_hold_delay_FF.tsv: $(ADDED_DEF)
	CHECK_DEF=$(ADDED_DEF) CHECK_SDC=$(ADDED_SCAN_SDC) CHECK_SPEF=$(ADDED_SIGNOFF)/parasitics/FF.spef \
	  CHECK_CORNERS=fast CHECK_OUT=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_splash -threads 2 -exit scripts/scan_hold_delay.tcl > $(ADDED_OUT)/scan_hold_delay.log 2>&1 \
	  || { tail -5 $(ADDED_OUT)/scan_hold_delay.log; exit 1; }
	@tail -n 1 $(ADDED_OUT)/scan_hold_delay.log
