releases/3.0/rtl/ipred_pkg.sv
releases/3.0/rtl/ipred.sv
releases/3.0/rtl/ipred_ahb.sv
releases/3.0/rtl/ipred_cdc_handshake.sv
releases/3.0/rtl/ipred_cfl.sv
releases/3.0/rtl/ipred_clock_gate.sv
releases/3.0/rtl/ipred_corner_store.sv
releases/3.0/rtl/ipred_datapath.sv
releases/3.0/rtl/ipred_dc.sv
releases/3.0/rtl/ipred_edge_filter.sv
releases/3.0/rtl/ipred_edge_gather.sv
releases/3.0/rtl/ipred_edge_pad.sv
releases/3.0/rtl/ipred_edge_reader.sv
releases/3.0/rtl/ipred_lane.sv
releases/3.0/rtl/ipred_line0_staging.sv
releases/3.0/rtl/ipred_output.sv
releases/3.0/rtl/ipred_ref_assembly.sv
releases/3.0/rtl/ipred_ref_regfile.sv
releases/3.0/rtl/ipred_reset_sync.sv
releases/3.0/rtl/ipred_scoreboard.sv
releases/3.0/rtl/ipred_sequencer.sv
releases/3.0/rtl/ipred_sram_256x160.sv
releases/3.0/rtl/ipred_sram_64x160.sv
releases/3.0/rtl/ipred_store_ctrl.sv
releases/3.0/rtl/ipred_sync.sv
releases/3.0/rtl/ipred_wb_intake.sv
releases/3.0/rtl/ipred_window_select.sv
releases/3.0/rtl/ipred_revision.sv
