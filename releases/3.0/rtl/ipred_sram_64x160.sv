// 64 x 160 store on the low bits of a 256-bit macro
module ipred_sram_64x160 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         req,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [159:0] wdata,
  output logic [159:0] rdata
);

  logic         control_clock;
  logic         data_clock;
  logic         ram_clock;
  logic         chip_enable;
  logic         write_enable;
  logic [5:0]   address;
  logic [159:0] write_data;
  logic [95:0]  unused_read_data;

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

  // Macro clock
  // The macro is clocked only at the edges at which it samples ce_in high,
  // so rdata holds the last word read until the next access.
  ipred_clock_gate u_ram_gate (
    .clk     (clk),
    .enable  (chip_enable),
    .scan_en (scan_en),
    .gclk    (ram_clock)
  );

  // Macro, upper 96 bits unused
  fakeram7_64x256 u_ram (
    .rd_out  ({unused_read_data, rdata}),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   ({96'd0, write_data}),
    .clk     (ram_clock),
    .ce_in   (chip_enable)
  );

endmodule
