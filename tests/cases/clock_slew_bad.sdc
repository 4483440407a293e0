# Clocks without a clock-path slew limit
create_clock -name clk -period 941 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
