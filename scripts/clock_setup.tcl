# Layout, Liberty of each corner and one mode's constraints, for the clock checks
#   CHECK_DEF, CHECK_SDC, CHECK_SPEF (may be empty), CHECK_CORNERS, CHECK_NAME; run from the project root
# openroad gives a script no command-line arguments, so the inputs come from the environment.

proc cannot_run {message} {
  puts "$::env(CHECK_NAME): FAIL (cannot run: $message)"
  exit 1
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    cannot_run "$variable is not set"
  }
  if {![file isfile $::env($variable)]} {
    cannot_run "no file at $::env($variable)"
  }
  return $::env($variable)
}

set platform $::env(FLOW_HOME)/platforms/asap7
set layout_def [input_file CHECK_DEF]
set mode_sdc [input_file CHECK_SDC]
set corners $::env(CHECK_CORNERS)
if {[llength $corners] == 0} {
  cannot_run "no corner given"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $layout_def

# Liberty by corner
# The SRAMs have a typical view only, which every corner shares.
set corner_tags {slow SS fast FF typical TT}
define_corners {*}$corners
foreach corner $corners {
  if {![dict exists $corner_tags $corner]} {
    cannot_run "unknown corner $corner"
  }
  set tag [dict get $corner_tags $corner]
  foreach vt {RVT LVT SLVT} {
    foreach family [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$family
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Mode constraints, noting every clock-path slew limit they set
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set objects [lindex $args end]
    set value [lindex [lsearch -inline -all -not -glob [lrange $args 0 end-1] -*] 0]
    foreach clock [get_clocks -quiet $objects] {
      set name [get_name $clock]
      if {![dict exists $::clock_path_limits $name] || $value < [dict get $::clock_path_limits $name]} {
        dict set ::clock_path_limits $name $value
      }
    }
  }
  sdc_set_max_transition {*}$args
}
read_sdc $mode_sdc
if {[llength [all_clocks]] == 0} {
  cannot_run "$mode_sdc creates no clock"
}
set_propagated_clock [all_clocks]

# Parasitics: extracted where the flow wrote them, else estimated from placement
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef [input_file CHECK_SPEF]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  puts "parasitics: $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# Loads of every net in the clock network, as timing pins
proc clock_tree_pins {} {
  set pins {}
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        cannot_run "no timing pin for $name"
      }
      lappend pins $pin
    }
  }
  return $pins
}

# Tie-low cell driving a pin's net, or nothing
proc tie_low_driver {pin} {
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[string match TIELO* [get_property $cell ref_name]]} {
        return [get_full_name $cell]
      }
    }
  }
  return ""
}
