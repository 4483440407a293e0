# rst_n in the test modes, for the parts whose constraints time it there (releases 2.0, 3.0 and 4.0)
# The reset synchronizer is bypassed when scan_mode is 1, so capture takes rst_n into every core register like
# any tester input. It gets the tester's budget, as the scan pins do: from 0 to 20% of the tester period after
# the clk edge, counted from the registers' mean clock arrival.
[[timing.port]]
name = ["rst_n"]
modes = ["shift", "scan"]
input_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8
