# ipred in scan test with scan_en and scan_mode free

source constraints/clocks_shift.sdc

# Test pins
# Neither pin is held here, so every path from scan_en into the scan flops' and clock gates' test enables, and from
# scan_mode into the reset bypass, is timed at the tester clock, as are shift and capture paths alike. rst_n is a
# tester input here too (reset.sdc).
set reset_test_mode 1

source constraints/derates.sdc
source constraints/ports.sdc
source constraints/reset.sdc
source constraints/crossings.sdc

# Test pins at the hclk side
# One tester clock drives both clock ports, and scan_en and scan_mode come from the tester with the same budget at
# either tree. So besides their timing at clk's tree they get the tester's input timing at hclk's tree. Every
# register and clock gate is timed from both, for setup and for hold: the two clocks are one tester clock here, so
# each tree's timing against the other tree's registers is a real pairing, the same edge seen across the trees.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$ahb_edge -add_delay -max [expr {0.2 * [get_property [get_clocks hclk] period]}] $scan_controls
set_input_delay {*}$ahb_edge -add_delay -min 0 $scan_controls
