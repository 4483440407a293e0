# Setup endpoints of a placed or routed stage under a slack (0 by default), one line each: slack, startpoint, endpoint
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IPRED_PATHS_STAGE).odb $::env(IPRED_PATHS_SDC)

if {![string match 3_* $::env(IPRED_PATHS_STAGE)]} {
  set_propagated_clock [all_clocks]
}
set spef $::env(RESULTS_DIR)/6_final.spef
if {[string match 6_* $::env(IPRED_PATHS_STAGE)] && [file exists $spef]} {
  read_spef $spef
} elseif {[string match 5_* $::env(IPRED_PATHS_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_tns
report_wns

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(IPRED_PATHS_SLACK)]
set channel [open $::env(IPRED_PATHS_OUT) w]
foreach path $paths {
  puts $channel [join [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
}
close $channel

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1
