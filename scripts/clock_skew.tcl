# Spread of each clock's arrival over its registers at one corner, with the earliest and latest pins traced from the port
#   CHECK_DEF=... CHECK_SDC=constraints/ipred_func.sdc CHECK_SPEF=... CHECK_CORNERS=slow [CHECK_SPREAD_MAX_PS=35] \
#   openroad -no_splash -exit scripts/clock_skew.tcl

set ::env(CHECK_NAME) clock_skew
source [file join [file dirname [info script]] clock_setup.tcl]
source [file join [file dirname [info script]] clock_paths.tcl]
set corner [lindex $corners 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Goal on the registers' late-arrival spread, if one is given
set spread_goal ""
if {[info exists ::env(CHECK_SPREAD_MAX_PS)] && $::env(CHECK_SPREAD_MAX_PS) ne ""} {
  set spread_goal $::env(CHECK_SPREAD_MAX_PS)
  if {![string is double -strict $spread_goal] || $spread_goal <= 0} {
    cannot_run "CHECK_SPREAD_MAX_PS is '$spread_goal', not a time in ps"
  }
}

measure_clock_nets
puts "clock net lengths: $clock_net_source"
update_clock_arrivals

# Port registers: the registers that the port budgets of each clock start or end at
foreach variable {south_inputs south_outputs ahb_inputs ahb_outputs} {
  if {![info exists $variable]} {
    cannot_run "$mode_sdc sets no $variable"
  }
}
set budget_ports [dict create clk [list $south_inputs $south_outputs] hclk [list $ahb_inputs $ahb_outputs]]
proc port_registers {inputs outputs} {
  set names [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set names [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    dict set names [get_full_name [$pin instance]] 1
  }
  return $names
}

proc sink_kind {pin port_registers} {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock]} {
    return SRAM
  }
  if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
    return port
  }
  if {[regexp {^(DLL|DHL)} [$master getName]]} {
    return latch
  }
  return flop
}

# Where a clock cell comes from, by the names that the tree builder and the post-tree hook give
proc cell_origin {inst} {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return "clock gate"
  }
  if {[string match clkbuf_* $name]} {
    return "tree builder"
  }
  if {[string match ipred_sram_* $name]} {
    return "SRAM twin"
  }
  if {[string match ipred_* $name]} {
    return "port and root"
  }
  return other
}

# One row per cell from the port to a pin: stage delays of one side (min early, max late), wire to the next pin
proc trace {pin clock side} {
  set iterm [sta::sta_to_db_pin $pin]
  set cells [clock_path_cells [$iterm getNet]]
  puts [format "    %5s  %-44s %-20s %14s %5s %7s %6s %6s %8s %6s" level cell type "x, y (um)" loads "wire um" "cell" "wire" arrival slew]
  set first_input [expr {[llength $cells] ? [clock_input [lindex $cells 0]] : $iterm}]
  set port_net [$first_input getNet]
  set at_first [clock_arrival [timing_pin $first_input] $clock $::corner $side]
  puts [format "    %5d  %-44s %-20s %14s %5d %7.1f %6s %6.1f %8.1f %6.1f" 0 "port [[lindex [$port_net getBTerms] 0] getName]" "" "" \
    [llength [net_loads $port_net]] [clock_net_length $port_net] "" $at_first $at_first [pin_slew [timing_pin $first_input] $::corner]]
  set level 0
  foreach inst $cells {
    incr level
    set input [timing_pin [clock_input $inst]]
    set output_iterm [lindex [lmap candidate [$inst getITerms] {expr {[$candidate isOutputSignal] ? $candidate : [continue]}}] 0]
    set output [timing_pin $output_iterm]
    set net [$output_iterm getNet]
    set next [expr {$level < [llength $cells] ? [timing_pin [clock_input [lindex $cells $level]]] : $pin}]
    set at_input [clock_arrival $input $clock $::corner $side]
    set at_output [clock_arrival $output $clock $::corner $side]
    set at_next [clock_arrival $next $clock $::corner $side]
    lassign [$inst getLocation] x y
    puts [format "    %5d  %-44s %-20s %14s %5d %7.1f %6.1f %6.1f %8.1f %6.1f" $level [$inst getName] [[$inst getMaster] getName] \
      [format "%.1f, %.1f" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] [llength [net_loads $net]] \
      [clock_net_length $net] [expr {$at_output - $at_input}] [expr {$at_next - $at_output}] $at_next [pin_slew $next $::corner]]
  }
}

# Early and late arrival at every register clock pin
proc clock_sinks {clock port_registers} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend sinks [list $pin [sink_kind $pin $port_registers] [clock_arrival $pin $clock $::corner min] \
      [clock_arrival $pin $clock $::corner max] [llength [clock_path_cells [$iterm getNet]]]]
  }
  return $sinks
}

