# Slack of the paths each SRAM launches and captures, its clock arrival, and the clock gates' delay
#   CHECK_DEF=... CHECK_SDC=constraints/ipred_func.sdc CHECK_SPEF=... CHECK_CORNERS="slow fast" \
#   openroad -no_splash -exit scripts/sram_timing.tcl

set ::env(CHECK_NAME) sram_timing
source [file join [file dirname [info script]] clock_setup.tcl]
source [file join [file dirname [info script]] clock_paths.tcl]
update_clock_arrivals

set srams {}
foreach inst [get_cells -hierarchical *] {
  if {[string match fakeram* [get_property $inst ref_name]]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  cannot_run "found [llength $srams] SRAMs, expected 8"
}

# Worst path: {slack_ps other_end}
proc worst {side corner args} {
  set ends [find_timing_paths {*}$args -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return [list none -]
  }
  set end [lindex $ends 0]
  set slack [format %.1f [get_property $end slack]]
  return [list $slack [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]]
}

# Clock-tree registers' late arrival at the slow corner
set late_sum 0.0
set late_count 0
foreach pin [all_registers -edge_triggered -clock clk -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set late_sum [expr {$late_sum + [clock_arrival $pin clk slow max]}]
  incr late_count
}
set late_mean [expr {$late_sum / $late_count}]
puts [format "registers on clk: %d, mean late arrival at slow %.1f ps" $late_count $late_mean]

puts [format "%-30s %8s %8s %8s | %-8s %-8s %-8s | %-8s %-8s %-8s" SRAM "early" "late" "to mean" \
  "lnch su" "lnch hS" "lnch hF" "capt su" "capt hS" "capt hF"]
set details {}
foreach inst $srams {
  set name [get_full_name $inst]
  set clock_pin [get_pins $name/clk]
  set inputs [get_pins -of_objects $inst -filter "direction == input && lib_pin_name != clk"]
  set early [clock_arrival $clock_pin clk slow min]
  set late [clock_arrival $clock_pin clk slow max]
  set row {}
  foreach {side corner} {max slow min slow min fast} {
    lappend row [worst $side $corner -from $clock_pin]
  }
  foreach {side corner} {max slow min slow min fast} {
    lappend row [worst $side $corner -to $inputs]
  }
  puts [format "%-30s %8.1f %8.1f %8.1f | %-8s %-8s %-8s | %-8s %-8s %-8s" $name $early $late [expr {$late - $late_mean}] \
    {*}[lmap entry $row {lindex $entry 0}]]
  lappend details $name $row
}

puts ""
puts "worst paths (start -> end):"
foreach {name row} $details {
  foreach label {"launch setup SS" "launch hold SS" "launch hold FF" "capture setup SS" "capture hold SS" "capture hold FF"} entry $row {
    puts [format "  %-30s %-16s %8s  %s" $name $label [lindex $entry 0] [join [lindex $entry 1] " -> "]]
  }
}

# Clock gates of the SRAM input registers: CLK to GCLK at the slow corner, as the tree has them
puts ""
puts "clock gates of the SRAM input registers, CLK to GCLK late at slow (derated), and their GCLK arrival:"
foreach gate [get_cells -hierarchical *u_control_gate.u_icg] {
  set name [get_full_name $gate]
  set in [clock_arrival [get_pins $name/CLK] clk slow max]
  set out [clock_arrival [get_pins $name/GCLK] clk slow max]
  puts [format "  %-44s %-20s CLK %6.1f  GCLK %6.1f  delay %5.1f ps" $name [get_property $gate ref_name] $in $out [expr {$out - $in}]]
}
puts "sram_timing: done"
