# Port environment (ps, fF)

set south_inputs [get_ports {desc_valid desc_data[*] pred_ready wb_valid wb_data[*]}]
set south_outputs [get_ports {desc_ready pred_valid pred_data[*] wb_ready}]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set other_ports [get_ports {clk rst_n hclk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [concat $south_inputs $south_outputs]
set_load 8 [concat $ahb_inputs $ahb_outputs $scan_inputs $scan_outputs $other_ports]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Reconstruction block on the south edge
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 330 $south_inputs
set_input_delay {*}$core_edge -min 0 $south_inputs
set_output_delay {*}$core_edge -max 330 $south_outputs
set_output_delay {*}$core_edge -min 0 $south_outputs

# AHB-Lite fabric, hresetn included
set ahb_edge [at_mean_arrival hclk]
set_input_delay {*}$ahb_edge -max 1000 $ahb_inputs
set_input_delay {*}$ahb_edge -min 0 $ahb_inputs
set_output_delay {*}$ahb_edge -max 1000 $ahb_outputs
set_output_delay {*}$ahb_edge -min 0 $ahb_outputs

# Tester, a fifth of the period
# Chains are stitched in layout and may begin or end on an hclk register, so each chain pin is timed against the
# clock of the register next to it. Until then every chain pin counts as clk, like scan_en and scan_mode.
set ahb_register_pins [dict create]
foreach pin [concat [all_registers -clock hclk -data_pins] [all_registers -clock hclk -clock_pins]] {
  dict set ahb_register_pins [get_full_name $pin] 1
}

proc neighbour_clock {pins ahb_register_pins} {
  foreach pin $pins {
    if {[dict exists $ahb_register_pins [get_full_name $pin]]} {
      return hclk
    }
  }
  return clk
}

set chain_inputs [dict create clk [get_ports {scan_en scan_mode}] hclk {}]
foreach port [get_ports {scan_in[*]}] {
  set clock [neighbour_clock [get_fanout -from $port -endpoints_only -flat] $ahb_register_pins]
  dict lappend chain_inputs $clock $port
}
set chain_outputs [dict create clk {} hclk {}]
foreach port [get_ports {scan_out[*]}] {
  set clock [neighbour_clock [get_fanin -to $port -startpoints_only -flat] $ahb_register_pins]
  dict lappend chain_outputs $clock $port
}

foreach {clock tester_edge} [list clk $core_edge hclk $ahb_edge] {
  set tester_budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
  set inputs [dict get $chain_inputs $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$tester_edge -max $tester_budget $inputs
    set_input_delay {*}$tester_edge -min 0 $inputs
  }
  set outputs [dict get $chain_outputs $clock]
  if {[llength $outputs]} {
    set_output_delay {*}$tester_edge -max $tester_budget $outputs
    set_output_delay {*}$tester_edge -min 0 $outputs
  }
}

