# Core reset, as sign-off's modes read it

set reset_port [get_ports rst_n]
set reset_readies [get_ports {desc_ready wb_ready}]
# The fanout's ends include the input of a gate that a constant blocks (the bypass's gate when scan_mode is held
# at 0), which is no path endpoint. Such a pin has a timing arc on to the gate's output, and is left out; a latch's
# data pin has one too and is kept.
set reset_latch_data {}
foreach pin [all_registers -level_sensitive -data_pins] {
  lappend reset_latch_data [get_full_name $pin]
}
set reset_core_ends {}
foreach pin [get_fanout -from $reset_port -endpoints_only -flat] {
  set name [get_full_name $pin]
  if {$name in {desc_ready wb_ready}} {
    continue
  }
  if {[llength [get_timing_edges -from $pin]] == 0 || $name in $reset_latch_data} {
    lappend reset_core_ends $pin
  }
}
# rst_n is asynchronous and gets a bound of one core period instead of a budget. It reaches its synchronizer,
# and in test mode every core register through the bypass.
set reset_bound [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency -from $reset_port $reset_bound
# Into the core rst_n is an asynchronous reset: the synchronizer absorbs any arrival time, and the bypass passes it
# on in test mode, for which no arrival window is specified. So these paths have no hold check from the pin.
set_false_path -hold -from $reset_port -to $reset_core_ends

# Where rst_n closes desc_ready and wb_ready it is timed like a south input into a south output. It reaches the pin
# from 0 to 250 ps after the clk edge that the south ports' budgets count from. 250 ps is less than a south
# input's budget because the pin lies at the north edge, the die's height from the two ports.
set reset_budget 250
# The latest arrival, 250 ps, bounds the path to the readies with a south output's budget.
set_max_delay -ignore_clock_latency -from $reset_port -to $reset_readies [expr {$reset_bound - $reset_budget}]
# The earliest arrival, 0, holds the path to the readies to a south output's hold budget of 0, so that they do not
# change inside the neighbour's hold window of the edge just passed.
set_min_delay -ignore_clock_latency -from $reset_port -to $reset_readies 0
