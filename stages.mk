# Stages of make and what each one reads, for the stamps in build/stamps
#
# A stage runs when its stamp is missing, when the content of an input, a setting or the stamp of a stage it
# follows has changed, or when one of its outputs is gone or no longer has the digest in its stamp. Dates decide
# nothing.

ifndef STAGE_STAMP

PYTHON ?= python3
STAMP_DIR ?= build/stamps
STAGE_STAMP = $(PYTHON) scripts/stage_stamp.py

# Constraints of the release being built: the mainline's, or the copy that releases 2.0 and earlier read
SDC_DIR ?= constraints
STAGE_SDC = $(wildcard $(SDC_DIR)/*.sdc)

stage_name = $(or $(STAGE_NAME_$(1)),$(1))
stage_args = $(call stage_name,$(1)) --dir $(STAMP_DIR) --inputs $(STAGE_INPUTS_$(1)) \
  --after $(foreach stage,$(STAGE_AFTER_$(1)),$(call stage_name,$(stage))) \
  --settings="$(strip $(STAGE_SETTINGS_$(1)))" --outputs $(STAGE_OUTPUTS_$(1))

# Exit 0 when the stage is up to date
stage_current = $(STAGE_STAMP) current $(call stage_args,$(1))
# Stamp after the stage succeeded
stage_done = $(STAGE_STAMP) done $(call stage_args,$(1))

# Release 1.0 sources
STAGE_INPUTS_rel10-sources = $(REL11_DESIGN) $(REL11_RTL) $(REL10_PATCH) scripts/release_design.py
STAGE_SETTINGS_rel10-sources = $(REL10_REVISION)
STAGE_OUTPUTS_rel10-sources = $(REL10_DIR)/sources.f $(REL10_DIR)/design.json

# Synthesis, from a file list and the files it names, or from a design file and the RTL folder beside it
STAGE_NAME_synth = $(notdir $(SYNTH_DIR))
STAGE_INPUTS_synth = tools/synth.tcl $(if $(filter rtl,$(SYNTH_REGISTER_NAMES)),tools/register_names.tcl) $(STAGE_SDC) \
  $(if $(SYNTH_FILE_LIST),$(SYNTH_FILE_LIST) $$(cat $(SYNTH_FILE_LIST)),$(wildcard $(SYNTH_DESIGN) $(dir $(SYNTH_DESIGN))rtl/*.sv))
STAGE_SETTINGS_synth = $(FLOW_HOME) $(SYNTH_FILE_LIST) $(filter-out tags,$(SYNTH_REGISTER_NAMES))
STAGE_OUTPUTS_synth = $(SYNTH_DIR)/ipred.v

# Layout of release 1.0
# Each stage reads $(LAYOUT_FLOW_DIR)/config.mk and the hooks that it names for the stage.
STAGE_INPUTS_layout-synth = $(LAYOUT_FLOW_DIR)/config.mk $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(STAGE_SDC)
STAGE_SETTINGS_layout-synth = $(FLOW_HOME)
STAGE_OUTPUTS_layout-synth = $(addprefix $(LAYOUT_RESULTS)/,1_synth.odb 1_synth.sdc)

STAGE_AFTER_layout-floorplan = layout-synth
STAGE_INPUTS_layout-floorplan = $(LAYOUT_FLOW_DIR)/config.mk $(addprefix $(LAYOUT_FLOW_DIR)/,floorplan.tcl io_pins.tcl macros.tcl taps.tcl pdn.tcl \
  scan_swap.tcl constraints.tcl) $(STAGE_SDC)
STAGE_OUTPUTS_layout-floorplan = $(addprefix $(LAYOUT_RESULTS)/,2_floorplan.odb 2_floorplan.sdc 2_4_floorplan_pdn.odb)

STAGE_AFTER_layout-place = layout-floorplan
STAGE_INPUTS_layout-place = $(LAYOUT_FLOW_DIR)/config.mk $(addprefix $(LAYOUT_FLOW_DIR)/,slice_place.tcl scan_stitch.tcl place_repair.tcl \
  place_sdc.tcl constraints.tcl) $(wildcard $(LAYOUT_FLOW_DIR)/spares.tcl) $(STAGE_SDC)
STAGE_OUTPUTS_layout-place = $(addprefix $(LAYOUT_RESULTS)/,3_place.odb 3_place.sdc ipred_slices.tsv \
  ipred_scan_chains.tsv)

STAGE_AFTER_layout-cts = layout-place
STAGE_INPUTS_layout-cts = $(LAYOUT_FLOW_DIR)/config.mk $(addprefix $(LAYOUT_FLOW_DIR)/,cts_pre.tcl cts_post.tcl constraints.tcl) $(STAGE_SDC)
STAGE_OUTPUTS_layout-cts = $(addprefix $(LAYOUT_RESULTS)/,4_cts.odb 4_cts.sdc)

STAGE_AFTER_layout-grt = layout-cts
STAGE_INPUTS_layout-grt = $(LAYOUT_FLOW_DIR)/config.mk
STAGE_OUTPUTS_layout-grt = $(addprefix $(LAYOUT_RESULTS)/,5_1_grt.odb 5_1_grt.sdc)

STAGE_AFTER_layout-route = layout-grt
STAGE_INPUTS_layout-route = $(LAYOUT_FLOW_DIR)/config.mk $(wildcard $(LAYOUT_FLOW_DIR)/route_eco.tcl)
STAGE_SETTINGS_layout-route = $(LAYOUT_ROUTE_CORES)
STAGE_OUTPUTS_layout-route = $(addprefix $(LAYOUT_RESULTS)/,5_route.odb 5_route.sdc)

STAGE_AFTER_layout-final = layout-route
STAGE_INPUTS_layout-final = $(LAYOUT_FLOW_DIR)/config.mk $(addprefix $(LAYOUT_FLOW_DIR)/,fill.json final_pre.tcl final_post.tcl)
STAGE_OUTPUTS_layout-final = $(addprefix $(LAYOUT_RESULTS)/,6_final.odb 6_final.def 6_final.gds 6_final.v \
  6_final.spef 6_final.sdc)

# Views of release 1.0's layout
STAGE_AFTER_layout-defs = layout-place
STAGE_SETTINGS_layout-defs = $(LAYOUT_STAGES)
STAGE_OUTPUTS_layout-defs = $(LAYOUT_STAGES:%=$(LAYOUT_RESULTS)/%.def)

STAGE_AFTER_layout-netlist = layout-final
STAGE_OUTPUTS_layout-netlist = $(FINAL_NETLIST)

STAGE_AFTER_layout-final-picture = layout-final
STAGE_INPUTS_layout-final-picture = scripts/layout_picture.tcl
STAGE_OUTPUTS_layout-final-picture = $(LAYOUT_WORK)/ipred_final$(LAYOUT_TAG).png

# Equivalence runs, each stamped once it passed
STAGE_AFTER_synth-equiv = synth
STAGE_INPUTS_synth-equiv = $(EQUIV_JOB)

STAGE_AFTER_layout-equiv = synth layout-place
STAGE_INPUTS_layout-equiv = $(EQUIV_JOB)
STAGE_SETTINGS_layout-equiv = $(EQUIV_AGAINST)

STAGE_AFTER_layout-final-equiv = synth layout-netlist
STAGE_INPUTS_layout-final-equiv = $(EQUIV_JOB)
STAGE_SETTINGS_layout-final-equiv = $(EQUIV_AGAINST)

# Release 1.1: synthesis, tie cells and equivalence, also for the metal rehearsal's sources
STAGE_NAME_synth-rel11 = $(notdir $(REL11_SYNTH_DIR))
STAGE_INPUTS_synth-rel11 = tools/synth.tcl $(STAGE_SDC) $(REL11_SOURCES) \
  $(if $(REL11_FILE_LIST),$(REL11_FILE_LIST) $$(cat $(REL11_FILE_LIST)))
STAGE_SETTINGS_synth-rel11 = $(FLOW_HOME) $(REL11_FILE_LIST)
STAGE_OUTPUTS_synth-rel11 = $(REL11_SYNTH_DIR)/ipred.v

STAGE_NAME_rel11-ties = $(notdir $(REL11_SYNTH_DIR))-ties
STAGE_AFTER_rel11-ties = synth-rel11
STAGE_INPUTS_rel11-ties = scripts/check_revision_ties.py
STAGE_SETTINGS_rel11-ties = $(REL11_REVISION)

STAGE_AFTER_equiv-rel11 = synth-rel11
STAGE_INPUTS_equiv-rel11 = $(EQUIV_JOB)

# Release 1.1 by ECO on the routed database of 1.0
STAGE_AFTER_layout-eco = layout-final
STAGE_INPUTS_layout-eco = $(ECO_DIR)/layout_eco.tcl $(ECO_DIR)/settings.mk
STAGE_SETTINGS_layout-eco = $(ECO_NAME) $(ECO_KEPT_STAGES)
STAGE_OUTPUTS_layout-eco = $(addprefix $(ECO_RESULTS)/,5_route.odb 6_final.odb 6_final.def 6_final.gds 6_final.v \
  6_final.spef 6_final.sdc)

STAGE_AFTER_layout-eco-netlist = layout-eco
STAGE_OUTPUTS_layout-eco-netlist = $(ECO_FINAL_NETLIST)

STAGE_AFTER_layout-eco-picture = layout-eco
STAGE_INPUTS_layout-eco-picture = scripts/layout_picture.tcl
STAGE_OUTPUTS_layout-eco-picture = $(LAYOUT_WORK)/ipred_final_$(ECO_NAME).png

STAGE_AFTER_layout-eco-spares-picture = layout-eco
STAGE_INPUTS_layout-eco-spares-picture = scripts/spares_picture.py
STAGE_OUTPUTS_layout-eco-spares-picture = build/layout/ipred_spares_rel11.png

STAGE_AFTER_layout-eco-equiv = synth-rel11 layout-eco-netlist
STAGE_INPUTS_layout-eco-equiv = $(EQUIV_JOB)

# Hand-off views of a release, one stamp a release
STAGE_NAME_handoff = handoff-$(HANDOFF_RELEASE)
STAGE_AFTER_handoff = $(HANDOFF_AFTER)
STAGE_INPUTS_handoff = $(wildcard scripts/handoff_*) scripts/layout_data.py scripts/check_pin_order.py \
  doc/interface.rst $(HANDOFF_SDC_DIR)/check.tcl $(wildcard $(HANDOFF_SDC_DIR)/*.sdc)
STAGE_SETTINGS_handoff = $(HANDOFF_RESULTS) $(HANDOFF_PREVIOUS) $(HANDOFF_CORNERS) $(HANDOFF_MODES) $(filter-out eco,$(HANDOFF_COMPARE_MODE)) \
  $(filter-out 5.0,$(HANDOFF_GUARD_PS))
STAGE_OUTPUTS_handoff = $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)

endif
