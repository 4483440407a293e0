# Core reset, as synthesis and the layout flow read it
# Here rst_n is asynchronous in every mode: a bound of one core period and no hold check from the pin, the lines
# with which the delivered layouts were built. Sign-off's modes read reset.sdc instead, which keeps this in the
# functional mode only, times rst_n as a tester input in the shift and scan modes, and holds its paths into
# desc_ready and wb_ready to their window.

# rst_n is asynchronous and gets a bound of one core period instead of a budget. It reaches its synchronizer,
# and in test mode every core register through the bypass.
set reset_bound [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $reset_bound
# Placement and the clock tree's repair pad no hold from the pin: in function the synchronizer absorbs any
# arrival time of rst_n, and the paths to desc_ready and wb_ready are a die's height long. The test-mode hold
# that sign-off checks from the pin is padded on the routed database (route_eco.tcl of the release's flow).
set_false_path -hold -from [get_ports rst_n]
# Where rst_n closes desc_ready and wb_ready it is timed like a south input into a south output. Its budget is
# 250 ps, less than a south input's, because the pin lies at the north edge, the die's height from the two ports.
set reset_budget 250
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {desc_ready wb_ready}] \
  [expr {$reset_bound - $reset_budget}]
