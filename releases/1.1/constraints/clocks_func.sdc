# Functional clocks (ps)

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Clock-path slew
# 75 ps at the slow corner keeps the clock pins near 60 ps at typical, where sign-off holds them.
set_max_transition -clock_path 75 [all_clocks]
