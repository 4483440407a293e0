# Layout through detailed placement: OpenROAD-flow-scripts driven by laypnr
#
#   make -f tools/flow.mk layout-place      floorplan, macros, pins, grid, scan, placement
#   make -f tools/flow.mk layout-ir         static drop of the supply grid
#   make -f tools/flow.mk layout-defs       a DEF beside each stage's database
#   make -f tools/flow.mk layout-picture    PNG of the placed design
#   make -f tools/flow.mk layout-check      floorplan and scan targets on the placed DEF

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
PYTHON ?= python3
# Taken when this file is read, since a later include would move the last makefile read
ifndef IPRED_ROOT
IPRED_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif

LAYOUT_WORK ?= $(IPRED_ROOT)/build/layout
LAYOUT_NETLIST ?= $(IPRED_ROOT)/build/synth/ipred.v
LAYOUT_SDC ?= $(IPRED_ROOT)/$(SDC_DIR)/ipred_flow.sdc
# Settings and hooks of the release, its results folder, and the suffix of the files it writes beside them
LAYOUT_FLOW_DIR ?= flow
LAYOUT_VARIANT ?= base
LAYOUT_TAG ?=
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/ipred/$(LAYOUT_VARIANT)
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/ipred/$(LAYOUT_VARIANT)
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/ipred/$(LAYOUT_VARIANT)

# laypnr reads the flow's Tcl and writes databases that only it can read
# The constraints source their parts by paths from the project root.
# The flow's do- targets name no order among themselves (route, then fill), so its make runs them one at a
# time (-j1) also when this make runs with -j: under make -j2, fill had read the routed database before the
# router wrote it.
LAYOUT_MAKE = cd $(IPRED_ROOT) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(IPRED_ROOT)/$(LAYOUT_FLOW_DIR)/config.mk \
  FLOW_VARIANT=$(LAYOUT_VARIANT) \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(LAYOUT_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) \
  SDC_FILE=$(LAYOUT_SDC)

include $(IPRED_ROOT)/stages.mk

LAYOUT_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

.PHONY: layout-final-equiv layout-paths layout-equiv layout-synth layout-floorplan layout-place layout-cts layout-grt layout-route layout-final layout-final-picture layout-netlist layout-ir layout-defs layout-picture layout-check layout-clean

# Each stage is guarded by its stamp and runs the flow's do- steps, which look at no dates. A stage that runs
# first removes its own files and those of every later stage, so no result of an older run is taken up.
LAYOUT_ORDER = layout-synth layout-floorplan layout-place layout-cts layout-grt layout-route layout-final
LAYOUT_FILES_layout-synth = 1_* clock_period.txt
LAYOUT_FILES_layout-floorplan = 2_*
LAYOUT_FILES_layout-place = 3_* ipred_slices.tsv ipred_scan_chains.tsv
LAYOUT_FILES_layout-cts = 4_*
LAYOUT_FILES_layout-grt = 5_1_* 5_global_route.rpt route.guide congestion*.rpt grt_antennas.log
LAYOUT_FILES_layout-route = 5_2_* 5_3_* 5_route* drt_antennas.log
LAYOUT_FILES_layout-final = 6_*

layout_from = $(if $(filter $(1),$(firstword $(2))),$(2),$(if $(2),$(call layout_from,$(1),$(wordlist 2,$(words $(2)),$(2)))))
layout_clear = for dir in $(LAYOUT_RESULTS) $(LAYOUT_LOGS) $(LAYOUT_REPORTS); do \
  if [ -d $$dir ]; then ( cd $$dir && rm -rf $(foreach stage,$(call layout_from,$(1),$(LAYOUT_ORDER)),$(LAYOUT_FILES_$(stage))) ); fi; \
  done

