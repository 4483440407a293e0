# ipred in scan test with scan_en and scan_mode free

source constraints/clocks_shift.sdc

# Test pins
# Neither pin is held here, so every path from scan_en into the scan flops' and clock gates' test enables, and from
# scan_mode into the reset bypass, is timed at the tester clock, as are shift and capture paths alike.

source constraints/derates.sdc
source constraints/ports.sdc
source constraints/reset.sdc
source constraints/crossings.sdc

# Test pins at the hclk side
# One tester clock drives both clock ports, and scan_en and scan_mode come from the tester with the same budget at
# either tree. So besides their timing at clk's tree they get the tester's input timing at hclk's tree, from which
# every hclk register and clock gate is timed, for setup and for hold.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$ahb_edge -add_delay -max [expr {0.2 * [get_property [get_clocks hclk] period]}] $scan_controls
set_input_delay {*}$ahb_edge -add_delay -min 0 $scan_controls

# One tree's timing of the pins against the other tree's registers pairs the same tester edge across the two trees,
# which are timed as two clocks. Those pairings are bounded like the crossings and have no hold check, since each
# register's hold is checked from the timing at its own tree.
set scan_control_loads [get_pins -of_objects [get_nets {scan_en scan_mode}] -filter "direction == input"]
set ahb_scan_ends [concat [all_registers -clock hclk -data_pins] [clock_gate_enables hclk]]
set core_scan_ends [concat [all_registers -clock clk -data_pins] [clock_gate_enables clk]]
# clk's timing of the pins into hclk registers and clock gates, bounded like a crossing
set_max_delay -ignore_clock_latency -from [get_clocks clk] -through $scan_control_loads -to $ahb_scan_ends \
  $crossing_bound
# clk's timing of the pins into hclk registers and clock gates, whose hold is checked from hclk's timing
set_false_path -hold -from [get_clocks clk] -through $scan_control_loads -to $ahb_scan_ends
# hclk's timing of the pins into clk registers and clock gates, bounded like a crossing
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -through $scan_control_loads -to $core_scan_ends \
  $crossing_bound
# hclk's timing of the pins into clk registers and clock gates, whose hold is checked from clk's timing
set_false_path -hold -from [get_clocks hclk] -through $scan_control_loads -to $core_scan_ends
