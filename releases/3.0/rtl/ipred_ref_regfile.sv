// Reference register file: prepared edges of the block in the lanes
module ipred_ref_regfile
  import ipred_pkg::*;
(
  input  logic      clk,
  input  logic      rst,
  input  logic      scan_en,
  input  logic      load,
  input  eparam_t   edge_param,
  input  logic [9:0] edge_above [EDGE_ENTRIES],
  input  logic [9:0] edge_left  [EDGE_ENTRIES],
  output eparam_t   rf_param,
  output logic [9:0] rf_above [EDGE_ENTRIES],
  output logic [9:0] rf_left  [EDGE_ENTRIES]
);

  // One clock gate per group of entries keeps each gated net local to its part of the band.
  localparam int GROUP  = 26;
  localparam int GROUPS = (EDGE_ENTRIES + GROUP - 1) / GROUP;

  logic enable;

  assign enable = load | rst;

  // Block parameters
  logic param_clk;

  ipred_clock_gate u_param_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (param_clk)
  );

  always_ff @(posedge param_clk) begin
    rf_param <= edge_param;
  end

  // Edge entries
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * GROUP;
    localparam int LAST  = (FIRST + GROUP > EDGE_ENTRIES) ? EDGE_ENTRIES : FIRST + GROUP;

    logic above_clk;
    logic left_clk;

    ipred_clock_gate u_above_gate (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (above_clk)
    );

    ipred_clock_gate u_left_gate (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (left_clk)
    );

    logic [9:0] above_q [LAST - FIRST];
    logic [9:0] left_q  [LAST - FIRST];

    always_ff @(posedge above_clk) begin
      for (int entry = 0; entry < LAST - FIRST; entry++) begin
        above_q[entry] <= edge_above[FIRST + entry];
      end
    end

    always_ff @(posedge left_clk) begin
      for (int entry = 0; entry < LAST - FIRST; entry++) begin
        left_q[entry] <= edge_left[FIRST + entry];
      end
    end

    for (genvar entry = 0; entry < LAST - FIRST; entry++) begin : g_entry
      assign rf_above[FIRST + entry] = above_q[entry];
      assign rf_left[FIRST + entry]  = left_q[entry];
    end
  end

endmodule
