# ipred for placement, clock tree and routing

# Functional clocks with scan_en and scan_mode left free, so that the router's repair also fixes hold on the
# shift paths. Sign-off holds the two pins by case analysis in its func and shift modes and leaves them free in
# its scan mode.
source constraints/clocks_func.sdc
source constraints/derates.sdc
source constraints/ports.sdc
source constraints/reset_build.sdc
source constraints/crossings.sdc

# Crossing hold
# In shift both clock ports carry one tester clock, so the register-to-register crossings keep their hold
# check here, where the two trees start at the same edge and repair can pad them; the functional constraints
# drop it. Paths from ports keep the exception, since scan_en is held in every mode.
proc register_starts {starts} {
  lmap start $starts {expr {[string match */* [get_full_name $start]] ? $start : [continue]}}
}
unset_path_exceptions -hold -from [register_starts $ahb_starts] -to $core_ends
unset_path_exceptions -hold -from [register_starts $core_starts] -to $ahb_ends

# Scan enables
# In the layout the free scan_en and scan_mode reach registers of both clocks. Each register is timed against an
# arrival from its own clock; the clk-to-hclk pairing through these pins exists in no mode, since in shift both
# ports carry one tester clock and in func the pins are held at 0.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay -clock hclk -add_delay -max [expr {0.2 * [get_property [get_clocks hclk] period]}] $scan_controls
set_input_delay -clock hclk -add_delay -min 0 $scan_controls
set_false_path -from [get_clocks clk] -through $scan_controls -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through $scan_controls -to [get_clocks clk]

# Their setup exists only in shift, where both clocks run at 5 ns and the tester takes a fifth of it. So setup is
# checked a whole number of cycles later, the most that keeps the required time within the 4 ns that shift gives;
# sign-off's scan mode times the same paths at 5 ns. Hold stays at the launch edge, for the repair of the shift
# paths.
set shift_window [expr {0.8 * 5000}]
foreach clock {clk hclk} {
  set period [get_property [get_clocks $clock] period]
  set cycles [expr {int(floor(($shift_window + 0.2 * $period) / $period))}]
  set_multicycle_path -setup $cycles -from $scan_controls -to [get_clocks $clock]
  set_multicycle_path -hold [expr {$cycles - 1}] -from $scan_controls -to [get_clocks $clock]
}
