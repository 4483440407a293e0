# Clock arrivals, slews and tree paths at single pins, for the clock studies

# Arrivals (ps) of the clock's rising source edge at a pin, by corner: early with min, late with max
proc clock_arrivals {pin clock side} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner path_clock] || $path_clock ne $clock} {
          continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {[dict exists $found $corner]} {
          set time [tcl::mathfunc::$side $time [dict get $found $corner]]
        }
        dict set found $corner $time
      }
      $paths finish
    }
  }
  return $found
}

proc clock_arrival {pin clock corner side} {
  set found [clock_arrivals $pin $clock $side]
  if {![dict exists $found $corner]} {
    cannot_run "no $side arrival of $clock at [get_full_name $pin] at corner $corner"
  }
  return [dict get $found $corner]
}

# Arrivals read pin by pin are not brought up to date after a change of drive or derate. A latency
# report updates the whole clock network, so it is run after every change.
proc update_clock_arrivals {} {
  with_output_to_variable ignored {report_clock_latency}
}

# Worst slew (ps) at a pin at one corner, rise or fall
proc pin_slew {pin corner} {
  set scene [sta::find_scene $corner]
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [string trim [$vertex slew_scenes_string $edge [list $scene] max 0 3]]
      if {![string is double -strict $value]} {
        cannot_run "no slew at [get_full_name $pin] at corner $corner"
      }
      set slew [expr {max($slew, $value)}]
    }
  }
  return $slew
}

# Worst slew over a list of pins: {slew pin}
proc worst_slew {pins corner} {
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [pin_slew $pin $corner]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  return [list $worst $worst_pin]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Clock input of a tree cell: its input on a clock net
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  cannot_run "[$inst getName] has no input on a clock net"
}

proc timing_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Cells from the clock port to a net, first to last. Nets already walked are kept, since the
# registers share most of their path.
proc clock_path_cells {net} {
  set name [$net getName]
  if {[info exists ::clock_path_memo($name)]} {
    return $::clock_path_memo($name)
  }
  if {[llength [$net getBTerms]]} {
    set cells {}
  } else {
    set driver [net_driver $net]
    if {$driver eq ""} {
      cannot_run "clock net $name has no driver"
    }
    set inst [$driver getInst]
    set cells [concat [clock_path_cells [[clock_input $inst] getNet]] [list $inst]]
  }
  set ::clock_path_memo($name) $cells
  return $cells
}

# Length (um) of every clock net, from the detailed route where the layout has one
# Before detailed routing the DEF holds no wires, so the length is the half-perimeter of the net's pins,
# a placement estimate that reads low on nets of many loads. A layout with only some clock nets routed
# is refused, since its lengths would mix the two.
proc measure_clock_nets {} {
  set nets [sta::find_all_clk_nets]
  set routed [llength [lmap net $nets {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]]
  if {$routed == 0} {
    set ::clock_net_source "placement estimate (half-perimeter of the pins)"
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach net $nets {
      set box [$net getTermBBox]
      set ::clock_net_length([$net getName]) [expr {([$box dx] + [$box dy]) / double($dbu)}]
    }
    return
  }
  if {$routed < [llength $nets]} {
    cannot_run "$routed of [llength $nets] clock nets have a detailed route"
  }
  set ::clock_net_source "detailed route"

  # Routed lengths are written to a file net by net. report_wire_length finds nets by name, which misses
  # the names with escaped brackets, and its message per net stops after the logger's limit.
  set channel [file tempfile lengths_file]
  close $channel
  grt::create_wl_report_file $lengths_file 0
  suppress_message GRT 240
  foreach net $nets {
    grt::report_net_wire_length $net 0 1 0 $lengths_file
  }
  unsuppress_message GRT 240
  set channel [open $lengths_file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  file delete $lengths_file
  if {![string match "tool net total_wl*" [lindex $lines 0]]} {
    cannot_run "the routed lengths begin with '[lindex $lines 0]', not their header"
  }
  foreach line [lrange $lines 1 end] {
    if {![regexp {^drt: (\S+) ([0-9.]+) [0-9]+\s*$} $line -> name length]} {
      cannot_run "unparsed line in the routed lengths: $line"
    }
    set ::clock_net_length($name) $length
  }
  foreach net $nets {
    if {![info exists ::clock_net_length([$net getName])]} {
      cannot_run "no routed length of [$net getName]"
    }
  }
}

proc clock_net_length {net} {
  set name [$net getName]
  if {![info exists ::clock_net_length($name)]} {
    cannot_run "no length of $name, which is not on the clock network"
  }
  return $::clock_net_length($name)
}
