# ipred in scan test with scan_en and scan_mode free

source releases/2.0/constraints/clocks_shift.sdc

# Test pins
# Neither pin is held here, so every path from scan_en into the scan flops' and clock gates' test enables, and from
# scan_mode into the reset bypass, is timed at the tester clock, as are shift and capture paths alike.

source releases/2.0/constraints/derates.sdc
source releases/2.0/constraints/ports.sdc

# Tester timing of the test pins at the hclk side
# One tester clock drives both clock ports, and scan_en and scan_mode come from the tester with the same budget at
# either tree. Each register is timed against an arrival from its own clock, since the pins' clk-to-hclk pairing
# is the tree's own skew and not a path.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$ahb_edge -add_delay -max [expr {0.2 * [get_property [get_clocks hclk] period]}] $scan_controls
set_input_delay {*}$ahb_edge -add_delay -min 0 $scan_controls
set_false_path -from [get_clocks clk] -through $scan_controls -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through $scan_controls -to [get_clocks clk]
