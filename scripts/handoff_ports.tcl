# Port timing of the loaded design, referred to the clock edge at its clock port (ps)
#
# An input's setup is its data path to the capturing register plus that register's setup, less the capture
# clock latency, and its hold the other way round. An output's times are its arrival after the launching edge.
# Clock uncertainty is left out of both, as a timing model leaves it to the SoC's own constraints, so block
# and model can be compared number for number.

proc handoff_ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc handoff_clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return ""
  }
  return [get_name $clock]
}

# Clock and time of the worst end of one kind, or an empty list. A new search frees the path ends of the last
# one in OpenSTA, so every figure is read here.
proc handoff_worst {direction port side kind} {
  set worst {}
  set ends [find_timing_paths -$direction $port -path_delay $side -group_path_count 20 -endpoint_path_count 1]
  foreach end $ends {
    if {![$end $kind]} {
      continue
    }
    if {![llength $worst] || [$end slack] < [lindex $worst 0]} {
      set worst [list [$end slack] $end]
    }
  }
  if {![llength $worst]} {
    if {[llength $ends] >= 20} {
      error "[get_full_name $port]: the 20 worst $side ends per group include no $kind"
    }
    return {}
  }
  set end [lindex $worst 1]
  set clock [handoff_clock_name [$end target_clk]]
  if {$kind eq "is_output_delay"} {
    # Every port clock rises at zero, and no output path is a multicycle one.
    return [list $clock [$end data_arrival_time]]
  }
  return [list $clock [handoff_input_check $end $side]]
}

# Setup or hold: the check's margin with the data path from the port and the capture latency.
# OpenSTA's own path ends give no reconvergence credit, which a lone model instance never has.
proc handoff_input_check {end side} {
  set path [$end path]
  set start [$path start_path]
  set data [expr {[$end data_arrival_time] - [$start arrival]}]
  set latency [$end target_clk_delay]
  if {[catch {$end check_crpr} crpr]} {
    set crpr 0.0
  }
  if {$side eq "max"} {
    return [expr {[$end margin] - $crpr + $data - $latency}]
  }
  return [expr {[$end margin] - $crpr + $latency - $data}]
}

proc handoff_port_timing {file} {
  set handle [open $file w]
  puts $handle [join {port direction clock late_ps early_ps} \t]
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  set counts [dict create timed 0 untimed 0]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    set kind [expr {$direction eq "input" ? "is_check" : "is_output_delay"}]
    set through [expr {$direction eq "input" ? "from" : "to"}]
    set late [handoff_worst $through $port max $kind]
    set early [handoff_worst $through $port min $kind]
    if {![llength $late] || ![llength $early]} {
      puts $handle [join [list $name $direction - - -] \t]
      dict incr counts untimed
      continue
    }
    lassign $late clock late_time
    if {$clock ne [lindex $early 0]} {
      error "$name: setup and hold are timed against different clocks"
    }
    puts $handle [join [list $name $direction $clock [handoff_ps $late_time] [handoff_ps [lindex $early 1]]] \t]
    dict incr counts timed
  }
  close $handle
  puts "port timing: $file, [dict get $counts timed] ports timed, [dict get $counts untimed] without a check"
}
