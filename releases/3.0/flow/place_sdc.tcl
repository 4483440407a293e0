# Placed design's constraints: the flow copies those of the floorplan, from before the scan chains
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(IPRED_FLOW)/constraints.tcl
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_place.sdc.new
