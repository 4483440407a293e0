# Both clocks straight from their ports, as before a clock tree
create_clock -name clk -period 941 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_max_transition -clock_path 75 [all_clocks]
