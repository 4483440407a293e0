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

# Each SRAM's clock gate hangs on the register tree of its old clock through a twin of the parent of the
# nearest register leaf buffer, beside that parent and driven from the same net, and the gate drives a
# twin of the leaf buffer beside the SRAM pin. The SRAM is then clocked with the registers around it,
# the long wire to the gate is driven by a tree buffer, and the leaf twin stops with the gate. Tying
# the SRAM pins to the leaf nets themselves loaded those leaves far past the slew limit.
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

# A long wire between the twins gets repeaters. With the whole wire on one twin, an SRAM 136 um from
# its register leaf broke the clock-path slew limit at the far twin, and the SRAM clock pin is too
# heavy to hang at the end of a long wire instead. A repeater that would fall on a macro slides
# along the line to the nearest place clear of it.
set ipred_macro_boxes {}
set halo [expr {round($::env(IPRED_SRAM_CLOCK_CLEARANCE) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ipred_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc ipred_clear_point {boxes from to fraction} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  for {set offset 0} {$offset <= 50} {incr offset} {
    foreach sign {1 -1} {
      set f [expr {$fraction + $sign * $offset * 0.01}]
      if {$f < 0.0 || $f > 1.0} {
        continue
      }
      set x [expr {round($from_x + ($to_x - $from_x) * $f)}]
      set y [expr {round($from_y + ($to_y - $from_y) * $f)}]
      set clear 1
      foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $x $y]
      }
    }
  }
  return $to
}
set reach [expr {$::env(IPRED_SRAM_CLOCK_REACH) * $dbu}]
set repeater_master [[ord::get_db] findMaster [lindex $::env(IPRED_CLOCK_BUFFERS) end]]

set gate_levels $::env(IPRED_SRAM_GATE_LEVELS)
set index 0
foreach entry $::ipred_sram_clocks {
  lassign $entry inst gate root_net
  set iterm [$inst findITerm clk]
  set gated_net [$iterm getNet]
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

  # Each repeater and the gate are one cell more than the registers have below the same net, so the
  # trunk twin climbs one tree level for the gate and one for each repeater that its own wire needs.
  set levels 0
  while 1 {
    lassign [$parent getLocation] trunk_x trunk_y
    set length [expr {abs($trunk_x - $pin_x) + abs($trunk_y - $pin_y)}]
    set repeaters [expr {max(0, int(ceil($length / double($reach))) - 1)}]
    if {$repeaters + $gate_levels <= $levels} {
      break
    }
    set above [ipred_driver [[$parent findITerm A] getNet]]
    if {$above eq "" || ![regexp {^BUF} [[[$above getInst] getMaster] getName]]} {
      break
    }
    set parent [$above getInst]
    incr levels
  }
  set trunk [ipred_twin $block [$parent getMaster] "ipred_sram_trunk_$index" \
    [[$parent findITerm A] getNet] [$parent getLocation]]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set location [ipred_clear_point $ipred_macro_boxes [list $trunk_x $trunk_y] [list $pin_x $pin_y] \
      [expr {$step / double($repeaters + 1)}]]
    set trunk [ipred_twin $block $repeater_master "ipred_sram_repeater_${index}_$step" $trunk $location]
  }
  [$gate findITerm CLK] connect $trunk
  $gated_net setSigType CLOCK
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  set leaf [ipred_twin $block [$best getMaster] "ipred_sram_clock_$index" $gated_net [list $pin_x $pin_y]]
  $iterm disconnect
  $iterm connect $leaf
  utl::report [format "Clock tree: %s/clk behind %s and twins of %s and %s, which stands %.1f um away, %d levels up and %d repeaters" \
    [$inst getName] [$gate getName] [$parent getName] [$best getName] [expr {$best_distance / double($dbu)}] $levels $repeaters]
  incr index
}
global_connect

# Clock ports: the first cell of each tree stands at the pin, so the long wire to the tree's root
# is driven by a clock buffer and not by the port's weak driver. It is a small one, whose input the
# port's driver can turn within the slew limit.
set port_buffer $::env(IPRED_CLOCK_PORT_BUFFER)
proc ipred_beside_pin {block name {inward 0.0}} {
  set box [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {min(([$box yMin] + [$box yMax]) / 2.0, [$core yMax] - $dbu) / $dbu}]
  set y [expr {max($y, [$core yMin] / double($dbu) + 1.0)}]
  if {$y > ([$core yMin] + [$core yMax]) / 2.0 / $dbu} {
    set y [expr {$y - $inward}]
  } else {
    set y [expr {$y + $inward}]
  }
  return [list $x $y]
}
foreach port {clk hclk} {
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell $port_buffer \
    -location [ipred_beside_pin $block $port] -buffer_name ipred_${port}_port
}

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
# The delay cells follow the port buffer and stand a few rows inward, so that legalizing them
# leaves the port buffer at its pin: 12 um of wire on the port net broke the slew limit there.
estimate_parasitics -placement
set hclk_port_buffer [[lindex [[[$block findBTerm hclk] getNet] getITerms] 0] getInst]
set hclk_net [[$hclk_port_buffer findITerm Y] getNet]
set clk_mean [mean_clock_arrival clk slow]
set hclk_mean [mean_clock_arrival hclk slow]
set delay_cells 0
while {$hclk_mean < $clk_mean - $::env(IPRED_CLOCK_BALANCE) && $delay_cells < 24} {
  insert_buffer -net [$hclk_net getName] -buffer_cell $port_buffer \
    -location [ipred_beside_pin $block hclk 3.0] -buffer_name ipred_hclk_delay
  estimate_parasitics -placement
  set hclk_mean [mean_clock_arrival hclk slow]
  incr delay_cells
}
utl::report [format "Clock tree: mean arrival clk %.1f, hclk %.1f after %d delay buffers" \
  $clk_mean $hclk_mean $delay_cells]

# Clock-path slew: the tree builder sizes for the library's limit, far above the constraints'.
# A tree buffer whose loads see more than the target at the slow corner is sized up along the
# buffer list; the target leaves room for the routed wires, which read up to 10 ps slower.
set slew_target $::env(IPRED_CLOCK_SLEW_TARGET)
set buffer_list $::env(IPRED_CLOCK_SIZES)
set db [ord::get_db]

for {set round 1} {$round <= 3} {incr round} {
  set resized {}
  set over 0
  foreach net [$block getNets] {
    set driver [ipred_driver $net]
    if {$driver eq "" || [lsearch -exact $buffer_list [[[$driver getInst] getMaster] getName]] < 0} {
      continue
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[llength [get_property $driver_pin clocks]] == 0} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst <= $slew_target} {
      continue
    }
    incr over
    set inst [$driver getInst]
    set position [lsearch -exact $buffer_list [[$inst getMaster] getName]]
    if {$position == [llength $buffer_list] - 1} {
      utl::report [format "Clock tree: %s reaches %.1f ps and its driver %s is not sized up" \
        [$net getName] $worst [[$inst getMaster] getName]]
      continue
    }
    $inst swapMaster [$db findMaster [lindex $buffer_list [expr {$position + 1}]]]
    lappend resized [$inst getName]
  }
  utl::report "Clock tree: slew round $round, $over nets over $slew_target ps, [llength $resized] drivers sized up"
  if {[llength $resized] == 0} {
    break
  }
  estimate_parasitics -placement
}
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
