# Release 1.1 as an ECO on release 1.0's routed database, in a flow variant of its own
#
#   make layout-eco            ECO stage and the finished 1.1 layout (fill, final report, GDS)
#   make layout-eco-netlist    1.1's final netlist without fill and taps
#   make layout-eco-equiv      that netlist proved equal to the 1.1 RTL
#   make layout-metal-rehearsal  a metal-only change of one REVISION bit on a copy of 1.1

ECO_NAME ?= rel11
ECO_DIR := $(IPRED_ROOT)/eco/$(ECO_NAME)
include $(ECO_DIR)/settings.mk

ECO_RESULTS = $(LAYOUT_WORK)/results/asap7/ipred/$(ECO_NAME)
ECO_LOGS = $(LAYOUT_WORK)/logs/asap7/ipred/$(ECO_NAME)
ECO_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=$(ECO_NAME)
ECO_FINAL_NETLIST ?= $(LAYOUT_WORK)/ipred_final_$(ECO_NAME).v

.PHONY: layout-eco layout-eco-netlist layout-eco-picture

# 1.1 keeps 1.0's floorplan, clock tree, scan chains and slices, so the own checks read those stages of 1.0.
ECO_KEPT_STAGES = 2_4_floorplan_pdn.odb 4_1_cts.odb ipred_scan_chains.tsv ipred_slices.tsv

layout-eco: layout-final
	@if ! $(call stage_current,layout-eco); then \
	  set -e; \
	  rm -rf $(ECO_RESULTS); mkdir -p $(ECO_RESULTS) $(ECO_LOGS); \
	  cp $(LAYOUT_RESULTS)/5_route.odb $(ECO_RESULTS)/4_eco_base.odb; \
	  cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO_RESULTS)/4_eco_base.sdc; \
	  cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc; \
	  for kept in $(ECO_KEPT_STAGES); do ln -f $(LAYOUT_RESULTS)/$$kept $(ECO_RESULTS)/$$kept; done; \
	  start=$$(date +%s); \
	  $(ECO_MAKE) RUN_SCRIPT=$(ECO_DIR)/layout_eco.tcl RUN_LOG_NAME_STEM=5_eco run > $(ECO_LOGS)/5_eco.make.log 2>&1; \
	  test -f $(ECO_RESULTS)/5_route.odb || { tail -20 $(ECO_LOGS)/5_eco.log; echo "layout-eco: the ECO stage failed"; exit 1; }; \
	  echo "layout-eco: ECO stage took $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_WORK)/reports/asap7/ipred/$(ECO_NAME)/eco_$(ECO_NAME).txt; \
	  $(ECO_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(ECO_LOGS)/6_finish.make.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/6_finish.make.log; exit 1; }; \
	  test -f $(ECO_RESULTS)/6_final.def && test -f $(ECO_RESULTS)/6_final.gds \
	    || { echo "layout-eco: 6_final.def or 6_final.gds is missing"; exit 1; }; \
	  echo "layout-eco: ECO stage and finish took $$(( $$(date +%s) - start )) s"; \
	  $(call stage_done,layout-eco); \
	fi

layout-eco-netlist: layout-eco
	@if ! $(call stage_current,layout-eco-netlist); then \
	  set -e; \
	  printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' \
	    $(ECO_RESULTS)/6_final.odb $(ECO_FINAL_NETLIST) > $(LAYOUT_WORK)/write_final_netlist_$(ECO_NAME).tcl; \
	  $(LAYPNR) -no_init -exit $(LAYOUT_WORK)/write_final_netlist_$(ECO_NAME).tcl > $(ECO_LOGS)/write_final_netlist.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/write_final_netlist.log; exit 1; }; \
	  echo "layout: $(ECO_FINAL_NETLIST)"; \
	  $(call stage_done,layout-eco-netlist); \
	fi

layout-eco-picture: layout-eco
	@if ! $(call stage_current,layout-eco-picture); then \
	  $(call layout_picture,$(ECO_RESULTS)/6_final.def,$(LAYOUT_WORK)/ipred_final_$(ECO_NAME).png) \
	    && $(call stage_done,layout-eco-picture); \
	fi

# Rehearsal of a metal-only change on a copy of 1.1: one REVISION bit reconnected to its other tie cell
METAL_NAME ?= $(ECO_NAME)_metal
METAL_RESULTS = $(LAYOUT_WORK)/results/asap7/ipred/$(METAL_NAME)
METAL_LOGS = $(LAYOUT_WORK)/logs/asap7/ipred/$(METAL_NAME)
METAL_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=$(METAL_NAME)
IPRED_FLIP_BIT ?= 0

.PHONY: layout-metal-rehearsal

layout-metal-rehearsal: layout-eco
	@set -e; \
	rm -rf $(METAL_RESULTS); mkdir -p $(METAL_RESULTS) $(METAL_LOGS); \
	cp $(ECO_RESULTS)/5_route.odb $(METAL_RESULTS)/5_eco_base.odb; \
	cp $(ECO_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_eco_base.sdc; \
	cp $(ECO_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc; \
	start=$$(date +%s); \
	$(METAL_MAKE) IPRED_FLIP_BIT=$(IPRED_FLIP_BIT) RUN_SCRIPT=$(ECO_DIR)/metal_flip.tcl RUN_LOG_NAME_STEM=5_metal run \
	  > $(METAL_LOGS)/5_metal.make.log 2>&1; \
	test -f $(METAL_RESULTS)/5_route.odb || { tail -20 $(METAL_LOGS)/5_metal.log; echo "layout-metal-rehearsal: the change failed"; exit 1; }; \
	grep '^metal change' $(METAL_LOGS)/5_metal.log; \
	$(METAL_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(METAL_LOGS)/6_finish.make.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/6_finish.make.log; exit 1; }; \
	test -f $(METAL_RESULTS)/6_final.def && test -f $(METAL_RESULTS)/6_final.gds; \
	echo "layout-metal-rehearsal: $$(( $$(date +%s) - start )) s"

# Equivalence of 1.1's routed netlist with the 1.1 RTL, scan held off
ECO_EQCHECK_DIR ?= $(IPRED_ROOT)/build/eqcheck_final_$(ECO_NAME)
ECO_SYNTH_DIR ?= build/synth_$(ECO_NAME)

.PHONY: layout-eco-equiv

layout-eco-equiv: layout-eco-netlist
	@if ! $(call stage_current,layout-eco-equiv); then \
	  set -e; \
	  mkdir -p $(ECO_EQCHECK_DIR); \
	  $(PYTHON) $(IPRED_ROOT)/tools/eqcheck_job.py $(IPRED_ROOT)/$(ECO_SYNTH_DIR) $(ECO_EQCHECK_DIR) --netlist $(ECO_FINAL_NETLIST); \
	  $(call layout_eqcheck,$(ECO_EQCHECK_DIR)); \
	  $(call stage_done,layout-eco-equiv); \
	fi
