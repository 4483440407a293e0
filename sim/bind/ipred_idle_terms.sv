// Idle terms of the sequencer: assembly and datapath are busy only while the intake holds a block
module ipred_idle_terms (
  input logic clk,
  input logic rst,
  input logic held,
  input logic pad_valid,
  input logic prepared_valid,
  input logic dp_idle,
  input logic ob_valid,
  input logic intake_idle
);

  // pipe_idle reaches drained and idle only through these two terms
  logic others_idle;
  assign others_idle = !ob_valid && intake_idle;

  int cycles = 0;
  int held_cycles = 0;
  int datapath_cycles = 0;
  int others_idle_cycles = 0;
  int violations = 0;

  always @(posedge clk) begin
    if (!rst) begin
      cycles++;
      held_cycles += int'(held);
      datapath_cycles += int'(!dp_idle);
      others_idle_cycles += int'(others_idle);
      if (others_idle && (held || !dp_idle || pad_valid || prepared_valid)) begin
        $error("idle terms: held %b pad_valid %b prepared_valid %b dp_idle %b while ob_valid 0 and intake idle",
               held, pad_valid, prepared_valid, dp_idle);
        violations++;
      end
    end
  end

  final begin
    $display("IDLE TERMS cycles %0d held %0d datapath busy %0d intake idle %0d violations %0d",
             cycles, held_cycles, datapath_cycles, others_idle_cycles, violations);
  end

endmodule