layout-synth:
	@test -f $(LAYOUT_NETLIST) || { echo "layout: no netlist at $(LAYOUT_NETLIST)"; exit 1; }
	@test -f $(LAYOUT_SDC) || { echo "layout: no constraints at $(LAYOUT_SDC)"; exit 1; }
	@if ! $(call stage_current,layout-synth); then \
	  set -e; \
	  $(call layout_clear,layout-synth); \
	  $(LAYOUT_MAKE) do-yosys-canonicalize do-yosys do-1_synth; \
	  $(call stage_done,layout-synth); \
	fi

layout-floorplan: layout-synth
	@if ! $(call stage_current,layout-floorplan); then \
	  set -e; \
	  $(call layout_clear,layout-floorplan); \
	  $(LAYOUT_MAKE) do-floorplan; \
	  $(call stage_done,layout-floorplan); \
	fi

# The flow hands on the floorplan's constraints as 3_place.sdc; the scan chains need them read again.
LAYOUT_PLACE_SDC_MARK = \# Constraints read again on the stitched netlist

layout-place: layout-floorplan
	@if ! $(call stage_current,layout-place); then \
	  set -e; \
	  $(call layout_clear,layout-place); \
	  $(LAYOUT_MAKE) do-place; \
	  $(LAYOUT_MAKE) RUN_SCRIPT=$(IPRED_ROOT)/$(LAYOUT_FLOW_DIR)/place_sdc.tcl RUN_LOG_NAME_STEM=3_place_sdc run \
	    > $(LAYOUT_LOGS)/3_place_sdc.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/3_place_sdc.log; exit 1; }; \
	  { echo "$(LAYOUT_PLACE_SDC_MARK)"; cat $(LAYOUT_RESULTS)/3_place.sdc.new; } > $(LAYOUT_RESULTS)/3_place.sdc; \
	  rm $(LAYOUT_RESULTS)/3_place.sdc.new; \
	  echo "layout: $(LAYOUT_RESULTS)/3_place.sdc read again on the stitched netlist"; \
	  $(call stage_done,layout-place); \
	fi

# Clock trees, routing and the finished layout, each from the stage before.
# The detailed router takes more threads than the other steps. A release whose flow settings hold
# route_eco.tcl runs it on the routed database before fill; earlier releases have none.
LAYOUT_ROUTE_ECO = $(if $(wildcard $(IPRED_ROOT)/$(LAYOUT_FLOW_DIR)/route_eco.tcl),POST_DETAIL_ROUTE_TCL=$(IPRED_ROOT)/$(LAYOUT_FLOW_DIR)/route_eco.tcl)
LAYOUT_ROUTE_CORES ?= 6

layout-cts: layout-place
	@if ! $(call stage_current,layout-cts); then \
	  set -e; \
	  $(call layout_clear,layout-cts); \
	  $(LAYOUT_MAKE) do-cts; \
	  $(call stage_done,layout-cts); \
	fi

layout-grt: layout-cts
	@if ! $(call stage_current,layout-grt); then \
	  set -e; \
	  $(call layout_clear,layout-grt); \
	  $(LAYOUT_MAKE) do-5_1_grt; \
	  $(call stage_done,layout-grt); \
	fi

layout-route: layout-grt
	@if ! $(call stage_current,layout-route); then \
	  set -e; \
	  $(call layout_clear,layout-route); \
	  $(LAYOUT_MAKE) NUM_CORES=$(LAYOUT_ROUTE_CORES) $(LAYOUT_ROUTE_ECO) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc; \
	  $(call stage_done,layout-route); \
	fi

layout-final: layout-route
	@if ! $(call stage_current,layout-final); then \
	  set -e; \
	  $(call layout_clear,layout-final); \
	  $(LAYOUT_MAKE) do-finish do-gds; \
	  $(call stage_done,layout-final); \
	fi

# Static drop of the grid on the placed design
layout-ir:
	$(LAYOUT_MAKE) RUN_SCRIPT=$(IPRED_ROOT)/$(LAYOUT_FLOW_DIR)/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate run

