# Setup repair on the placed netlist, slow corner, before detailed placement legalizes it
estimate_parasitics -placement
repair_timing_helper -setup

source $::env(IPRED_FLOW)/spares.tcl
