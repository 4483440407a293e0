# Slew at every clock pin of the tree, at each corner, against the mode's own clock-path limit
#   CHECK_DEF=... CHECK_SDC=constraints/ipred_shift.sdc CHECK_SPEF= CHECK_CORNERS="slow fast typical" \
#   openroad -no_splash -exit scripts/check_clock_slew.tcl

set ::env(CHECK_NAME) clock_slew
source [file join [file dirname [info script]] clock_setup.tcl]

if {[dict size $clock_path_limits] == 0} {
  puts "clock_slew: FAIL ($mode_sdc sets no clock-path slew limit, set_max_transition -clock_path)"
  exit 1
}
set failures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $clock_path_limits $name]} {
    lappend failures "$mode_sdc sets no clock-path slew limit on clock $name"
  } else {
    puts "clock $name: clock-path limit [dict get $clock_path_limits $name] ps"
  }
}
set tightest [tcl::mathfunc::min {*}[dict values $clock_path_limits]]

set pins [clock_tree_pins]
if {[llength $pins] == 0} {
  cannot_run "no clock pin in $layout_def"
}

# The limit of a pin is that of its clocks. A pin that shows no clock in this mode takes the tightest one.
set limits {}
set clocks_of {}
set unclocked 0
foreach pin $pins {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  set pin_limits [lmap name $names {expr {[dict exists $clock_path_limits $name] ? [dict get $clock_path_limits $name] : [continue]}}]
  if {[llength $names] == 0} {
    incr unclocked
    set names "(none)"
  }
  lappend clocks_of [lindex $names 0]
  lappend limits [expr {[llength $pin_limits] ? [tcl::mathfunc::min {*}$pin_limits] : $tightest}]
}
puts "clock tree pins: [llength $pins], showing no clock in this mode: $unclocked"

# Spare flops hold their clock pin low by plan and sit on no clock net, so they have no clock slew.
set spare_tied 0
foreach pin [all_registers -clock_pins] {
  if {[string match spare_* [get_full_name $pin]] && [tie_low_driver $pin] ne ""} {
    incr spare_tied
  }
}
puts "spare flops with tied clock, not on a clock net: $spare_tied"

puts [format "%-8s %-7s %8s %12s %10s %6s" corner clock pins "worst (ps)" "limit" over]
set over_total 0
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set worst {}
  set count {}
  set over {}
  set worst_pin {}
  foreach pin $pins clock $clocks_of limit $limits {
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
    dict incr count $clock
    if {![dict exists $worst $clock] || $slew > [dict get $worst $clock]} {
      dict set worst $clock $slew
      dict set worst_pin $clock [get_full_name $pin]
    }
    if {$slew > $limit} {
      dict incr over $clock
      if {$over_total < 10} {
        lappend failures [format "%s at %s: slew %.1f ps, limit %s ps" [get_full_name $pin] $corner $slew $limit]
      }
      incr over_total
    }
  }
  foreach clock [lsort [dict keys $count]] {
    set clock_limit [expr {[dict exists $clock_path_limits $clock] ? [dict get $clock_path_limits $clock] : $tightest}]
    set clock_over [expr {[dict exists $over $clock] ? [dict get $over $clock] : 0}]
    puts [format "%-8s %-7s %8d %12.1f %10s %6d  %s" $corner $clock [dict get $count $clock] \
      [dict get $worst $clock] $clock_limit $clock_over [dict get $worst_pin $clock]]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "clock_slew: FAIL ($over_total pin and corner pairs over the limit)"
  exit 1
}
puts "clock_slew: PASS ([llength $pins] clock pins within the clock-path limit at [join $corners {, }])"
