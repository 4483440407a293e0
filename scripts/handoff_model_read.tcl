# Timing model read back in OpenSTA as the SoC would instantiate it, with its port timing (ps)
#   HANDOFF_LIB HANDOFF_PINS HANDOFF_SDC HANDOFF_PORTS HANDOFF_WORK

source [file dirname [info script]]/handoff_ports.tcl

read_liberty $::env(HANDOFF_LIB)

# Wrapper with one instance, its ports named as in the pin table
set directions [dict create]
set bits [dict create]
set handle [open $::env(HANDOFF_PINS)]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[llength $fields] != 7 || [string match #* $line] || [lindex $fields 0] eq "index"} {
    continue
  }
  lassign $fields index name direction edge
  if {$edge eq "area"} {
    continue
  }
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?$} $name -> base bit]} {
    error "pin table: unexpected pin name $name"
  }
  if {$bit eq ""} {
    set bit -1
  }
  dict set directions $base $direction
  dict lappend bits $base $bit
}
close $handle

set wrapper $::env(HANDOFF_WORK)/ipred_wrapper.v
set handle [open $wrapper w]
puts $handle "module ipred_wrapper ([join [dict keys $directions] {, }]);"
dict for {base direction} $directions {
  set indices [lsort -integer [dict get $bits $base]]
  set range ""
  if {[lindex $indices 0] >= 0} {
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  puts $handle "  $direction $range$base;"
}
puts $handle "  ipred u_ipred ([join [lmap base [dict keys $directions] {format .%s(%s) $base $base}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design ipred_wrapper

# Clocks, loads and port delays of the hand-off SDC
# No derates and no reference pins, which lie inside the block: the arcs already hold its derates and clock
# latency. The clocks are propagated, because on an ideal clock OpenSTA adds the model's clock-tree delay
# to every check of the instance once more.
set handle [open $::env(HANDOFF_SDC)]
set kept 0
foreach line [split [read $handle] \n] {
  if {[regexp {^(create_clock|set_load|set_input_delay|set_output_delay) } $line]} {
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    eval $line
    incr kept
  }
}
close $handle
set_propagated_clock [all_clocks]
puts "wrapper constraints: $kept lines of $::env(HANDOFF_SDC)"

handoff_port_timing $::env(HANDOFF_PORTS)
