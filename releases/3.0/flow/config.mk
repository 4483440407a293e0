# ipred layout settings for the ASAP7 flow

IPRED_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export IPRED_FLOW := $(IPRED_ROOT)/flow

# Design
export PLATFORM = asap7
export DESIGN_NAME = ipred
export DESIGN_NICKNAME = ipred
export SYNTH_NETLIST_FILES ?= $(IPRED_ROOT)/build/synth/ipred.v
export SDC_FILE ?= $(IPRED_ROOT)/constraints/ipred_flow.sdc
# The flow drops SDC_FILE after synthesis; hooks read the constraints again through this one.
export IPRED_SDC = $(SDC_FILE)

# Libraries
# The flow takes the flops and clock buffers from the first Vt, as synthesis does.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
IPRED_MACROS = fakeram_256x128 fakeram7_256x32 fakeram7_64x256
IPRED_MACRO_LIBS = $(foreach macro,$(IPRED_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(IPRED_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(IPRED_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(IPRED_MACRO_LIBS)

# The platform assigns this list after reading us, so only an override holds.
# DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
export IPRED_UTILIZATION = 52
# Release 1.1's outline, which the SoC has integrated; the utilization then only reports
export IPRED_DIE = 340.578 191.160
export IPRED_ASPECT = 1.8
export IPRED_CORE_MARGIN = 2.16
export FOOTPRINT_TCL = $(IPRED_FLOW)/io_pins.tcl
export IPRED_PIN_LAYER = M5
export MACRO_PLACEMENT_TCL = $(IPRED_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export IPRED_CHANNEL_MIN = 14
export TAPCELL_TCL = $(IPRED_FLOW)/taps.tcl
export IPRED_TAP_DISTANCE = 20
export PDN_TCL = $(IPRED_FLOW)/pdn.tcl

# Hooks
export PRE_FLOORPLAN_TCL = $(IPRED_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(IPRED_FLOW)/scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL = $(IPRED_FLOW)/slice_place.tcl
export PRE_RESIZE_TCL = $(IPRED_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(IPRED_FLOW)/place_repair.tcl

# Scan
export IPRED_SCAN_CHAINS = 16
export IPRED_SYNC_FIRST_STAGE = _sync[./]stage1
export IPRED_LOCKUP_CELL = DLLx1

# Bit slices: lane index and bit index of each lane pipeline register
export IPRED_LANES = 8
export IPRED_SLICE_PATTERN = ^u_datapath[./]u_lane[^0-9]*([0-9]+)[^0-9].*\[([0-9]+)\]
export IPRED_SLICE_MARGIN = 4.32

# Placement
export PLACE_DENSITY = 0.62
export OR_SEED = 1

# Spare clusters on a square grid, so that every point of the core is within about 30 um of one,
# and one more at the cell centroid of each control unit
export IPRED_SPARE_PITCH = 40
export IPRED_SPARE_UNITS = u_ahb u_intake u_sequencer u_stores
export IPRED_SPARE_MACRO_CLEARANCE = 3

# Drop estimate: typical supply, flat input activity
export IPRED_IR_SUPPLY = 0.7
export IPRED_IR_ACTIVITY = 0.2

# Clock tree: LVT buffers of x8 and up, skew bounded for the port budgets, repair in the post-tree hook
export IPRED_CLOCK_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export IPRED_CLOCK_PORT_BUFFER = BUFx4f_ASAP7_75t_L
export IPRED_CLOCK_LEAF_SIZE = 24
export CTS_ARGS = -buf_list {$(IPRED_CLOCK_BUFFERS)} -max_skew 30 -sink_clustering_size $(IPRED_CLOCK_LEAF_SIZE)
export PRE_CTS_TCL = $(IPRED_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(IPRED_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export IPRED_CLOCK_BALANCE = 10
export IPRED_CLOCK_SLEW_TARGET = 62
export IPRED_CLOCK_SIZES = $(IPRED_CLOCK_BUFFERS) BUFx24_ASAP7_75t_L
export IPRED_SRAM_CLOCK_REACH = 60
# Tree levels that the SRAM trunk twin climbs for the SRAM's own clock gate
export IPRED_SRAM_GATE_LEVELS = 1
# The macros' placement halo, which the flow does not hand to the tree stage
export IPRED_SRAM_CLOCK_CLEARANCE = 2.16
export HOLD_SLACK_MARGIN = 15

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Setup repair on the routed database (route_eco.tcl): the setup slack in ps that it aims for on the flow's
# extraction
export IPRED_ROUTE_SETUP_MARGIN = 15
# Distance in um beyond which a REVISION tie cell moves to the nearest load of its bit
export IPRED_ROUTE_TIE_REACH = 20
# Hold margin in ps for rst_n's test-mode paths on the routed database (route_eco.tcl): the flow's own, which
# the route step does not receive
export IPRED_ROUTE_RESET_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Finishing: metal fill, M8 and M9 resistance for the final report, GDS without the SRAM views
export USE_FILL = 1
export FILL_CONFIG = $(IPRED_FLOW)/fill.json
export PRE_FINAL_REPORT_TCL = $(IPRED_FLOW)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(IPRED_FLOW)/final_post.tcl
export GDS_ALLOW_EMPTY = fakeram.*

export NUM_CORES = 4
