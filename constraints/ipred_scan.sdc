# ipred in scan test with scan_en and scan_mode free

source constraints/clocks_shift.sdc

# Test pins
# Neither pin is held here, so every path from scan_en into the scan flops' and clock gates' test enables, and from
# scan_mode into the reset bypass, is timed at the tester clock, as are shift and capture paths alike.

source constraints/derates.sdc
source constraints/ports.sdc
source constraints/crossings.sdc

# Test pins into the hclk side
# They are budgeted against clk, like every test pin. One tester clock drives both ports, but the two trees are
# timed as two clocks, so their paths into hclk registers and clock gates are bounded like the crossings.
set scan_controls [get_ports {scan_en scan_mode}]
set ahb_scan_ends [concat [all_registers -clock hclk -data_pins] [clock_gate_enables hclk]]
set_max_delay -ignore_clock_latency -from $scan_controls -to $ahb_scan_ends $crossing_bound
set_false_path -hold -from $scan_controls -to $ahb_scan_ends
