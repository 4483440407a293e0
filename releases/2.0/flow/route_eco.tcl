# After detailed routing: hold of rst_n in test mode, on the routed database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef

proc ipred_route_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Test-mode hold of rst_n
# In sign-off's shift and scan modes rst_n is a tester input that changes from 0 to a fifth of the tester period
# after clk's edge at the registers' mean arrival, and its hold is checked into every register that it reaches.
# The build's constraints leave its hold out (reset_build.sdc), so no earlier repair saw these paths, and the
# synchronizer's first stage, which stands next to the pin, can be short. On the extracted wires, rst_n gets the
# tester's earliest arrival here, and each end of rst_n short of the flow's hold margin gets buffers in front of
# it, one at a time, until it holds the margin. The clocks' periods do not enter a hold check, so the functional
# clocks of this session serve. Only the new buffers are legalized, and the nets that they split are routed again.
source /opt/signoff/sdc.tcl
set reset_port [get_ports rst_n]
set reset_margin $::env(IPRED_ROUTE_RESET_HOLD_MARGIN)
set reset_buffer BUFx2_ASAP7_75t_R
set reset_buffers_max 6

proc ipred_reset_short_ends {port margin} {
  find_timing_paths -from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $margin
}

proc ipred_reset_report {label port margin} {
  set ends [find_timing_paths -from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  set short [llength [ipred_reset_short_ends $port $margin]]
  utl::report [format "Route ECO %s: rst_n test-mode hold at %d ends, worst %.2f ps at %s, %d short of %s ps" \
    $label [llength $ends] [lindex $worst 0] [lindex $worst 1] $short $margin]
}

ipred_route_extract $spef
unset_path_exceptions -hold -from $reset_port
# The tree is built, so the window counts from the registers' mean clock arrival, as sign-off's does
set ::clock_tree_built 1
set reset_edge [at_mean_arrival clk]
if {"-reference_pin" ni $reset_edge} {
  utl::error FLW 822 "Route ECO: no clock arrival at the clk registers to count rst_n's window from"
}
set_input_delay {*}$reset_edge -min 0 $reset_port
ipred_reset_report "before" $reset_port $reset_margin

set short_ends [ipred_reset_short_ends $reset_port $reset_margin]
if {[llength $short_ends] > 0} {
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set index 0
  set touched {}
  foreach end $short_ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $end slack]
    set count 0
    while {$slack < $reset_margin} {
      if {$count == $reset_buffers_max} {
        utl::error FLW 821 "Route ECO: $name still holds only $slack ps after $count buffers"
      }
      set iterm [$block findITerm $name]
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -load_pins $pin -buffer_cell $reset_buffer -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name ipred_reset_hold_$index -net_name ipred_reset_hold_$index
      # The end's pin is now on the new buffer's output net, whose name the tool may have suffixed
      set net [$iterm getNet]
      dict set touched [$net getName] $net
      incr index
      incr count
      set slack [get_property [find_timing_paths -from $reset_port -to $pin -path_delay min] slack]
    }
    utl::report [format "Route ECO: %s padded with %d buffers, %.2f ps before routing" $name $count $slack]
  }

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  ipred_route_extract $spef
  ipred_reset_report "after" $reset_port $reset_margin
} else {
  utl::report "Route ECO: every end of rst_n holds the margin of $reset_margin ps in test mode; no buffer added."
}
