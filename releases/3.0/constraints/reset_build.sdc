# Core reset, as synthesis and the layout flow read it
# The delivered layouts were synthesized and laid out with these lines, so the build keeps them and rebuilds those
# layouts bit for bit. Sign-off's modes read reset.sdc instead, which differs only in the hold check from the pin.

# rst_n is asynchronous and gets a bound of one core period instead of a budget. It reaches its synchronizer,
# and in test mode every core register through the bypass.
set reset_bound [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $reset_bound
# The build repairs no hold from the pin: the synchronizer absorbs any arrival time of rst_n, and the paths to
# desc_ready and wb_ready, whose hold sign-off times from reset.sdc, are a die's height long.
set_false_path -hold -from [get_ports rst_n]
# Where rst_n closes desc_ready and wb_ready it is timed like a south input into a south output. Its budget is
# 250 ps, less than a south input's, because the pin lies at the north edge, the die's height from the two ports.
set reset_budget 250
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {desc_ready wb_ready}] \
  [expr {$reset_bound - $reset_budget}]
