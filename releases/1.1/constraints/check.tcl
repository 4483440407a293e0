# Reads one mode's constraints on a netlist in OpenSTA, and fails on a name that matches nothing or on what check_setup finds
#   NETLIST=build/synth/ipred.v SDC=constraints/ipred_func.sdc sta -no_splash -exit constraints/check.tcl

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(NETLIST)
link_design ipred

set failures 0

# Every name matches
with_output_to_variable sdc_log {
  read_sdc $::env(SDC)
}
puts -nonewline $sdc_log
foreach line [split $sdc_log \n] {
  if {[regexp {Warning|Error} $line]} {
    incr failures
  }
}

# Asynchronous inputs: no input delay, but a set_max_delay on every path
proc bounded_input {port} {
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000 -unique_paths_to_endpoint]
  foreach end $ends {
    if {![$end is_path_delay]} {
      return 0
    }
  }
  return [llength $ends]
}

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, so in shift mode the registers behind
# clock gates, and what they alone reach, show as unconstrained.
proc clock_gate_held_open {register} {
  set pin [get_pins -of_objects $register -filter "is_register_clock == 1"]
  while {$pin ne ""} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return 0
    }
    set cell [$driver instance]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set test_pin [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
      return [expr {[sta::pin_sim_logic_value $test_pin] eq "1"}]
    }
    set pin {}
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  return 0
}

proc reached_only_from {pin async_inputs} {
  if {![$pin is_top_level_port] && [clock_gate_held_open [$pin instance]]} {
    return 1
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  foreach start $starts {
    if {[$start is_top_level_port]} {
      if {[get_full_name $start] ni $async_inputs} {
        return 0
      }
    } elseif {![clock_gate_held_open [$start instance]]} {
      return 0
    }
  }
  return [llength $starts]
}

proc spare_clock_tied {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || ![string match spare_* [get_full_name [$pin instance]]]} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [expr {[llength $drivers] == 1 && [string match TIELO* [get_property [[lindex $drivers 0] instance] ref_name]]}]
}

set spares 0
with_output_to_variable setup_log {
  check_setup -verbose
}
set section ""
set async_inputs {}
set explained 0
set unexplained {}
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
    set section $what
    set heading $line
    continue
  }
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  if {[string match "input port*missing set_input_delay" $section]} {
    set port [get_ports $name]
    if {[bounded_input $port]} {
      lappend async_inputs $name
      continue
    }
  }
  # Spare flops of the ECO have their clock pin tied low by plan.
  if {[string match "unclocked register*" $section] && [spare_clock_tied $name]} {
    incr spares
    continue
  }
  if {[string match "unconstrained endpoint*" $section]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {[reached_only_from $pin $async_inputs]} {
      incr explained
      continue
    }
  }
  lappend unexplained "$heading $name"
}
if {$spares} {
  puts "note: $spares spare flops with their clock pin tied low, unclocked by plan"
}
if {[llength $async_inputs]} {
  puts "note: asynchronous inputs bounded by set_max_delay alone: $async_inputs"
}
if {$explained} {
  puts "note: $explained endpoints reached only from those inputs or from behind clock gates held open by scan_en"
}
if {[llength $unexplained]} {
  puts [join $unexplained \n]
  incr failures [llength $unexplained]
}

# Summary
report_checks -path_delay min_max -format end -group_path_count 3
report_worst_slack -max
report_worst_slack -min

if {$failures > 0} {
  puts "FAIL: $::env(SDC) on $::env(NETLIST), $failures problems above"
  exit 1
}
puts "PASS: $::env(SDC) on $::env(NETLIST)"
