// Edge smoothing and upsampling, and the prepared-edge register behind them.
// Smoothing runs one 5-tap kernel over the sequence left edge (reversed),
// corner, above edge. The padded edges repeat their last sample up to entry
// 127, so the clamp at the far end of a short edge comes for free. Entries
// past an edge's last sample are not meaningful, the window select clamps.
// The register sits here so that only wires run from it to the register
// file, and every group of entries has its own copy of the selects.
module ipred_edge_filter #(
  parameter int GROUPS      = 12,
  parameter int NEAR_GROUPS = 3
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       load,
  input  logic [3:0] above_strength [GROUPS],
  input  logic [3:0] left_strength [GROUPS],
  input  logic       above_upsample [NEAR_GROUPS],
  input  logic       left_upsample [NEAR_GROUPS],
  input  logic       above_deep [NEAR_GROUPS],
  input  logic       left_deep [NEAR_GROUPS],
  input  logic [9:0] above [128],
  input  logic [9:0] left [128],
  input  logic [9:0] corner,
  output logic [9:0] edge_above [130],
  output logic [9:0] edge_left [130]
);

  localparam int ENTRIES = 130;
  localparam int GROUP   = (ENTRIES + GROUPS - 1) / GROUPS;

  // Kernels (0,4,8,4,0), (0,5,6,5,0) and (2,4,4,4,2) in 1/16, by the
  // one-hot kernel {3, 2, 1}: each is 4*(x[-1] + x[0] + x[1]) plus at most
  // two terms of its own. Strength 1 is applied to every entry, which only
  // changes entries past the end of an edge of 32 or fewer. The strength
  // selects carry a fourth bit for no smoothing.
  function automatic logic [9:0] smooth(input logic [2:0]  kernel,
                                        input logic [9:0]  far_low,
                                        input logic [10:0] pair_low,
                                        input logic [9:0]  middle,
                                        input logic [10:0] pair_high,
                                        input logic [9:0]  near_high,
                                        input logic [9:0]  far_high);
    logic [13:0] first;
    logic [13:0] second;
    logic [13:0] total;
    first  = ({14{kernel[1]}} & {3'd0, pair_low})
           | ({14{kernel[2]}} & {3'd0, far_low, 1'b0})
           | ({14{kernel[0]}} & {2'd0, middle, 2'd0});
    second = ({14{kernel[1]}} & {3'd0, pair_high})
           | ({14{kernel[2]}} & {3'd0, far_high, 1'b0});
    total  = {1'b0, pair_low, 2'd0} + {2'd0, near_high, 2'd0} + first + second + 14'd8;
    smooth = total[13:4];
  endfunction

  // Half-sample (-1, 9, 9, -1)/16, clipped
  function automatic logic [9:0] half(input logic       deep,
                                      input logic [9:0] far_low,
                                      input logic [9:0] near_low,
                                      input logic [9:0] near_high,
                                      input logic [9:0] far_high);
    logic [15:0] inner;
    logic [15:0] outer;
    logic [15:0] total;
    logic [9:0]  maxval;
    inner  = 16'd9 * ({6'd0, near_low} + {6'd0, near_high});
    outer  = {6'd0, far_low} + {6'd0, far_high};
    total  = inner - outer + 16'd8;
    maxval = deep ? 10'd1023 : 10'd255;
    if (total[15]) begin
      half = 10'd0;
    end else if (total[15:4] > {2'd0, maxval}) begin
      half = maxval;
    end else begin
      half = total[13:4];
    end
  endfunction

  // Edge 0 is the above edge, edge 1 the left edge
  logic [9:0] samples [2][128];
  logic [3:0] strength [2][GROUPS];
  logic       upsample [2][NEAR_GROUPS];
  logic       deep [2][NEAR_GROUPS];
  logic [9:0] prepared [2][ENTRIES];

  always_comb begin
    for (int index = 0; index < 128; index++) begin
      samples[0][index] = above[index];
      samples[1][index] = left[index];
    end
    for (int group = 0; group < GROUPS; group++) begin
      strength[0][group] = above_strength[group];
      strength[1][group] = left_strength[group];
    end
    for (int group = 0; group < NEAR_GROUPS; group++) begin
      upsample[0][group] = above_upsample[group];
      upsample[1][group] = left_upsample[group];
      deep[0][group]     = above_deep[group];
      deep[1][group]     = left_deep[group];
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_edge
    // Extended sequence: entry j+2 holds sample j, j = -2 .. 129, and pair
    // sums pair[j] = extended[j] + extended[j+1]
    logic [9:0]  extended [ENTRIES + 2];
    logic [10:0] pair [ENTRIES + 1];
    logic [9:0]  value [ENTRIES];

    always_comb begin
      extended[0] = samples[1 - side][0];
      extended[1] = corner;
      for (int index = 0; index < ENTRIES; index++) begin
        extended[index + 2] = samples[side][(index < 128) ? index : 127];
      end
      for (int index = 0; index < ENTRIES + 1; index++) begin
        pair[index] = {1'b0, extended[index]} + {1'b0, extended[index + 1]};
      end
    end

    // Corner and the half sample next to it
    logic [9:0] corner_value;

    assign corner_value = strength[side][0][0]
                        ? corner
                        : smooth(strength[side][0][3:1], samples[1 - side][1], pair[0], corner, pair[1],
                                 extended[2], extended[3]);
    assign value[0]     = corner_value;
    assign value[1]     = upsample[side][0]
                        ? half(deep[side][0], corner, corner, extended[2], extended[3])
                        : corner_value;

    // Samples
    for (genvar entry = 2; entry < ENTRIES; entry++) begin : g_entry
      localparam int INDEX = entry - 2;
      localparam int OWNER = entry / GROUP;

      logic [9:0] smoothed;
      logic [9:0] plain;

      assign smoothed = smooth(strength[side][OWNER][3:1], extended[INDEX], pair[INDEX + 1], extended[INDEX + 2],
                               pair[INDEX + 2], extended[INDEX + 3], extended[INDEX + 4]);
      assign plain    = strength[side][OWNER][0] ? extended[INDEX + 2] : smoothed;

      // Upsampled entries 2 .. 32: even ones keep a sample, odd ones interpolate
      if (entry <= 32 && entry % 2 == 0) begin : g_even
        assign value[entry] = upsample[side][OWNER] ? extended[entry / 2 + 1] : plain;
      end else if (entry <= 32) begin : g_odd
        localparam int BELOW = (entry - 3) / 2;

        assign value[entry] = upsample[side][OWNER]
                            ? half(deep[side][OWNER], extended[BELOW + 1], extended[BELOW + 2],
                                   extended[BELOW + 3], extended[BELOW + 4])
                            : plain;
      end else begin : g_far
        assign value[entry] = plain;
      end
    end

    // Prepared-edge register, one clock gate per group
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int FIRST = group * GROUP;
      localparam int LAST  = (FIRST + GROUP > ENTRIES) ? ENTRIES : FIRST + GROUP;

      logic       group_clk;
      logic [9:0] stored [LAST - FIRST];

      ipred_clock_gate u_gate (
        .clk     (clk),
        .enable  (load | rst),
        .scan_en (scan_en),
        .gclk    (group_clk)
      );

      always_ff @(posedge group_clk) begin
        for (int entry = 0; entry < LAST - FIRST; entry++) begin
          stored[entry] <= value[FIRST + entry];
        end
      end

      for (genvar entry = 0; entry < LAST - FIRST; entry++) begin : g_out
        assign prepared[side][FIRST + entry] = stored[entry];
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      edge_above[entry] = prepared[0][entry];
      edge_left[entry]  = prepared[1][entry];
    end
  end

endmodule
