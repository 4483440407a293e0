// Prediction lane: computes its S samples of each beat, one a cycle, from the
// operands that the window select has already ordered and differenced. Stage 1
// interpolates P and Q as p0 + (((p1 - p0) * f + 16) >>> 5), decides PAETH and
// forms the offset product. Stage 2 adds the offset to P and shifts Q - P by
// the blend weight's two powers of two, and stage 3 adds those to 64 * P,
// clips and picks the result.
module ipred_lane #(
  parameter  int LANES       = 8,
  localparam int SAMPLES     = 16 / LANES,
  localparam int SAMPLE_BITS = (SAMPLES > 1) ? $clog2(SAMPLES) : 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Operands of this cycle's sample
  input  logic                   in_valid,
  input  logic [SAMPLE_BITS-1:0] in_sample,
  input  logic [9:0]             p_base,
  input  logic signed [10:0]     p_step,
  input  logic [4:0]             p_frac,
  input  logic [9:0]             q_base,
  input  logic signed [10:0]     q_step,
  input  logic [4:0]             q_frac,
  input  logic signed [14:0]     value,
  input  logic signed [6:0]      scale,
  input  logic [6:0]             weight,
  input  logic                   paeth,
  input  logic                   bit10,

  // Result
  output logic                   out_valid,
  output logic [SAMPLE_BITS-1:0] out_sample,
  output logic [9:0]             out_data
);

  // Synthesis builds a sum as a ripple chain wherever its own estimate leaves
  // time, and the wires around the slice columns take that time in layout. So
  // the lanes write their sums out as carry-save rows and a prefix adder.
  localparam int SUM_BITS = 24;

  function automatic logic [SUM_BITS-1:0] prefix_sum(input logic [SUM_BITS-1:0] first,
                                                  input logic [SUM_BITS-1:0] second,
                                                  input logic             carry_in);
    logic [SUM_BITS:0] generate_bits;
    logic [SUM_BITS:0] propagate_bits;
    logic [SUM_BITS:0] group_generate;
    logic [SUM_BITS:0] group_propagate;
    generate_bits   = {first & second, carry_in};
    propagate_bits  = {first ^ second, 1'b0};
    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    for (int distance = 1; distance <= SUM_BITS; distance = distance * 2) begin
      group_generate  = group_generate | (group_propagate & (group_generate << distance));
      group_propagate = group_propagate & (group_propagate << distance);
    end
    prefix_sum = propagate_bits[SUM_BITS:1] ^ group_generate[SUM_BITS-1:0];
  endfunction

  function automatic logic [1:0][SUM_BITS-1:0] compress(input logic [SUM_BITS-1:0] first,
                                                     input logic [SUM_BITS-1:0] second,
                                                     input logic [SUM_BITS-1:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // 32 * base + step * fraction + 16 in six rows, the fraction's bits choosing the shifted steps
  function automatic logic [9:0] interpolate(input logic [9:0]         base,
                                             input logic signed [10:0] step,
                                             input logic [4:0]         fraction);
    logic [5:0][SUM_BITS-1:0] rows;
    logic [1:0][SUM_BITS-1:0] low_rows;
    logic [1:0][SUM_BITS-1:0] high_rows;
    logic [1:0][SUM_BITS-1:0] middle_rows;
    logic [1:0][SUM_BITS-1:0] last_rows;
    logic [SUM_BITS-1:0]      total;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      rows[bit_index] = fraction[bit_index] ? (SUM_BITS'(step) << bit_index) : '0;
    end
    rows[5]     = SUM_BITS'({base, 5'd16});
    low_rows    = compress(rows[0], rows[1], rows[2]);
    high_rows   = compress(rows[3], rows[4], rows[5]);
    middle_rows = compress(low_rows[0], low_rows[1], high_rows[0]);
    last_rows   = compress(middle_rows[0], middle_rows[1], high_rows[1]);
    total       = prefix_sum(last_rows[0], last_rows[1], 1'b0);
    interpolate = total[14:5];
  endfunction

  // Sign and zero of a sum of 13 bits. The zero test needs no carries: the
  // sum is zero exactly when each bit of first ^ second equals the OR of the
  // two bits below it, or the carry in at bit 0.
  function automatic logic [1:0] sum_sign_zero(input logic [12:0] first,
                                               input logic [12:0] second,
                                               input logic        carry_in);
    logic [SUM_BITS-1:0] total;
    total            = prefix_sum(SUM_BITS'(signed'(first)), SUM_BITS'(signed'(second)), carry_in);
    sum_sign_zero[1] = total[12];
    sum_sign_zero[0] = ((first ^ second) == {first[11:0] | second[11:0], carry_in});
  endfunction

  // Interpolation. The product of the difference is signed, and taking the
  // upper bits floors it, which gives exactly (p0 * (32 - f) + p1 * f + 16) >> 5
  // because 32 * p0 is a multiple of 32.
  logic [9:0] p_interp;
  logic [9:0] q_interp;

  assign p_interp = interpolate(p_base, p_step, p_frac);
  assign q_interp = interpolate(q_base, q_step, q_frac);

  // PAETH on the steps x = C - A[c] and y = C - L[r]. Its fractions are zero,
  // so that P is A[c] and Q is L[r], and its offset is C - A[c]. It then takes
  // L[r] as a blend of weight 64, A[c] as one of weight 0, and C as P plus the
  // offset. |u| <= |v| exactly when (u - v) * (u + v) <= 0, so the distances
  // compare by signs and zeros: |A - C| <= |L - C| by x - y and x + y,
  // |A - C| <= |A + L - 2C| by y and 2x + y, |L - C| <= |A + L - 2C| by x and x + 2y.
  logic [12:0] x_step;
  logic [12:0] y_step;
  logic [1:0]  step_sum;
  logic [1:0]  step_diff;
  logic [1:0]  above_twice;
  logic [1:0]  left_twice;
  logic        x_zero;
  logic        y_zero;
  logic        left_nearest;
  logic        above_nearest;

  assign x_step        = 13'(p_step);
  assign y_step        = 13'(q_step);
  assign x_zero        = (p_step == 11'sd0);
  assign y_zero        = (q_step == 11'sd0);
  assign step_sum      = sum_sign_zero(x_step, y_step, 1'b0);
  assign step_diff     = sum_sign_zero(x_step, ~y_step, 1'b1);
  assign above_twice   = sum_sign_zero(x_step << 1, y_step, 1'b0);
  assign left_twice    = sum_sign_zero(x_step, y_step << 1, 1'b0);
  assign left_nearest  = (step_diff[0] || step_sum[0] || (step_diff[1] != step_sum[1]))
                         && (y_zero || above_twice[0] || (y_step[12] == above_twice[1]));
  assign above_nearest = x_zero || left_twice[0] || (x_step[12] == left_twice[1]);

  // Offset product, one row for each bit of the scale with the top one
  // negative, and a last row for the rounding and that row's carry. It is left
  // as two words for stage 2 to add to P, with the carry out of their six low
  // bits, which the shift drops.
  logic [7:0][SUM_BITS-1:0] offset_rows;
  logic [1:0][SUM_BITS-1:0] offset_low;
  logic [1:0][SUM_BITS-1:0] offset_high;
  logic [1:0][SUM_BITS-1:0] offset_middle;
  logic [1:0][SUM_BITS-1:0] offset_upper;
  logic [1:0][SUM_BITS-1:0] offset_third;
  logic [1:0][SUM_BITS-1:0] offset_last;
  logic [6:0]            offset_low_bits;

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      offset_rows[bit_index] = scale[bit_index] ? (SUM_BITS'(value) << bit_index) : '0;
    end
    offset_rows[6] = scale[6] ? ~(SUM_BITS'(value) << 6) : '0;
    offset_rows[7] = SUM_BITS'({1'b1, 4'd0, scale[6]});
  end

  assign offset_low      = compress(offset_rows[0], offset_rows[1], offset_rows[2]);
  assign offset_high     = compress(offset_rows[3], offset_rows[4], offset_rows[5]);
  assign offset_middle   = compress(offset_low[0], offset_low[1], offset_high[0]);
  assign offset_upper    = compress(offset_high[1], offset_rows[6], offset_rows[7]);
  assign offset_third    = compress(offset_middle[0], offset_middle[1], offset_upper[0]);
  assign offset_last     = compress(offset_third[0], offset_third[1], offset_upper[1]);
  assign offset_low_bits = {1'b0, offset_last[0][5:0]} + {1'b0, offset_last[1][5:0]};

  // Blend weight as its two set bits at most (every weight of the tables has no more)
  logic [6:0] weight_high;

  always_comb begin
    weight_high = '0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (weight[bit_index]) begin
        weight_high = 7'(1) << bit_index;
      end
    end
  end

  // Stage 1: P, Q and offset
  logic                   valid_1;
  logic [SAMPLE_BITS-1:0] sample_1;
  logic [9:0]             p_value;
  logic [9:0]             q_value;
  logic [14:0]            offset_sum;
  logic [14:0]            offset_carry;
  logic                   offset_round;
  logic [6:0]             blend_high;
  logic [6:0]             blend_low;
  logic                   add_offset_1;
  logic                   bit10_1;
  logic                   value_clk;

  ipred_clock_gate u_value_gate (
    .clk     (clk),
    .enable  (in_valid | rst),
    .scan_en (scan_en),
    .gclk    (value_clk)
  );

  always_ff @(posedge value_clk) begin
    p_value      <= p_interp;
    q_value      <= q_interp;
    offset_sum   <= offset_last[0][20:6];
    offset_carry <= offset_last[1][20:6];
    offset_round <= offset_low_bits[6];
    if (paeth) begin
      blend_high   <= {left_nearest, 6'd0};
      blend_low    <= 7'd0;
      add_offset_1 <= !left_nearest && !above_nearest;
    end else begin
      blend_high   <= weight_high;
      blend_low    <= weight & ~weight_high;
      add_offset_1 <= (weight == 7'd0);
    end
    bit10_1      <= bit10;
  end

  // Blend as (64 * P + (Q - P) * wb + 32) >> 6, with wb split into its two
  // powers of two so that the products are shifts of Q - P
  logic [SUM_BITS-1:0] difference;
  logic [SUM_BITS-1:0] high_term;
  logic [SUM_BITS-1:0] low_term;

  assign difference = prefix_sum(SUM_BITS'(q_value), ~SUM_BITS'(p_value), 1'b1);

  always_comb begin
    high_term = '0;
    low_term  = '0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      high_term = high_term | ({SUM_BITS{blend_high[bit_index]}} & (difference << bit_index));
      low_term  = low_term | ({SUM_BITS{blend_low[bit_index]}} & (difference << bit_index));
    end
  end

  // Offset added to P. The sum fits 15 bits with its sign, so the two words
  // add up modulo 2^15 however large each one is.
  logic [1:0][SUM_BITS-1:0] sum_rows;
  logic [SUM_BITS-1:0]      offset_total;

  assign sum_rows = compress(SUM_BITS'(p_value), SUM_BITS'(offset_sum), SUM_BITS'(offset_carry));
  assign offset_total  = prefix_sum(sum_rows[0], sum_rows[1], offset_round);

  // Stage 2: blend terms and offset sum
  logic                   valid_2;
  logic [SAMPLE_BITS-1:0] sample_2;
  logic [9:0]             p_held;
  logic [16:0]            blend_high_term;
  logic [16:0]            blend_low_term;
  logic signed [15:0]     total;
  logic                   add_offset_2;
  logic                   bit10_2;
  logic                   sum_clk;

  ipred_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (valid_1 | rst),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    p_held          <= p_value;
    blend_high_term <= high_term[16:0];
    blend_low_term  <= low_term[16:0];
    total           <= 16'(signed'(offset_total[14:0]));
    add_offset_2    <= add_offset_1;
    bit10_2         <= bit10_1;
  end

  // Blend
  logic [1:0][SUM_BITS-1:0] blend_rows;
  logic [SUM_BITS-1:0]      blend_total;

  assign blend_rows  = compress(SUM_BITS'({p_held, 6'd32}), SUM_BITS'(signed'(blend_high_term)),
                                SUM_BITS'(signed'(blend_low_term)));
  assign blend_total = prefix_sum(blend_rows[0], blend_rows[1], 1'b0);

  // Clip
  logic [9:0] max_value;
  logic [9:0] clipped;

  assign max_value = bit10_2 ? 10'd1023 : 10'd255;

  always_comb begin
    if (total < 16'sd0) begin
      clipped = 10'd0;
    end else if (total > signed'({6'd0, max_value})) begin
      clipped = max_value;
    end else begin
      clipped = total[9:0];
    end
  end

  // Stage 3: result
  logic result_clk;

  ipred_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (valid_2 | rst),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_data <= add_offset_2 ? clipped : blend_total[15:6];
  end

  // Valids
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1    <= 1'b0;
      valid_2    <= 1'b0;
      out_valid  <= 1'b0;
      sample_1   <= '0;
      sample_2   <= '0;
      out_sample <= '0;
    end else begin
      valid_1    <= in_valid;
      valid_2    <= valid_1;
      out_valid  <= valid_2;
      sample_1   <= in_sample;
      sample_2   <= sample_1;
      out_sample <= sample_2;
    end
  end

endmodule
