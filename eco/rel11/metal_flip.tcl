# Metal-only change on a copy of release 1.1: one REVISION bit moves to the other cell of its tie pair
# It starts from the routed database ahead of metal fill, which the finish redoes around the new wire.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_base.odb 5_eco_base.sdc

set block [ord::get_db_block]
set bit $::env(IPRED_FLIP_BIT)
if {$bit >= 8} {
  set pair "u_ahb.u_revision.u_base[expr {$bit - 8}]"
} else {
  set pair "u_ahb.u_revision.u_metal$bit"
}
set high [$block findInst ${pair}_hi]
set low [$block findInst ${pair}_lo]
if {$high eq "NULL" || $low eq "NULL"} {
  utl::error FLW 911 "metal change: no tie pair $pair"
}
set high_pin [$high findITerm H]
set low_pin [$low findITerm L]
if {[$high_pin getNet] ne "NULL"} {
  set net [$high_pin getNet]
  set from $high_pin
  set to $low_pin
} elseif {[$low_pin getNet] ne "NULL"} {
  set net [$low_pin getNet]
  set from $low_pin
  set to $high_pin
} else {
  utl::error FLW 912 "metal change: neither cell of $pair is connected"
}

set cells [llength [$block getInsts]]
global_route -start_incremental
$from disconnect
$to connect $net
set wire [$net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/metal_flip_route_drc.rpt -or_seed 1 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 913 "metal change: nets left unrouted"
}
if {[llength [$block getInsts]] != $cells} {
  utl::error FLW 914 "metal change: the cell count changed"
}
utl::report "metal change: revision bit $bit now on [[$to getInst] getName], net [$net getName] rerouted"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
