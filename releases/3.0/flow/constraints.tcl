# The project's constraints read again on a changed netlist or behind the clock tree.
# Port delays go first, because chain pins may change clock and budgets gain a reference pin.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(IPRED_SDC)
