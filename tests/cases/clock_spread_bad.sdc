# One register on the clk port, three behind a chain of three buffers
create_clock -name clk -period 833 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set south_inputs [get_ports desc_valid]
set south_outputs [get_ports pred_valid]
set ahb_inputs [get_ports hsel]
set ahb_outputs [get_ports hreadyout]
