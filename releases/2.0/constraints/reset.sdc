# Core reset, as sign-off's modes read it
# The mode's file sets reset_test_mode first: 0 in the functional mode, where scan_mode is held at 0 and rst_n
# reaches the core through its synchronizer; 1 in the shift and scan modes, where scan_mode is 1 or free and the
# synchronizer's bypass takes rst_n straight to the synchronous reset of every core register.

if {![info exists reset_test_mode]} {
  error "reset.sdc: the mode's file sets reset_test_mode (0 functional, 1 test) before it sources this file"
}
set reset_port [get_ports rst_n]
set reset_readies [get_ports {desc_ready wb_ready}]

if {$reset_test_mode} {
  # Test mode
  # Capture takes rst_n into the core registers like any other tester input, so it gets the tester's input
  # timing at clk's tree, as scan_en and scan_mode do: from 0 to a fifth of the tester period after the edge.
  # Every path from the pin is timed from that window for setup and hold, desc_ready and wb_ready included, with
  # no exception. The bypass drives only clk registers.
  set reset_tester_budget [expr {0.2 * [get_property [get_clocks clk] period]}]
  set_input_delay {*}$core_edge -max $reset_tester_budget $reset_port
  set_input_delay {*}$core_edge -min 0 $reset_port
} else {
  # Functional mode
  # rst_n is asynchronous here and gets a bound of one core period instead of a budget. With scan_mode held at
  # 0 it reaches the core only at its synchronizer's first stage, and the two readies.
  set reset_bound [get_property [get_clocks clk] period]
  set_max_delay -ignore_clock_latency -from $reset_port $reset_bound

  # The fanout's ends include the input of the bypass's gate, which the constant on scan_mode blocks and which is
  # no path endpoint. Such a pin has a timing arc on to the gate's output, and is left out; a latch's data pin has
  # one too and is kept.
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
  # Into the core rst_n reaches only the synchronizer's first stage, which samples an asynchronous pin and absorbs
  # any arrival time, so these paths have no hold check from the pin.
  set_false_path -hold -from $reset_port -to $reset_core_ends

  # Where rst_n closes desc_ready and wb_ready it is timed like a south input into a south output. It reaches the
  # pin from 0 to 250 ps after the clk edge that the south ports' budgets count from. 250 ps is less than a south
  # input's budget because the pin lies at the north edge, the die's height from the two ports.
  set reset_budget 250
  # The latest arrival, 250 ps, bounds the path to the readies with a south output's budget.
  set_max_delay -ignore_clock_latency -from $reset_port -to $reset_readies [expr {$reset_bound - $reset_budget}]
  # The earliest arrival, 0, holds the path to the readies to a south output's hold budget of 0, so that they do
  # not change inside the neighbour's hold window of the edge just passed.
  set_min_delay -ignore_clock_latency -from $reset_port -to $reset_readies 0
}