# One DEF a stage, written by laypnr from its own database
layout-defs: layout-place
	@if ! $(call stage_current,layout-defs); then \
	  for stage in $(LAYOUT_STAGES); do \
	    printf 'read_db %s\nwrite_def %s\n' $(LAYOUT_RESULTS)/$$stage.odb $(LAYOUT_RESULTS)/$$stage.def \
	      > $(LAYOUT_RESULTS)/write_def.tcl; \
	    $(LAYPNR) -no_init -exit $(LAYOUT_RESULTS)/write_def.tcl > $(LAYOUT_LOGS)/$$stage.def.log 2>&1 \
	      || { echo "layout: DEF of $$stage failed, see $(LAYOUT_LOGS)/$$stage.def.log"; exit 1; }; \
	    echo "layout: $(LAYOUT_RESULTS)/$$stage.def"; \
	  done; \
	  $(call stage_done,layout-defs); \
	fi

LAYOUT_PICTURE_DEF ?= $(LAYOUT_RESULTS)/3_5_place_dp.def
LAYOUT_PICTURE ?= $(LAYOUT_WORK)/ipred_placed.png

# $(1) DEF, $(2) PNG
layout_picture = QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(1) LAYOUT_PNG=$(2) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(OPENROAD) -no_init -no_splash -exit $(IPRED_ROOT)/scripts/layout_picture.tcl

layout-picture:
	$(call layout_picture,$(LAYOUT_PICTURE_DEF),$(LAYOUT_PICTURE))

# PNG of the routed layout
layout-final-picture: layout-final
	@if ! $(call stage_current,layout-final-picture); then \
	  $(call layout_picture,$(LAYOUT_RESULTS)/6_final.def,$(LAYOUT_WORK)/ipred_final$(LAYOUT_TAG).png) \
	    && $(call stage_done,layout-final-picture); \
	fi

# Final netlist for equivalence and sign-off, without fill, tap and other cells that have no function
FINAL_NETLIST ?= $(LAYOUT_WORK)/ipred_final$(LAYOUT_TAG).v

layout-netlist: layout-final
	@if ! $(call stage_current,layout-netlist); then \
	  set -e; \
	  printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' \
	    $(LAYOUT_RESULTS)/6_final.odb $(FINAL_NETLIST) > $(LAYOUT_WORK)/write_final_netlist$(LAYOUT_TAG).tcl; \
	  $(LAYPNR) -no_init -exit $(LAYOUT_WORK)/write_final_netlist$(LAYOUT_TAG).tcl > $(LAYOUT_LOGS)/write_final_netlist.log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/write_final_netlist.log; exit 1; }; \
	  echo "layout: $(FINAL_NETLIST)"; \
	  $(call stage_done,layout-netlist); \
	fi

# Utilization and aspect ranges of the part when not the specification's
# (--utilization-range 58 60 --aspect-range 2.0 2.1 for the compact part)
LAYOUT_CHECK_FIGURES ?=

layout-check:
	$(PYTHON) $(IPRED_ROOT)/scripts/check_floorplan.py \
	  --config $(IPRED_ROOT)/$(LAYOUT_FLOW_DIR)/config.mk \
	  --start-def $(LAYOUT_RESULTS)/2_4_floorplan_pdn.def \
	  --def $(LAYOUT_RESULTS)/3_5_place_dp.def \
	  --slices $(LAYOUT_RESULTS)/ipred_slices.tsv \
	  $(LAYOUT_CHECK_FIGURES)

layout-clean:
	rm -rf $(LAYOUT_WORK)

# eqcheck refuses a path through a link, so it runs in the real folder behind build/. Only exit 0 passes.
EQUIV_JOB ?= tools/eqcheck_job.py
layout_eqcheck = ( cd $$(realpath $(1)) && status=0 && { eqcheck --config job.yaml > run.log 2>&1 || status=$$?; } \
  && tail -n 1 run.log && exit $$status )

