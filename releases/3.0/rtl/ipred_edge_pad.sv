// Padded-edge register, with the edge preparation selects copied for each group of filter entries
module ipred_edge_pad
  import ipred_pkg::*;
#(
  parameter int GROUPS      = 12,
  parameter int NEAR_GROUPS = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        gathered,
  input  logic        advance,
  output logic        take,
  output logic        pad_free,
  output logic        pad_valid,

  input  logic [1:0]  gather_plane,
  input  logic [2:0]  gather_wlog,
  input  logic [2:0]  gather_hlog,
  input  logic [3:0]  gather_mode,
  input  logic [2:0]  gather_delta,
  input  logic [1:0]  gather_line,
  input  logic [5:0]  gather_alpha,
  input  logic        gather_bit10,
  input  logic        gather_upsample,
  input  logic [3:0]  gather_strength,
  input  logic [31:0] above_units,
  input  logic [31:0] left_units,
  input  logic [9:0]  above_end,
  input  logic [9:0]  left_end,
  input  logic        corner_used,
  input  logic [9:0]  gather_above [128],
  input  logic [9:0]  gather_left [128],
  input  logic [9:0]  gather_corner,

  output logic        needs_dc_in,
  output logic [1:0]  plane,
  output logic [2:0]  wlog,
  output logic [2:0]  hlog,
  output logic [3:0]  mode,
  output logic [2:0]  delta,
  output logic [1:0]  line,
  output logic [5:0]  alpha,
  output logic        bit10,
  output logic        upsample,
  output logic        needs_dc,
  output logic [3:0]  above_strength [GROUPS],
  output logic [3:0]  left_strength [GROUPS],
  output logic        above_upsample [NEAR_GROUPS],
  output logic        left_upsample [NEAR_GROUPS],
  output logic        above_deep [NEAR_GROUPS],
  output logic        left_deep [NEAR_GROUPS],
  output logic [9:0]  above [128],
  output logic [9:0]  left [128],
  output logic [9:0]  corner
);

  // Loads only when empty, so no strobe from a later stage reaches the clock gate here
  assign take     = gathered & !pad_valid;
  assign pad_free = !pad_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pad_valid <= 1'b0;
    end else if (take) begin
      pad_valid <= 1'b1;
    end else if (advance) begin
      pad_valid <= 1'b0;
    end
  end

  // Fill values
  logic       above_none;
  logic       left_none;
  logic [9:0] base;
  logic [9:0] above_first;
  logic [9:0] left_first;
  logic [9:0] above_fill;
  logic [9:0] left_fill;
  logic [9:0] corner_fill;

  assign above_none  = !above_units[0];
  assign left_none   = !left_units[0];
  assign base        = gather_bit10 ? 10'd512 : 10'd128;
  assign above_first = gather_above[0];
  assign left_first  = gather_left[0];

  always_comb begin
    if (above_none && left_none) begin
      above_fill  = base - 10'd1;
      left_fill   = base + 10'd1;
      corner_fill = base;
    end else if (above_none) begin
      above_fill  = left_first;
      left_fill   = left_end;
      corner_fill = left_first;
    end else if (left_none) begin
      above_fill  = above_end;
      left_fill   = above_first;
      corner_fill = above_first;
    end else begin
      above_fill  = above_end;
      left_fill   = left_end;
      corner_fill = corner_used ? gather_corner : above_first;
    end
  end

  assign needs_dc_in = (gather_mode == MODE_DC) | (gather_mode == MODE_CFL);

  // Padded-edge register
  logic pad_clk;

  ipred_clock_gate u_gate (
    .clk     (clk),
    .enable  (take | rst),
    .scan_en (scan_en),
    .gclk    (pad_clk)
  );

  always_ff @(posedge pad_clk) begin
    plane        <= gather_plane;
    wlog         <= gather_wlog;
    hlog         <= gather_hlog;
    mode         <= gather_mode;
    delta        <= gather_delta;
    line         <= gather_line;
    alpha        <= gather_alpha;
    bit10        <= gather_bit10;
    upsample     <= gather_upsample;
    needs_dc     <= needs_dc_in;
    corner       <= corner_fill;
    for (int index = 0; index < 128; index++) begin
      above[index] <= above_units[index / 4] ? gather_above[index] : above_fill;
      left[index]  <= left_units[index / 4] ? gather_left[index] : left_fill;
    end
    for (int group = 0; group < GROUPS; group++) begin
      above_strength[group] <= gather_strength;
      left_strength[group]  <= gather_strength;
    end
    for (int group = 0; group < NEAR_GROUPS; group++) begin
      above_upsample[group] <= gather_upsample;
      left_upsample[group]  <= gather_upsample;
      above_deep[group]     <= gather_bit10;
      left_deep[group]      <= gather_bit10;
    end
  end

endmodule
