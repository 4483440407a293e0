# Routing supply and demand across gcell lines of a release's global route
#
#   make route-cuts ROUTE_CUTS_VARIANT=rel30     report, cut profile and congestion map of that release
#   make route-cuts-selftest                      the small case measured, the bad guide refused

ROUTE_CUTS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYPNR ?= /usr/local/bin/laypnr
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
ROUTE_CUTS_THREADS ?= 2

ROUTE_CUTS_VARIANT ?= rel40
ROUTE_CUTS_RESULTS ?= $(ROUTE_CUTS_ROOT)/build/layout/results/asap7/ipred/$(ROUTE_CUTS_VARIANT)
ROUTE_CUTS_DIR ?= $(ROUTE_CUTS_ROOT)/build/route_cuts/$(ROUTE_CUTS_VARIANT)
# A window (x0,y0,x1,y1 in um) limits the cuts, and the tag keeps its results beside the whole die's
ROUTE_CUTS_WINDOW ?=
ROUTE_CUTS_TAG ?=

ROUTE_CUTS_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
ROUTE_CUTS_LEFS = $(ROUTE_CUTS_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(ROUTE_CUTS_LEF_DIR)/$(macro).lef)
# The platform's global-route settings: M2 to M7, a quarter of every layer held back
ROUTE_CUTS_LAYERS ?= M2-M7
ROUTE_CUTS_ADJUST ?= 0.25
ROUTE_CUTS_BUS = --bus-from u_datapath.u_window. --bus-to u_datapath.u_lane

.PHONY: route-cuts route-cuts-selftest

# laypnr writes the guides stored in the database and a DEF of the same netlist, gcell grid and supply grid.
$(ROUTE_CUTS_DIR)/5_1_grt.def: $(ROUTE_CUTS_RESULTS)/5_1_grt.odb
	@mkdir -p $(ROUTE_CUTS_DIR)
	@printf 'read_db %s\nwrite_guides %s\nwrite_def %s\n' $< $(ROUTE_CUTS_DIR)/5_1_grt.guide $@.part \
	  > $(ROUTE_CUTS_DIR)/write.tcl
	@$(LAYPNR) -no_init -threads $(ROUTE_CUTS_THREADS) -exit $(ROUTE_CUTS_DIR)/write.tcl > $(ROUTE_CUTS_DIR)/write.log 2>&1 \
	  || { echo "route-cuts: laypnr failed, see $(ROUTE_CUTS_DIR)/write.log"; exit 1; }
	@test -s $(ROUTE_CUTS_DIR)/5_1_grt.guide || { echo "route-cuts: no guides in $<"; exit 1; }
	@mv $@.part $@

route-cuts: $(ROUTE_CUTS_DIR)/5_1_grt.def
	@cd $(ROUTE_CUTS_ROOT) && $(PYTHON) scripts/route_cuts.py --guide $(ROUTE_CUTS_DIR)/5_1_grt.guide --def $< \
	  --lef $(ROUTE_CUTS_LEFS) --layers $(ROUTE_CUTS_LAYERS) --adjust $(ROUTE_CUTS_ADJUST) $(ROUTE_CUTS_BUS) \
	  $(if $(ROUTE_CUTS_WINDOW),--window $(ROUTE_CUTS_WINDOW)) \
	  --png $(ROUTE_CUTS_DIR)/congestion$(ROUTE_CUTS_TAG).png --profile $(ROUTE_CUTS_DIR)/cuts$(ROUTE_CUTS_TAG).tsv \
	  > $(ROUTE_CUTS_DIR)/route_cuts$(ROUTE_CUTS_TAG).rpt; \
	  status=$$?; cat $(ROUTE_CUTS_DIR)/route_cuts$(ROUTE_CUTS_TAG).rpt; exit $$status

# The small case's figures are worked out by hand in its run record: 102 tracks and 4 wires at x = 2.85 um.
ROUTE_CUTS_SELFTEST = $(ROUTE_CUTS_ROOT)/build/route_cuts/selftest
ROUTE_CUTS_CASE = --def tests/cases/route_cuts_small.def --lef $(ROUTE_CUTS_LEF_DIR)/asap7_tech_1x_201209.lef $(ROUTE_CUTS_BUS)

route-cuts-selftest:
	@mkdir -p $(ROUTE_CUTS_SELFTEST)
	@cd $(ROUTE_CUTS_ROOT) && status=0; \
	$(PYTHON) scripts/route_cuts.py --guide tests/cases/route_cuts_small.guide $(ROUTE_CUTS_CASE) \
	  > $(ROUTE_CUTS_SELFTEST)/small.log 2>&1 || status=1; \
	for line in '^worst vertical cut at x = 2.850 um$$' '^  total *146 *7 *139 *102 *4 *1 *3.9%$$' \
	  '^bus u_datapath.u_window.\* to u_datapath.u_lane\*: 1 bits on 2 nets$$'; do \
	  grep -q -e "$$line" $(ROUTE_CUTS_SELFTEST)/small.log || { echo "selftest route_cuts_small: FAIL, no line '$$line'"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "selftest route_cuts_small: measured as worked out"; \
	if $(PYTHON) scripts/route_cuts.py --guide tests/cases/route_cuts_bad.guide $(ROUTE_CUTS_CASE) \
	  > $(ROUTE_CUTS_SELFTEST)/bad.log 2>&1; then \
	  echo "selftest route_cuts_bad: FAIL, the bad guide passed"; status=1; \
	elif ! grep -q 'route_cuts: FAIL (cannot run: .*route_cuts_bad.guide:17: unparsed guide line' $(ROUTE_CUTS_SELFTEST)/bad.log; then \
	  echo "selftest route_cuts_bad: FAIL, no unparsed-line message in $(ROUTE_CUTS_SELFTEST)/bad.log"; status=1; \
	else \
	  echo "selftest route_cuts_bad: failed as expected ($$(tail -n 1 $(ROUTE_CUTS_SELFTEST)/bad.log))"; \
	fi; \
	exit $$status
