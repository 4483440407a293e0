# Hold slack at each scan-in pin behind a repair buffer, and the delay of the hold buffers on its worst path
#   CHECK_DEF=... CHECK_SDC=releases/3.0/constraints/ipred_func.sdc CHECK_SPEF=... CHECK_CORNERS=fast \
#   CHECK_OUT=... openroad -no_splash -exit scripts/scan_hold_delay.tcl
# Run it in the functional mode. Under the shift mode's case analysis the gated registers got no hold check
# in this session, which reads the stock Liberty. Hold between registers of one clock is timed alike in both.

set ::env(CHECK_NAME) scan_hold_delay
source [file join [file dirname [info script]] clock_setup.tcl]
if {[llength $corners] != 1} {
  cannot_run "one corner expected, got $corners"
}
if {![info exists ::env(CHECK_OUT)] || $::env(CHECK_OUT) eq ""} {
  cannot_run "CHECK_OUT is not set"
}

# Scan-in pins whose net a repair buffer drives
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(hold|rebuffer|load_slew)[0-9]+$} [[$iterm getInst] getName]]} {
      lappend pins "[$inst getName]/SI"
    }
  }
}
if {[llength $pins] == 0} {
  cannot_run "no scan-in pin behind a repair buffer"
}

set out [open $::env(CHECK_OUT) w]
puts $out "endpoint\tstartpoint\tslack_ps\thold_buffers\thold_delay_ps"
set unresolved 0
foreach name $pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    cannot_run "no timing pin for $name"
  }
  set ends [find_timing_paths -path_delay min -to $pin -corner $corners -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts $out "$name\tnone\tnone\t0\t0.00"
    incr unresolved
    continue
  }
  set end [lindex $ends 0]

  # Cell delay of each hold buffer: arrival at its output less that at its input
  set buffers 0
  set delay 0.0
  set previous ""
  foreach point [get_property $end points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[regexp {^hold[0-9]+/Y$} [get_full_name $point_pin]] && $previous ne ""} {
      incr buffers
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  puts $out [format "%s\t%s\t%.2f\t%d\t%.2f" $name [get_full_name [get_property $end startpoint]] \
    [get_property $end slack] $buffers $delay]
}
close $out
puts "scan_hold_delay: [llength $pins] scan-in pins written to $::env(CHECK_OUT), $unresolved without a hold path"
