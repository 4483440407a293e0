// Access counters in every SRAM wrapper
bind ipred_sram_256x160 ipred_sram_activity u_activity (
  .clk          (clk),
  .rst          (rst),
  .chip_enable  (chip_enable),
  .write_enable (write_enable)
);

bind ipred_sram_64x160 ipred_sram_activity u_activity (
  .clk          (clk),
  .rst          (rst),
  .chip_enable  (chip_enable),
  .write_enable (write_enable)
);
