# Behind the clock tree: SRAM clocks back on, small clocks buffered, constraints read again, repair
set block [ord::get_db_block]

# Loads of a clock net that are clock pins of registers or latches
proc ipred_register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc ipred_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets of the tree below a net, through the buffers and inverters that the builder placed
proc ipred_tree_nets {net} {
  set found {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      lappend found $current
      foreach iterm [$current getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Each SRAM clock pin hangs on the register tree of its old clock through two buffers: a twin of the
# parent of the nearest register leaf buffer, beside that parent and driven from the same net, and a
# twin of the leaf buffer beside the SRAM pin. The SRAM is then clocked with the registers around it,
# and the long wire between the two is driven by a tree buffer. Tying the pins to the leaf nets
# themselves loaded those leaves far past the slew limit.
set dbu [$block getDbUnitsPerMicron]
proc ipred_twin {block master name input location} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  # A net named like its cell breaks the written netlist, where both become one identifier.
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $net
}
set index 0
foreach entry $::ipred_sram_clocks {
  lassign $entry inst root_net
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [ipred_tree_nets $root_net] {
    set driver [ipred_driver $net]
    if {$driver eq "" || [llength [ipred_register_clock_pins $net]] == 0} {
      continue
    }
    set location [[$driver getInst] getLocation]
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 751 "No register leaf of [$root_net getName] for [$inst getName]."
  }
  set parent_pin [ipred_driver [[$best findITerm A] getNet]]
  if {$parent_pin eq "" || ![regexp {^BUF} [[[$parent_pin getInst] getMaster] getName]]} {
    utl::error FLW 752 "The leaf buffer [$best getName] before [$inst getName] has no buffer before it."
  }
  set parent [$parent_pin getInst]
  set trunk [ipred_twin $block [$parent getMaster] "ipred_sram_trunk_$index" \
    [[$parent findITerm A] getNet] [$parent getLocation]]
  set leaf [ipred_twin $block [$best getMaster] "ipred_sram_clock_$index" $trunk [list $pin_x $pin_y]]
  $iterm connect $leaf
  utl::report [format "Clock tree: %s/clk behind twins of %s and %s, which stands %.1f um away" \
    [$inst getName] [$parent getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect

# Clock ports: the first cell of each tree stands at the pin, so the long wire to the tree's root
# is driven by a clock buffer and not by the port's weak driver. It is a small one, whose input the
# port's driver can turn within the slew limit.
set port_buffer $::env(IPRED_CLOCK_PORT_BUFFER)
proc ipred_beside_pin {block name} {
  set box [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {min(([$box yMin] + [$box yMax]) / 2.0, [$core yMax] - $dbu) / $dbu}]
  set y [expr {max($y, [$core yMin] / double($dbu) + 1.0)}]
  return [list $x $y]
}
insert_buffer -net [[[$block findBTerm clk] getNet] getName] -buffer_cell $port_buffer \
  -location [ipred_beside_pin $block clk] -buffer_name ipred_clk_port

# A clock port that still drives register clock pins itself gets a buffer,
# because sign-off asks for a built tree on every clock.
set buffer_cell [lindex $::env(IPRED_CLOCK_BUFFERS) end]
set drivers {}
foreach net [$block getNets] {
  set sinks [ipred_register_clock_pins $net]
  if {[llength $sinks] == 0} {
    continue
  }
  set driver [ipred_driver $net]
  if {[llength [$net getBTerms]]} {
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name ipred_clock_root
    utl::report "Clock tree: buffered [$net getName], which drove [llength $sinks] register clock pins itself"
    set kind port
  } elseif {$driver eq ""} {
    set kind none
  } else {
    set kind [regsub {_ASAP7.*$} [[[$driver getInst] getMaster] getName] ""]
  }
  dict incr drivers $kind [llength $sinks]
}
utl::report "Clock tree: register clock pins by driving cell: $drivers"

# Port budgets now count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
source $::env(IPRED_FLOW)/constraints.tcl
set_propagated_clock [all_clocks]

# In shift mode one tester clock drives both ports, so the hclk tree is delayed at its root until its
# registers are clocked with those of clk; otherwise the crossings between the two fail hold in that mode.
# The port budgets count from register clock pins, so they move with it.
estimate_parasitics -placement
set hclk_net [[$block findBTerm hclk] getNet]
set clk_mean [mean_clock_arrival clk slow]
set hclk_mean [mean_clock_arrival hclk slow]
set delay_cells 0
while {$hclk_mean < $clk_mean - $::env(IPRED_CLOCK_BALANCE) && $delay_cells < 24} {
  insert_buffer -net [$hclk_net getName] -buffer_cell $port_buffer \
    -location [ipred_beside_pin $block hclk] -buffer_name ipred_hclk_delay
  estimate_parasitics -placement
  set hclk_mean [mean_clock_arrival hclk slow]
  incr delay_cells
}
utl::report [format "Clock tree: mean arrival clk %.1f, hclk %.1f after %d delay buffers" \
  $clk_mean $hclk_mean $delay_cells]
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