# Equivalence of the placed netlist (scan flops, repair buffers) with the RTL, scan held off
PLACED_NETLIST ?= $(LAYOUT_WORK)/ipred_placed$(LAYOUT_TAG).v
SYNTH_DIR ?= build/synth
EQCHECK_PLACED_DIR ?= $(IPRED_ROOT)/build/eqcheck_placed$(LAYOUT_TAG)
# --against-synthesis proves a layout netlist against the synthesized one, for netlists whose registers gatesyn's
# hints do not name
EQUIV_AGAINST ?=

layout-equiv: layout-place
	@if ! $(call stage_current,layout-equiv); then \
	  set -e; \
	  mkdir -p $(EQCHECK_PLACED_DIR); \
	  printf 'read_db %s\nwrite_verilog %s\n' $(LAYOUT_RESULTS)/3_5_place_dp.odb $(PLACED_NETLIST) > $(LAYOUT_WORK)/write_netlist$(LAYOUT_TAG).tcl; \
	  $(LAYPNR) -no_init -exit $(LAYOUT_WORK)/write_netlist$(LAYOUT_TAG).tcl > $(LAYOUT_LOGS)/write_netlist.log 2>&1; \
	  $(PYTHON) $(IPRED_ROOT)/tools/eqcheck_job.py $(IPRED_ROOT)/$(SYNTH_DIR) $(EQCHECK_PLACED_DIR) --netlist $(PLACED_NETLIST) $(EQUIV_AGAINST); \
	  $(call layout_eqcheck,$(EQCHECK_PLACED_DIR)); \
	  $(call stage_done,layout-equiv); \
	fi

# Failing setup endpoints of a stage, grouped by unit
IPRED_PATHS_STAGE ?= 3_5_place_dp
IPRED_PATHS_SDC ?= 3_place.sdc
IPRED_PATHS_OUT ?= $(LAYOUT_WORK)/$(IPRED_PATHS_STAGE)_paths.tsv
IPRED_PATHS_SLACK ?= 0

layout-paths:
	$(LAYOUT_MAKE) RUN_SCRIPT=$(IPRED_ROOT)/$(LAYOUT_FLOW_DIR)/report_paths.tcl RUN_LOG_NAME_STEM=paths_$(IPRED_PATHS_STAGE) \
	  IPRED_PATHS_STAGE=$(IPRED_PATHS_STAGE) IPRED_PATHS_SDC=$(IPRED_PATHS_SDC) IPRED_PATHS_SLACK=$(IPRED_PATHS_SLACK) \
	  IPRED_PATHS_OUT=$(IPRED_PATHS_OUT) run > $(LAYOUT_WORK)/paths_$(IPRED_PATHS_STAGE).log 2>&1 \
	  || { tail -20 $(LAYOUT_WORK)/paths_$(IPRED_PATHS_STAGE).log; exit 1; }
	@grep -E '^(tns|wns)' $(LAYOUT_WORK)/paths_$(IPRED_PATHS_STAGE).log
	$(PYTHON) $(IPRED_ROOT)/scripts/paths_by_unit.py $(IPRED_PATHS_OUT)

# Equivalence of the routed netlist with the RTL, scan held off
EQCHECK_FINAL_DIR ?= $(IPRED_ROOT)/build/eqcheck_final$(LAYOUT_TAG)

layout-final-equiv: layout-netlist
	@if ! $(call stage_current,layout-final-equiv); then \
	  set -e; \
	  mkdir -p $(EQCHECK_FINAL_DIR); \
	  $(PYTHON) $(IPRED_ROOT)/tools/eqcheck_job.py $(IPRED_ROOT)/$(SYNTH_DIR) $(EQCHECK_FINAL_DIR) --netlist $(FINAL_NETLIST) $(EQUIV_AGAINST); \
	  $(call layout_eqcheck,$(EQCHECK_FINAL_DIR)); \
	  $(call stage_done,layout-final-equiv); \
	fi
