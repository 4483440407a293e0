// What the reset term adds to the waiting-mask clock gate of an edge reader
module ipred_reader_gate #(
  parameter int SLOTS = 32
) (
  input logic             clk,
  input logic             rst,
  input logic             load,
  input logic             advance,
  input logic [SLOTS-1:0] waiting,
  input logic [SLOTS-1:0] waiting_next
);

  logic             open_without_reset;
  logic             in_reset;
  logic [SLOTS-1:0] kept;

  assign open_without_reset = load | (advance & (waiting != '0));

  int cycles = 0;
  int closed_cycles = 0;
  int resets = 0;
  int resets_busy = 0;
  int violations = 0;

  initial begin
    in_reset = 1'b0;
    kept = '0;
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      // A mask unknown at the reset counts as full, the worst start
      if (!in_reset) begin
        resets++;
        kept = $isunknown(waiting) ? '1 : waiting;
        resets_busy += int'(kept != '0);
      end else if (advance !== 1'b1) begin
        $error("reader gate: %m not advancing after the first edge of a reset");
        violations++;
      end
      in_reset = 1'b1;

      // Mask as kept by a gate that opens in reset only for a load or a taken slot
      if (load === 1'b1 || (advance === 1'b1 && kept != '0)) begin
        kept = '0;
      end
    end else if (rst === 1'b0) begin
      cycles++;
      if (in_reset && kept != '0) begin
        $error("reader gate: %m left reset with mask %h when the gate opens only for a load or a taken slot", kept);
        violations++;
      end
      in_reset = 1'b0;

      // A closed gate must hold the next mask
      if (!open_without_reset) begin
        closed_cycles++;
        if (waiting_next !== waiting) begin
          $error("reader gate: %m closed with mask %h and next mask %h", waiting, waiting_next);
          violations++;
        end
      end
    end
  end

  final begin
    $display("READER GATE %m cycles %0d closed %0d resets %0d busy at reset %0d violations %0d",
             cycles, closed_cycles, resets, resets_busy, violations);
  end

endmodule
