# Final timing with the extracted parasitics read for each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -format slack_only
  }
}
report_clock_skew
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1
