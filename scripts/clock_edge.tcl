# Slew and insertion delay of each clock against the edge driven into its port, and the slowest edge its tree takes
#   CHECK_DEF=... CHECK_SDC=constraints/ipred_func.sdc CHECK_SPEF=... CHECK_CORNERS="slow fast typical" \
#   openroad -no_splash -exit scripts/clock_edge.tcl

set ::env(CHECK_NAME) clock_edge
set clock_ports {clk hclk}

# A port with a driving cell ignores set_input_transition, and OpenSTA cannot take a driving cell off
# again. The constraints' driving cell on the clock ports is therefore held back while they are read,
# and set again once the edges given as transitions have been measured.
rename set_driving_cell sdc_set_driving_cell
set held_drives {}
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    set name [get_full_name $port]
    if {$name in $::clock_ports} {
      dict set ::held_drives $name [lrange $args 0 end-1]
    } else {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

source [file join [file dirname [info script]] clock_setup.tcl]
source [file join [file dirname [info script]] clock_paths.tcl]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

foreach port $clock_ports {
  if {![dict exists $held_drives $port]} {
    cannot_run "$mode_sdc sets no driving cell on $port"
  }
  if {[llength [get_clocks -quiet $port]] == 0} {
    cannot_run "$mode_sdc creates no clock $port"
  }
}
if {[dict size $clock_path_limits] == 0} {
  cannot_run "$mode_sdc sets no clock-path slew limit"
}
set limit [tcl::mathfunc::min {*}[dict values $clock_path_limits]]

# Pins of each clock
# The port's first cell is the port buffer, and its input is where the edge arrives after the pin.
# OpenSTA puts a driving cell's delay on the wire from the port, so insertion delay is counted from the
# port buffer's input, 3 to 4 um from the pin, and the arrival there shows the driver's delay. It is taken
# to the register clock pins, SRAMs left out, with the mean midway between early and late, as the
# port budgets count it.
set block [ord::get_db_block]
set tree_pins [clock_tree_pins]
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set first_inputs($port) [lmap iterm [net_loads $net] {timing_pin $iterm}]
  if {[llength $first_inputs($port)] != 1} {
    cannot_run "port $port drives [llength $first_inputs($port)] pins, not one port buffer"
  }
  set port_pin($port) [sta::get_port_pin [get_ports $port]]
  set clock_tree($port) {}
  foreach pin $tree_pins {
    if {$port in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend clock_tree($port) $pin
    }
  }
  set registers($port) {}
  foreach pin [all_registers -clock $port -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend registers($port) $pin
    }
  }
  if {[llength $registers($port)] == 0} {
    cannot_run "no register on clock $port"
  }
  puts "clock $port: [llength $clock_tree($port)] clock pins in the tree, [llength $registers($port)] registers,\
    first cell [join [lmap pin $first_inputs($port) {get_full_name $pin}] {, }]"
}
puts "clock-path limit: $limit ps"

# Slews and insertion delay of one clock, by corner: {pin first worst worst_pin at_buffer min max mean}
proc edge_figures {port} {
  set buffer_input [lindex $::first_inputs($port) 0]
  set buffer_early [clock_arrivals $buffer_input $port min]
  set buffer_late [clock_arrivals $buffer_input $port max]
  set earliest {}
  set latest {}
  set sums {}
  foreach pin $::registers($port) {
    set early [clock_arrivals $pin $port min]
    set late [clock_arrivals $pin $port max]
    foreach corner $::corners {
      foreach found [list $early $late $buffer_early $buffer_late] {
        if {![dict exists $found $corner]} {
          cannot_run "no arrival of $port at [get_full_name $pin] or at its port buffer at corner $corner"
        }
      }
      set from_buffer_early [expr {[dict get $early $corner] - [dict get $buffer_early $corner]}]
      set from_buffer_late [expr {[dict get $late $corner] - [dict get $buffer_late $corner]}]
      if {[dict exists $earliest $corner]} {
        set from_buffer_early [expr {min([dict get $earliest $corner], $from_buffer_early)}]
        set from_buffer_late [expr {max([dict get $latest $corner], $from_buffer_late)}]
      }
      dict set earliest $corner $from_buffer_early
      dict set latest $corner $from_buffer_late
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) \
        + ([dict get $early $corner] + [dict get $late $corner] - [dict get $buffer_early $corner] - [dict get $buffer_late $corner]) / 2}]
    }
  }
  set figures {}
  foreach corner $::corners {
    lassign [worst_slew $::clock_tree($port) $corner] worst worst_pin
    dict set figures $corner [list [pin_slew $::port_pin($port) $corner] [lindex [worst_slew $::first_inputs($port) $corner] 0] \
      $worst [get_full_name $worst_pin] [expr {([dict get $buffer_early $corner] + [dict get $buffer_late $corner]) / 2}] \
      [dict get $earliest $corner] [dict get $latest $corner] [expr {[dict get $sums $corner] / [llength $::registers($port)]}]]
  }
  return $figures
}

proc edge_row {port corner edge figures {reference ""}} {
  lassign $figures pin_slew first worst worst_pin at_buffer earliest latest mean
  set shift [expr {$reference eq "" ? "" : [format %+.1f [expr {$mean - $reference}]]}]
  puts [format "%-5s %-8s %-34s %6.1f %6.1f %6.1f %7.1f %7.1f %7.1f %7.1f %6s  %s" $port $corner $edge $pin_slew $first $worst \
    $at_buffer $earliest $latest $mean $shift [expr {$worst > $::limit ? "over, $worst_pin" : ""}]]
}