proc late_spread {sinks} {
  set late [lmap sink $sinks {lindex $sink 3}]
  return [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
}

proc spread_row {label sinks} {
  set early [lmap sink $sinks {lindex $sink 2}]
  set late [lmap sink $sinks {lindex $sink 3}]
  set middle [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / 2 / [llength $sinks]}]
  puts [format "  %-16s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $label [llength $sinks] [tcl::mathfunc::min {*}$early] \
    [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}] \
    [tcl::mathfunc::min {*}$late] [late_spread $sinks] $middle]
}

proc spread_header {} {
  puts [format "  %-16s %6s %9s %9s %9s %9s %9s %9s" pins count "earliest" "latest" "spread" "late min" "late only" "mean"]
}

set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clock_names {
  if {![dict exists $budget_ports $clock]} {
    cannot_run "no port budget known for clock $clock"
  }
  set port_registers [port_registers {*}[dict get $budget_ports $clock]]
  set sinks($clock) [clock_sinks $clock $port_registers]
  set registers [lsearch -all -inline -not -index 1 $sinks($clock) SRAM]
  set mean($clock) [expr {[tcl::mathop::+ {*}[lmap sink $registers {expr {([lindex $sink 2] + [lindex $sink 3]) / 2}}]] / [llength $registers]}]

  puts "\nclock $clock at $corner: [llength $sinks($clock)] clock pins of registers and SRAMs (ps; earliest is early, latest is late)"
  spread_header
  foreach kind {flop port latch SRAM} label {"flops" "port registers" "latches" "SRAMs"} {
    set chosen [lsearch -all -inline -index 1 $sinks($clock) $kind]
    if {[llength $chosen]} {
      spread_row $label $chosen
    }
  }
  spread_row "registers" $registers
  spread_row "all" $sinks($clock)
  set port_sinks [lsearch -all -inline -index 1 $sinks($clock) port]
  if {[llength $port_sinks]} {
    set offsets [lmap sink $port_sinks {expr {([lindex $sink 2] + [lindex $sink 3]) / 2 - $mean($clock)}}]
    puts [format "  port registers against the registers' mean (midway between early and late): %+.1f to %+.1f ps" \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }

  puts "  registers by cells on the clock path and clock gates among them (late arrival)"
  set groups {}
  foreach sink $registers {
    set cells [clock_path_cells [[sta::sta_to_db_pin [lindex $sink 0]] getNet]]
    set gates [llength [lsearch -all [lmap inst $cells {cell_origin $inst}] "clock gate"]]
    dict lappend groups [format "%02d %d" [llength $cells] $gates] [lindex $sink 3]
  }
  puts [format "  %6s %6s %8s %9s %9s %9s" cells gates count "late min" "late max" "mean"]
  foreach key [lsort [dict keys $groups]] {
    set late [dict get $groups $key]
    scan $key "%d %d" cell_count gates
    puts [format "  %6d %6d %8d %9.1f %9.1f %9.1f" $cell_count $gates [llength $late] [tcl::mathfunc::min {*}$late] \
      [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
  }

  set origins {}
  set seen {}
  foreach sink $sinks($clock) {
    foreach inst [clock_path_cells [[sta::sta_to_db_pin [lindex $sink 0]] getNet]] {
      if {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        dict incr origins [cell_origin $inst]
      }
    }
  }
  puts "  cells in the tree by origin: [join [lmap {origin count} $origins {format "%s %d" $origin $count}] {, }]"

  # Earliest and latest pins overall, of the registers and of the port registers
  set traced {}
  foreach {label chosen} [list "" $sinks($clock) register $registers "port register" $port_sinks] {
    if {[llength $chosen] == 0} {
      continue
    }
    set first [lindex [lsort -real -index 2 $chosen] 0]
    set last [lindex [lsort -real -index 3 $chosen] end]
    foreach {which sink side} [list earliest $first min latest $last max] {
      set name [get_full_name [lindex $sink 0]]
      if {[dict exists $traced $name]} {
        puts "\n  [string trim "$which $label"]: $name, traced above"
        continue
      }
      dict set traced $name 1
      lassign $sink pin kind early late cell_count
      puts [format "\n  %s: %s (%s), early %.1f, late %.1f, midway %+.1f against the mean; stage delays %s" \
        [string trim "$which $label"] $name $kind $early $late [expr {($early + $late) / 2 - $mean($clock)}] \
        [expr {$side eq "min" ? "early" : "late"}]]
      trace $pin $clock $side
    }
  }
}

# The same spread without the constraints' derates
unset_timing_derate
update_clock_arrivals
foreach clock $clock_names {
  set nominal {}
  foreach sink $sinks($clock) {
    lassign $sink pin kind
    lappend nominal [list $pin $kind [clock_arrival $pin $clock $corner min] [clock_arrival $pin $clock $corner max]]
  }
  set nominal_registers [lsearch -all -inline -not -index 1 $nominal SRAM]
  set register_spread($clock) [late_spread $nominal_registers]
  puts "\nclock $clock at $corner without derates (ps)"
  spread_header
  spread_row "registers" $nominal_registers
  spread_row "all" $nominal
}

# The goal is held against the spread without derates, as the specification and the run records read it.
if {$spread_goal eq ""} {
  exit 0
}
set results [lmap clock $clock_names {format "%s %.1f ps" $clock $register_spread($clock)}]
set over [lmap clock $clock_names {expr {$register_spread($clock) > $spread_goal ? $clock : [continue]}}]
puts ""
if {[llength $over]} {
  puts [format "clock_skew: FAIL (registers' late-arrival spread at %s without derates above %.1f ps: %s)" $corner $spread_goal \
    [join [lmap clock $over {format "%s %.1f ps" $clock $register_spread($clock)}] ", "]]
  exit 1
}
puts [format "clock_skew: PASS (registers' late-arrival spread at %s without derates: %s, goal at most %.1f ps)" $corner [join $results ", "] \
  $spread_goal]
