// Accesses of one SRAM wrapper's macros, counted per clk cycle
module ipred_sram_activity (
  input logic clk,
  input logic rst,
  input logic chip_enable,
  input logic write_enable
);

  longint unsigned cycles = 0;
  longint unsigned reset_cycles = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned unknown = 0;

  // The macros sample the registered enables, so the values before the edge are the ones they act on
  always @(posedge clk) begin
    cycles++;
    reset_cycles += longint'(rst === 1'b1);
    if (chip_enable === 1'b1 && write_enable === 1'b1) begin
      writes++;
    end else if (chip_enable === 1'b1 && write_enable === 1'b0) begin
      reads++;
    end else if (chip_enable !== 1'b0) begin
      unknown++;
    end
  end

  final begin
    $display("SRAM ACTIVITY %m cycles %0d reset %0d reads %0d writes %0d unknown %0d",
             cycles, reset_cycles, reads, writes, unknown);
  end

endmodule
