# Crossings between clk and hclk

# The configuration and status handshakes synchronize their request and acknowledge and hold their data until
# the far side has taken it, so no crossing path relies on a phase between the clocks. Each crossing path is
# bounded by one core period instead, launch and capture latency aside, and has no hold check. Where scan_en
# is left free, its paths to the clock gates of hclk are bounded the same way.
set crossing_bound [get_property [get_clocks clk] period]

proc pins_by_name {pins} {
  set named [dict create]
  foreach pin $pins {
    dict set named [get_full_name $pin] $pin
  }
  return $named
}

# Enable and test pins of the clock gates on a clock
proc clock_gate_enables {clock} {
  set enables {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    if {$clock in [lmap found [get_property $clock_pin clocks] {get_name $found}]} {
      lappend enables {*}[get_pins -of_objects $gate -filter "lib_pin_name == ENA || lib_pin_name == SE"]
    }
  }
  return $enables
}

# Paths from the registers and ports of one clock to those of the other, as lists of start and end pins
proc crossing_paths {launch launch_ports capture capture_ports} {
  set launch_pins [pins_by_name [concat [all_registers -clock $launch -clock_pins] $launch_ports]]
  set capture_pins [pins_by_name [concat [all_registers -clock $capture -data_pins] [clock_gate_enables $capture] $capture_ports]]
  set ends {}
  foreach pin [get_fanout -from [concat [all_registers -clock $launch -output_pins] $launch_ports] -endpoints_only -flat] {
    if {[dict exists $capture_pins [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  set starts {}
  foreach pin [get_fanin -to $ends -startpoints_only -flat] {
    if {[dict exists $launch_pins [get_full_name $pin]]} {
      lappend starts $pin
    }
  }
  return [list $starts $ends]
}

set core_inputs [concat $south_inputs [dict get $chain_inputs clk]]
set core_outputs [concat $south_outputs [dict get $chain_outputs clk]]
set ahb_side_inputs [concat $ahb_inputs [dict get $chain_inputs hclk]]
set ahb_side_outputs [concat $ahb_outputs [dict get $chain_outputs hclk]]

# AHB side to core: configuration request and held data, status acknowledge
lassign [crossing_paths hclk $ahb_side_inputs clk $core_outputs] ahb_starts core_ends
# Crossing into clk, bounded instead of timed against a clock phase.
set_max_delay -ignore_clock_latency -from $ahb_starts -to $core_ends $crossing_bound
# Crossing into clk, where a synchronizer or the handshake absorbs any hold time.
set_false_path -hold -from $ahb_starts -to $core_ends

# Core to AHB side: status request and held data, configuration acknowledge
lassign [crossing_paths clk $core_inputs hclk $ahb_side_outputs] core_starts ahb_ends
# Crossing into hclk, bounded instead of timed against a clock phase.
set_max_delay -ignore_clock_latency -from $core_starts -to $ahb_ends $crossing_bound
# Crossing into hclk, where a synchronizer or the handshake absorbs any hold time.
set_false_path -hold -from $core_starts -to $ahb_ends
