# After detailed routing: setup repair on the routed database, timed on the extracted wires, and two mends
# of the routed layout that sign-off's electrical check asks for
# At 833 ps a layout can end a few ps short of setup on paths that met at global route, so the routed nets
# are extracted and setup is repaired at the slow corner with a margin for sign-off's own extraction. Then
# each REVISION tie pair whose driving cell stands far from the loads of its bit moves beside them (a tie
# cell 330 um away slewed at 369 ps against the 320 ps limit), and each port that meets logic gets a buffer
# of its own (the placement's repair had put a flop's D pin on the hwrite port net). Only new, resized and
# moved cells are legalized, and the nets of every changed cell are routed again. Hold is reported before
# and after. Last, the paths from rst_n get the hold that sign-off checks in test mode (below).
set block [ord::get_db_block]
set margin $::env(IPRED_ROUTE_SETUP_MARGIN)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef

proc ipred_route_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc ipred_route_slack {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::report [format "Route ECO %s: setup WNS %.2f ps, TNS %.1f ps, hold WNS %.2f ps" $label \
    [expr {$setup * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {$hold * 1e12}]]
  return $setup
}

set tie_reach [expr {$::env(IPRED_ROUTE_TIE_REACH) * [$block getDbUnitsPerMicron]}]
set port_buffer BUFx2_ASAP7_75t_R

ipred_route_extract $spef
set before_setup [ipred_route_slack "before"]

# Each cell's master and place before the changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
if {$before_setup * 1e12 < $margin} {
  # Pins and logic stay, so that only the repaired cells' own nets change
  repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
} else {
  utl::report "Route ECO: setup already holds the margin of $margin ps; no setup repair."
}

# REVISION tie pairs: the cell that drives a bit goes to the nearest of its loads, and the open cell of the
# pair beside it, as the placement step puts them
set moved_ties 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*u_revision\.u_(base|metal)[0-9]+)_hi$} [$inst getName] -> stem]} {
    continue
  }
  set low [$block findInst ${stem}_lo]
  # The cell whose output reaches input pins drives the bit; the other one's output is open
  set used ""
  set loads {}
  foreach cell [list $inst $low] {
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set used $cell
          lappend loads $load
        }
      }
    }
  }
  if {$used eq ""} {
    continue
  }
  set open [expr {$used eq $inst ? $low : $inst}]
  lassign [$used getLocation] x y
  set nearest ""
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $lx $ly]
    }
  }
  if {$nearest eq "" || [lindex $nearest 0] <= $tie_reach} {
    continue
  }
  lassign $nearest distance lx ly
  $used setLocation $lx $ly
  $open setLocation [expr {$lx + [[$used getMaster] getWidth]}] $ly
  $used setPlacementStatus PLACED
  $open setPlacementStatus PLACED
  utl::report [format "Route ECO: %s moved %.1f um to its load" [$used getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  incr moved_ties
}

# Ports: an input whose net reaches a pin other than a buffer's or an inverter's, or an output whose net
# also feeds logic, gets a buffer beside its pin
set index 0
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[$port getIoType] eq "INPUT"} {
    set logic [lmap iterm $loads {expr {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
    if {[llength $logic] == 0} {
      continue
    }
    set pins [lmap iterm $logic {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  } elseif {[$port getIoType] eq "OUTPUT" && [llength $loads] > 0} {
    set pins [get_ports [$port getName]]
  } else {
    continue
  }
  set box [$port getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set py [expr {min(max($py, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
  insert_buffer -load_pins $pins -buffer_cell $port_buffer -location [list $px $py] \
    -buffer_name ipred_port_eco_$index -net_name ipred_port_eco_$index
  utl::report "Route ECO: [$port getName] buffered at ($px, $py)"
  incr index
}
utl::report "Route ECO: $moved_ties REVISION tie cells moved, $index ports buffered"

# Unchanged cells stay where they are while the new, resized and moved ones are legalized
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "Route ECO: [llength $changed] cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route {*}$::all_args

ipred_route_extract $spef
ipred_route_slack "after"

# Test-mode hold of rst_n
# In sign-off's shift and scan modes rst_n is a tester input that changes from 0 to a fifth of the tester period
# after clk's edge at the registers' mean arrival, and its hold is checked into every register that it reaches.
# The build's constraints leave its hold out (reset_build.sdc), so no earlier repair saw these paths, and the
# synchronizer's first stage, which stands next to the pin, can be short. On the wires extracted above, rst_n gets the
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
