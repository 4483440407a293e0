// 256 x 160 store on a 128-bit and a 32-bit macro
module ipred_sram_256x160 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [159:0] wdata,
  output logic [159:0] rdata
);

  logic         control_clock;
  logic         data_clock;
  logic         ram_lo_clock;
  logic         ram_hi_clock;
  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [159:0] write_data;

  // SRAM input registers
  ipred_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (req | chip_enable | rst),
    .scan_en (scan_en),
    .gclk    (control_clock)
  );

  ipred_clock_gate u_data_gate (
    .clk     (clk),
    .enable  ((req & we) | rst),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      chip_enable <= 1'b0;
    end else begin
      chip_enable <= req;
    end
  end

  always_ff @(posedge control_clock) begin
    write_enable <= we;
    address <= addr;
  end

  always_ff @(posedge data_clock) begin
    write_data <= wdata;
  end

  // Macro clocks
  // Each macro is clocked only at the edges at which it samples ce_in high,
  // so rdata holds the last word read until the next access.
  ipred_clock_gate u_ram_lo_gate (
    .clk     (clk),
    .enable  (chip_enable),
    .scan_en (scan_en),
    .gclk    (ram_lo_clock)
  );

  ipred_clock_gate u_ram_hi_gate (
    .clk     (clk),
    .enable  (chip_enable),
    .scan_en (scan_en),
    .gclk    (ram_hi_clock)
  );

  // Macros
  fakeram_256x128 u_ram_lo (
    .rd_out  (rdata[127:0]),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data[127:0]),
    .clk     (ram_lo_clock),
    .ce_in   (chip_enable)
  );

  fakeram7_256x32 u_ram_hi (
    .rd_out  (rdata[159:128]),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data[159:128]),
    .clk     (ram_hi_clock),
    .ce_in   (chip_enable)
  );

endmodule