proc edge_header {} {
  puts [format "%-5s %-8s %-34s %6s %6s %6s %7s %7s %7s %7s %6s" clock corner "edge at the pin" pin first worst buffer min max mean shift]
}

# Edges given as a transition at the pin
set transitions {0 25 50 60 70}
foreach transition $transitions {
  set_input_transition $transition [get_ports $clock_ports]
  update_clock_arrivals
  foreach port $clock_ports {
    dict for {corner figures} [edge_figures $port] {
      set by_transition($port,$corner,$transition) $figures
    }
  }
}

# Largest transition at the pin that keeps every clock pin of the tree within the limit, to 0.1 ps
proc worst_at {port corner transition} {
  set_input_transition $transition [get_ports $port]
  return [worst_slew $::clock_tree($port) $corner]
}
foreach port $clock_ports {
  foreach corner $corners {
    set low 0.0
    set high [expr {2.0 * $limit}]
    if {[lindex [worst_at $port $corner $low] 0] > $limit} {
      set largest($port,$corner) [list none ""]
      continue
    }
    if {[lindex [worst_at $port $corner $high] 0] <= $limit} {
      cannot_run "$port stays within $limit ps at $corner with a $high ps edge, beyond the search"
    }
    while {$high - $low > 0.1} {
      set middle [expr {($low + $high) / 2}]
      if {[lindex [worst_at $port $corner $middle] 0] <= $limit} {
        set low $middle
      } else {
        set high $middle
      }
    }
    set binding [lindex [worst_at $port $corner $high] 1]
    set largest($port,$corner) [list [expr {floor($low * 10) / 10}] [get_full_name $binding]]
  }
  set_input_transition 0 [get_ports $port]
}
set joint [dict create]
foreach port $clock_ports {
  set values [lmap corner $corners {expr {[lindex $largest($port,$corner) 0] eq "none" ? 0.0 : [lindex $largest($port,$corner) 0]}}]
  dict set joint $port [tcl::mathfunc::min {*}$values]
}
foreach port $clock_ports {
  set_input_transition [dict get $joint $port] [get_ports $port]
}
update_clock_arrivals
foreach port $clock_ports {
  dict for {corner figures} [edge_figures $port] {
    set at_largest($port,$corner) $figures
  }
}

# The constraints' driver, then weaker and stronger cells in its place, then more outside load
foreach port $clock_ports {
  set_driving_cell {*}[dict get $held_drives $port] [get_ports $port]
  if {![regexp -- {-lib_cell (\S+)} [dict get $held_drives $port] -> held_cell($port)]} {
    cannot_run "no library cell in the driving cell of $port"
  }
}
update_clock_arrivals
foreach port $clock_ports {
  dict for {corner figures} [edge_figures $port] {
    set constrained($port,$corner) $figures
  }
}
set drivers {HB1xp67_ASAP7_75t_R INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
foreach cell $drivers {
  set_driving_cell -lib_cell $cell -pin Y [get_ports $clock_ports]
  update_clock_arrivals
  foreach port $clock_ports {
    dict for {corner figures} [edge_figures $port] {
      set by_driver($port,$corner,$cell) $figures
    }
  }
}
foreach port $clock_ports {
  set_driving_cell {*}[dict get $held_drives $port] [get_ports $port]
}
# A new load alone does not bring the port's delay up to date, so the driving cell is set again after it.
set loads {16 24}
foreach load $loads {
  set_load $load [get_ports $clock_ports]
  foreach port $clock_ports {
    set_driving_cell {*}[dict get $held_drives $port] [get_ports $port]
  }
  update_clock_arrivals
  foreach port $clock_ports {
    dict for {corner figures} [edge_figures $port] {
      set by_load($port,$corner,$load) $figures
    }
  }
}

# Tables
puts "\nUnder the constraints (ps): slew at the pin, at the first cell's input and worst in the tree;"
puts "arrival at the port buffer's input, driver included; insertion delay from there to the registers, and the shift of its mean"
edge_header
foreach port $clock_ports {
  foreach corner $corners {
    edge_row $port $corner "$held_cell($port) (constraints)" $constrained($port,$corner)
  }
}
foreach port $clock_ports {
  puts "  $port at $corners: worst clock pins [lsort -unique [lmap corner $corners {lindex $constrained($port,$corner) 3}]]"
}

puts "\nEdge given as a transition at the pin"
edge_header
foreach port $clock_ports {
  foreach corner $corners {
    set reference [lindex $constrained($port,$corner) 7]
    foreach transition $transitions {
      edge_row $port $corner "transition $transition ps" $by_transition($port,$corner,$transition) $reference
    }
    edge_row $port $corner "transition [dict get $joint $port] ps" $at_largest($port,$corner) $reference
  }
}

puts "\nOther drivers in place of the constraints' one"
edge_header
foreach port $clock_ports {
  foreach corner $corners {
    set reference [lindex $constrained($port,$corner) 7]
    edge_row $port $corner "$held_cell($port) (constraints)" $constrained($port,$corner) $reference
    foreach cell $drivers {
      edge_row $port $corner "$cell" $by_driver($port,$corner,$cell) $reference
    }
    foreach load $loads {
      edge_row $port $corner "$held_cell($port), $load fF outside" $by_load($port,$corner,$load) $reference
    }
  }
}

puts "\nLargest transition at the pin with every clock pin within $limit ps"
puts [format "%-5s %-8s %10s  %s" clock corner "edge (ps)" "pin at the limit"]
foreach port $clock_ports {
  foreach corner $corners {
    puts [format "%-5s %-8s %10s  %s" $port $corner {*}$largest($port,$corner)]
  }
  puts [format "%-5s %-8s %10s" $port "all" [dict get $joint $port]]
}
