// Window select: walks the beats of the block in the register file and sends
// every lane the operands of its samples. A beat's segment starts and
// fractions are worked out one cycle ahead in the position stage, straight
// from edge_param for a block's first beat, so that the window cycle holds
// nothing but the clamp and the segment shift. The lane operand register then
// takes one sample of each lane a cycle from the window register, as taps and
// tap differences in P and Q order. Beats enter the window register only while
// the output queue has room for every beat in flight.
module ipred_window_select
  import ipred_pkg::*;
#(
  parameter  int LANES       = 8,
  localparam int SAMPLES     = 16 / LANES,
  localparam int SAMPLE_BITS = (SAMPLES > 1) ? $clog2(SAMPLES) : 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Prepared block and register file
  input  logic         edge_valid,
  output logic         edge_load,
  input  eparam_t      edge_param,
  output logic         rf_load,
  input  eparam_t      rf_param,
  input  logic [9:0]   rf_above [EDGE_ENTRIES],
  input  logic [9:0]   rf_left  [EDGE_ENTRIES],

  // CfL ac beats
  input  logic         ac_valid,
  output logic         ac_ready,
  input  logic [239:0] ac_data,

  // Output queue
  input  logic         beat_sent,
  output logic         idle,

  // Lane operands: one sample of each lane a cycle
  output logic                                   lane_valid,
  output logic [SAMPLE_BITS-1:0]                 lane_sample,
  output logic [LANES-1:0][9:0]                  p_base,
  output logic [LANES-1:0][10:0]                 p_step,
  output logic [LANES-1:0][4:0]                  p_frac,
  output logic [LANES-1:0][9:0]                  q_base,
  output logic [LANES-1:0][10:0]                 q_step,
  output logic [LANES-1:0][4:0]                  q_frac,
  output logic [LANES-1:0][14:0]                 value,
  output logic [LANES-1:0][6:0]                  scale,
  output logic [LANES-1:0][6:0]                  weight,
  output logic                                   paeth,
  output logic                                   bit10
);
  localparam int CREDITS     = (SAMPLES == 1) ? 7 : 4;  // output queue depth

  // Segment starts count in extended entries. Extended entry e + LOW_PAD is
  // edge entry e, and every extended entry up to LOW_PAD reads the low clamp
  // value, which takes care of positions below the corner.
  localparam int LOW_PAD     = 8;
  localparam int EXT_ENTRIES = 160;
  localparam int GROUPS      = 18;
  localparam int START_CAP   = 143;

  typedef struct packed {
    logic               zone1;
    logic               zone2;
    logic               zone3;
    logic               vertical;
    logic               horizontal;
    logic signed [10:0] step_above;
    logic signed [10:0] step_left;
    logic [1:0]         blend_shift;
  } angle_t;

  function automatic logic [1:0] blend_shift_of(input logic [9:0] step);
    if (step < 10'd100) begin
      blend_shift_of = 2'd0;
    end else if (step < 10'd200) begin
      blend_shift_of = 2'd1;
    end else if (step < 10'd400) begin
      blend_shift_of = 2'd2;
    end else begin
      blend_shift_of = 2'd3;
    end
  endfunction

  // A difference of two samples with a prefix carry network. Synthesis would
  // otherwise build a ripple chain where its estimate leaves time, which the
  // wire to the lanes needs in layout.
  function automatic logic [10:0] sample_difference(input logic [9:0] minuend,
                                                    input logic [9:0] subtrahend);
    logic [11:0] generate_bits;
    logic [11:0] propagate_bits;
    logic [11:0] group_generate;
    logic [11:0] group_propagate;
    generate_bits   = {{1'b0, minuend} & ~{1'b0, subtrahend}, 1'b1};
    propagate_bits  = {{1'b0, minuend} ^ ~{1'b0, subtrahend}, 1'b0};
    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    for (int distance = 1; distance <= 11; distance = distance * 2) begin
      group_generate  = group_generate | (group_propagate & (group_generate << distance));
      group_propagate = group_propagate & (group_propagate << distance);
    end
    sample_difference = propagate_bits[11:1] ^ group_generate[10:0];
  endfunction

  // Zone and signed projection steps of a mode
  function automatic angle_t decode_angle(input logic [3:0] mode, input logic signed [2:0] delta);
    logic [8:0] theta;
    logic [9:0] step_a;
    logic [9:0] step_l;
    angle_t     angle;
    theta = nominal_angle(mode) + 9'(int'(delta) * 3);
    angle = '0;
    if (is_directional(mode)) begin
      if (theta < 9'd90) begin
        step_a            = dr(7'(theta));
        step_l            = dr(7'(9'd90 - theta));
        angle.zone1       = 1'b1;
        angle.step_above  = signed'({1'b0, step_a});
        angle.step_left   = signed'({1'b0, step_l});
        angle.blend_shift = blend_shift_of(step_l);
      end else if (theta == 9'd90) begin
        angle.vertical = 1'b1;
      end else if (theta < 9'd180) begin
        step_a           = dr(7'(9'd180 - theta));
        step_l           = dr(7'(theta - 9'd90));
        angle.zone2      = 1'b1;
        angle.step_above = -signed'({1'b0, step_a});
        angle.step_left  = -signed'({1'b0, step_l});
      end else if (theta == 9'd180) begin
        angle.horizontal = 1'b1;
      end else begin
        step_a            = dr(7'(theta - 9'd180));
        step_l            = dr(7'(9'd270 - theta));
        angle.zone3       = 1'b1;
        angle.step_above  = signed'({1'b0, step_a});
        angle.step_left   = signed'({1'b0, step_l});
        angle.blend_shift = blend_shift_of(step_a);
      end
    end
    decode_angle = angle;
  endfunction

  // Tabulating the decode over all 128 mode and delta codes turns the start of
  // the first beat's path into a flat lookup.
  localparam int ANGLE_BITS = $bits(angle_t);

  function automatic logic [127:0][ANGLE_BITS-1:0] angle_table();
    for (int code = 0; code < 128; code++) begin
      angle_table[code] = decode_angle(4'(code >> 3), 3'(code));
    end
  endfunction

  localparam logic [127:0][ANGLE_BITS-1:0] ANGLES = angle_table();

  // Position to segment start and fraction
  function automatic logic [16:0] split_position(input logic signed [17:0] position,
                                                 input logic upsampled);
    logic signed [17:0] start;
    logic [4:0]         fraction;
    if (upsampled) begin
      start    = position >>> 5;
      fraction = position[4:0];
    end else begin
      start    = position >>> 6;
      fraction = position[5:1];
    end
    split_position = {start[11:0], fraction};
  endfunction

  // Odd multiples of both steps, by mode and delta
  typedef struct packed {
    logic signed [13:0] above_3;
    logic signed [13:0] above_5;
    logic signed [13:0] above_7;
    logic signed [13:0] left_3;
    logic signed [13:0] left_5;
    logic signed [13:0] left_7;
  } multiple_t;

  function automatic logic [127:0][$bits(multiple_t)-1:0] multiple_table();
    for (int code = 0; code < 128; code++) begin
      angle_t    angle;
      multiple_t multiple;
      angle            = decode_angle(4'(code >> 3), 3'(code));
      multiple.above_3 = 14'(angle.step_above * 3);
      multiple.above_5 = 14'(angle.step_above * 5);
      multiple.above_7 = 14'(angle.step_above * 7);
      multiple.left_3  = 14'(angle.step_left * 3);
      multiple.left_5  = 14'(angle.step_left * 5);
      multiple.left_7  = 14'(angle.step_left * 7);
      multiple_table[code] = multiple;
    end
  endfunction

  localparam logic [127:0][$bits(multiple_t)-1:0] MULTIPLES = multiple_table();

  // Step times a factor from 1 to 7
  function automatic logic signed [17:0] step_multiple(input logic signed [10:0] step,
                                                       input logic signed [13:0] times_3,
                                                       input logic signed [13:0] times_5,
                                                       input logic signed [13:0] times_7,
                                                       input logic [2:0]         factor);
    case (factor)
      3'd1:    step_multiple = 18'(step);
      3'd2:    step_multiple = 18'(step) <<< 1;
      3'd3:    step_multiple = 18'(times_3);
      3'd4:    step_multiple = 18'(step) <<< 2;
      3'd5:    step_multiple = 18'(times_5);
      3'd6:    step_multiple = 18'(times_3) <<< 1;
      3'd7:    step_multiple = 18'(times_7);
      default: step_multiple = '0;
    endcase
  endfunction

  // Step times a factor from 0 to 6, less 3
  function automatic logic signed [17:0] step_offset(input logic signed [10:0] step,
                                                     input logic signed [13:0] times_3,
                                                     input logic [2:0]         factor);
    case (factor)
      3'd0:    step_offset = -18'(times_3);
      3'd1:    step_offset = -(18'(step) <<< 1);
      3'd2:    step_offset = -18'(step);
      3'd4:    step_offset = 18'(step);
      3'd5:    step_offset = 18'(step) <<< 1;
      3'd6:    step_offset = 18'(times_3);
      default: step_offset = '0;
    endcase
  endfunction

  // Position sums with a prefix carry network
  function automatic logic [17:0] position_add(input logic [17:0] first, input logic [17:0] second);
    logic [18:0] generate_bits;
    logic [18:0] propagate_bits;
    logic [18:0] group_generate;
    logic [18:0] group_propagate;
    generate_bits   = {first & second, 1'b0};
    propagate_bits  = {first ^ second, 1'b0};
    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span <= 18; span = span * 2) begin
      group_generate  = group_generate | (group_propagate & (group_generate << span));
      group_propagate = group_propagate & (group_propagate << span);
    end
    position_add = propagate_bits[18:1] ^ group_generate[17:0];
  endfunction

  function automatic logic [17:0] position_add3(input logic [17:0] first, input logic [17:0] second,
                                                input logic [17:0] third);
    logic [17:0] sum_bits;
    logic [17:0] carry_bits;
    sum_bits      = first ^ second ^ third;
    carry_bits    = ((first & second) | (first & third) | (second & third)) << 1;
    position_add3 = position_add(sum_bits, carry_bits);
  endfunction

  function automatic logic [4:0] smooth_fraction(input logic [5:0] index, input logic [2:0] size_log);
    logic [10:0] ramp;
    ramp            = {index, 1'b1, 4'd0};
    smooth_fraction = 5'(ramp >> (size_log + 3'd2));
  endfunction

  // Unit select for A[c] and L[r], plain then upsampled
  function automatic logic [17:0] near_select(input logic [3:0] unit, input logic upsampled);
    near_select = '0;
    if (upsampled) begin
      near_select[5'd16 + 5'(unit[0])] = 1'b1;
    end else begin
      near_select[5'(unit)] = 1'b1;
    end
  endfunction

  function automatic logic [2:0] distance(input logic [3:0] unit, input logic [1:0] offset);
    if (unit >= 4'd2) begin
      distance = 3'd7;
    end else if (unit == 4'd1) begin
      distance = {1'b1, offset};
    end else begin
      distance = {1'b0, offset};
    end
  endfunction

  // Control
  logic                   win_valid;
  logic                   pos_valid;
  logic                   pos_last;
  logic                   issue;
  logic                   pos_done;
  logic                   pos_next_load;
  logic                   pos_load;
  logic                   window_free;
  logic                   credit_ok;
  logic                   block_cfl;
  logic [2:0]             credits;
  logic [SAMPLE_BITS-1:0] sample;
  logic [3:0]             next_bx;
  logic [3:0]             next_by;

  assign block_cfl     = (rf_param.mode == MODE_CFL);
  assign window_free   = !win_valid || (sample == SAMPLE_BITS'(SAMPLES - 1));
  assign credit_ok     = (credits != 3'(CREDITS));
  assign issue         = pos_valid && window_free && credit_ok && (!block_cfl || ac_valid);
  assign pos_done      = issue && pos_last;
  assign pos_next_load = issue && !pos_last;
  assign edge_load     = !pos_valid || pos_done;
  assign rf_load       = edge_valid && edge_load;
  assign pos_load      = rf_load || pos_next_load;
  assign ac_ready      = issue && block_cfl;
  assign idle          = !pos_valid && (credits == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_valid <= 1'b0;
      win_valid <= 1'b0;
      sample    <= '0;
      credits   <= '0;
    end else begin
      pos_valid <= rf_load || (pos_valid && !pos_done);
      credits   <= credits + 3'(issue) - 3'(beat_sent);
      if (issue) begin
        win_valid <= 1'b1;
        sample    <= '0;
      end else if (win_valid && sample == SAMPLE_BITS'(SAMPLES - 1)) begin
        win_valid <= 1'b0;
      end else if (win_valid) begin
        sample <= sample + 1'b1;
      end
    end
  end

  // First beat of an arriving block. The multiples of both steps come from
  // the table, so that every position is one carry-save row and a prefix sum
  // behind the lookup.
  angle_t             first_angle;
  multiple_t          first_multiple;
  logic [3:0]         first_bx;
  logic [17:0]        first_offset;
  logic [17:0]        first_width;
  logic [17:0]        first_constant;
  logic signed [17:0] first_row_base  [4];
  logic signed [17:0] first_row_ahead [4];
  logic signed [17:0] first_col_init  [4];
  logic signed [17:0] first_col_base  [4];
  logic signed [17:0] first_col_ahead [4];
  logic [16:0]        first_above [4];
  logic [16:0]        first_left  [4];
  logic [7:0]         first_high;
  logic [7:0]         first_size;

  assign first_angle    = ANGLES[{edge_param.mode, edge_param.delta}];
  assign first_multiple = MULTIPLES[{edge_param.mode, edge_param.delta}];
  assign first_bx       = 4'((5'd1 << edge_param.wlog) - 5'd1);
  assign first_offset   = edge_param.upsampled ? 18'd320 : 18'd640;
  assign first_constant = {6'd0, first_bx, 8'd0} + first_offset;
  assign first_width    = 18'(first_angle.step_left) <<< (edge_param.wlog + 3'd2);
  assign first_size     = (8'd4 << edge_param.wlog) + (8'd4 << edge_param.hlog);
  assign first_high     = edge_param.upsampled ? 8'((first_size << 1) + 8'd8) : first_size + 8'd9;

  // Row r of the first beat has the factor r+1+k. Column 4*bx+j has w-3+j+k,
  // taken as w plus a multiple from -3 to 3.
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      first_row_base[row]  = step_multiple(first_angle.step_above, first_multiple.above_3,
                                           first_multiple.above_5, first_multiple.above_7,
                                           3'(row + 1) + 3'(edge_param.line));
      first_row_ahead[row] = position_add(first_row_base[row], 18'(first_angle.step_above) <<< 2);
      first_above[row]     = split_position(position_add(first_row_base[row], first_constant),
                                            edge_param.upsampled);
    end
    for (int col = 0; col < 4; col++) begin
      logic signed [17:0] part;
      part                 = step_offset(first_angle.step_left, first_multiple.left_3,
                                         3'(col) + 3'(edge_param.line));
      first_col_init[col]  = step_multiple(first_angle.step_left, first_multiple.left_3,
                                           first_multiple.left_5, first_multiple.left_7,
                                           3'(col + 1) + 3'(edge_param.line));
      first_col_base[col]  = position_add3(first_width, part, 18'd0);
      first_col_ahead[col] = position_add3(first_width, part, 18'(first_angle.step_left) <<< 2);
      first_left[col]      = split_position(position_add3(first_width, part, first_offset),
                                            edge_param.upsampled);
    end
  end

  // Block constants
  angle_t             angle;
  logic signed [17:0] row_init [4];
  logic signed [17:0] col_init [4];
  logic [7:0]         edge_high;
  logic               block_clk;

  ipred_clock_gate u_block_gate (
    .clk     (clk),
    .enable  (rf_load | rst),
    .scan_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    angle     <= first_angle;
    row_init  <= first_row_base;
    col_init  <= first_col_init;
    edge_high <= first_high;
  end

  // Next beat: bases step by four rows or columns, or restart. The stepped
  // bases are kept beside the bases, a beat ahead.
  logic signed [17:0] row_base  [4];
  logic signed [17:0] col_base  [4];
  logic signed [17:0] row_ahead [4];
  logic signed [17:0] col_ahead [4];
  logic signed [17:0] row_next  [4];
  logic signed [17:0] col_next  [4];
  logic signed [17:0] row_next_ahead [4];
  logic signed [17:0] col_next_ahead [4];
  logic [17:0]        next_offset;
  logic [16:0]        next_above [4];
  logic [16:0]        next_left  [4];
  logic [3:0]         pos_bx;
  logic [3:0]         pos_by;
  logic [17:0]        near_col;
  logic [17:0]        near_row;

  assign {pos_last, next_by, next_bx} = beat_next(rf_param.wlog, rf_param.hlog, pos_bx, pos_by);
  assign next_offset = rf_param.upsampled ? 18'd320 : 18'd640;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      if (next_by == 4'd0) begin
        row_next[row] = row_init[row];
      end else if (next_by != pos_by) begin
        row_next[row] = row_ahead[row];
      end else begin
        row_next[row] = row_base[row];
      end
      row_next_ahead[row] = position_add(row_next[row], 18'(angle.step_above) <<< 2);
      next_above[row]     = split_position(position_add3(row_next[row], {6'd0, next_bx, 8'd0}, next_offset),
                                           rf_param.upsampled);
    end
    for (int col = 0; col < 4; col++) begin
      if (next_bx == 4'd0) begin
        col_next[col] = col_init[col];
      end else if (next_bx != pos_bx) begin
        col_next[col] = col_ahead[col];
      end else begin
        col_next[col] = col_base[col];
      end
      col_next_ahead[col] = position_add(col_next[col], 18'(angle.step_left) <<< 2);
      next_left[col]      = split_position(position_add3(col_next[col], {6'd0, next_by, 8'd0}, next_offset),
                                           rf_param.upsampled);
    end
  end

  // Position stage
  logic signed [11:0] above_start [4];
  logic signed [11:0] left_start  [4];
  logic [4:0]         above_fraction [4];
  logic [4:0]         left_fraction  [4];
  logic               pos_clk;

  ipred_clock_gate u_pos_gate (
    .clk     (clk),
    .enable  (pos_load | rst),
    .scan_en (scan_en),
    .gclk    (pos_clk)
  );

  always_ff @(posedge pos_clk) begin
    if (rf_load) begin
      pos_bx   <= first_bx;
      pos_by   <= 4'd0;
      near_col <= near_select(first_bx, edge_param.upsampled);
      near_row <= near_select(4'd0, edge_param.upsampled);
      row_base  <= first_row_base;
      col_base  <= first_col_base;
      row_ahead <= first_row_ahead;
      col_ahead <= first_col_ahead;
      for (int row = 0; row < 4; row++) begin
        {above_start[row], above_fraction[row]} <= first_above[row];
        {left_start[row], left_fraction[row]}   <= first_left[row];
      end
    end else begin
      pos_bx   <= next_bx;
      pos_by   <= next_by;
      near_col <= near_select(next_bx, rf_param.upsampled);
      near_row <= near_select(next_by, rf_param.upsampled);
      row_base  <= row_next;
      col_base  <= col_next;
      row_ahead <= row_next_ahead;
      col_ahead <= col_next_ahead;
      for (int row = 0; row < 4; row++) begin
        {above_start[row], above_fraction[row]} <= next_above[row];
        {left_start[row], left_fraction[row]}   <= next_left[row];
      end
    end
  end

  // Extended edges
  logic [9:0] above_ext [EXT_ENTRIES];
  logic [9:0] left_ext  [EXT_ENTRIES];
  logic [9:0] above_end;
  logic [9:0] left_end;

  always_comb begin
    for (int entry = 0; entry < EXT_ENTRIES; entry++) begin
      if (entry <= LOW_PAD) begin
        above_ext[entry] = rf_param.upsampled ? rf_above[0] : rf_above[1];
        left_ext[entry]  = rf_param.upsampled ? rf_left[0] : rf_left[1];
      end else if (entry - LOW_PAD < EDGE_ENTRIES) begin
        above_ext[entry] = rf_above[entry - LOW_PAD];
        left_ext[entry]  = rf_left[entry - LOW_PAD];
      end else begin
        above_ext[entry] = rf_above[EDGE_ENTRIES - 1];
        left_ext[entry]  = rf_left[EDGE_ENTRIES - 1];
      end
    end
  end

  // Last prepared sample: edge index N-1, or 2N-2 upsampled
  always_comb begin
    above_end = '0;
    left_end  = '0;
    for (int width_log = 0; width_log < 5; width_log++) begin
      for (int height_log = 0; height_log < 5; height_log++) begin
        if (rf_param.wlog == 3'(width_log) && rf_param.hlog == 3'(height_log)) begin
          if (!rf_param.upsampled) begin
            above_end = above_end | rf_above[(4 << width_log) + (4 << height_log) + 1];
            left_end  = left_end | rf_left[(4 << width_log) + (4 << height_log) + 1];
          end else if ((4 << width_log) + (4 << height_log) <= 16) begin
            above_end = above_end | rf_above[(8 << width_log) + (8 << height_log)];
            left_end  = left_end | rf_left[(8 << width_log) + (8 << height_log)];
          end
        end
      end
    end
  end

  // Segment shift: an 8-aligned group of 16 first, then the fine offset.
  // Samples past the edge's end take its last sample, and the eight taps are
  // laid out as a (p0, p1) pair for each of the four columns or rows.
  logic [7:0][9:0] above_segment [4];
  logic [7:0][9:0] left_segment  [4];

  for (genvar segment = 0; segment < 8; segment++) begin : g_segment
    logic signed [11:0] start_raw;
    logic [7:0]         start;
    logic [4:0]         group;
    logic [2:0]         fine;
    logic signed [12:0] room;
    logic [9:0]         coarse [16];
    logic [9:0]         shifted [8];
    logic [9:0]         clamped [8];
    logic [7:0][9:0]    taps;
    logic [9:0]         end_sample;

    if (segment < 4) begin : g_above
      assign start_raw  = above_start[segment];
      assign end_sample = above_end;
    end else begin : g_left
      assign start_raw  = left_start[segment - 4];
      assign end_sample = left_end;
    end

    always_comb begin
      if (start_raw < 12'sd0) begin
        start = 8'd0;
      end else if (start_raw > 12'(START_CAP)) begin
        start = 8'(START_CAP);
      end else begin
        start = start_raw[7:0];
      end
    end

    assign group = start[7:3];
    assign fine  = start[2:0];
    assign room  = signed'({5'd0, edge_high}) - 13'(start_raw);

    // Columns 12 to 15 only serve the last taps of upsampled blocks, whose
    // edges end within the first six groups.
    for (genvar column = 0; column < 16; column++) begin : g_coarse
      localparam int CHOICES = (column < 12) ? GROUPS : 8;
      logic [9:0] candidate [CHOICES];
      for (genvar index = 0; index < CHOICES; index++) begin : g_candidate
        if (segment < 4) begin : g_above
          assign candidate[index] = above_ext[8 * index + column];
        end else begin : g_left
          assign candidate[index] = left_ext[8 * index + column];
        end
      end
      if (column < 12) begin : g_full
        assign coarse[column] = candidate[group];
      end else begin : g_short
        assign coarse[column] = candidate[group[2:0]];
      end
    end

    for (genvar tap = 0; tap < 8; tap++) begin : g_fine
      logic [9:0] candidate [8];
      for (genvar index = 0; index < 8; index++) begin : g_candidate
        assign candidate[index] = coarse[index + tap];
      end
      assign shifted[tap] = candidate[fine];
      assign clamped[tap] = (room < signed'(13'(tap))) ? end_sample : shifted[tap];
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      assign taps[2 * pair]     = rf_param.upsampled ? clamped[2 * pair] : clamped[pair];
      assign taps[2 * pair + 1] = rf_param.upsampled ? clamped[2 * pair + 1] : clamped[pair + 1];
    end

    if (segment < 4) begin : g_above_out
      assign above_segment[segment] = taps;
    end else begin : g_left_out
      assign left_segment[segment - 4] = taps;
    end
  end

  // Unprojected samples A[c], L[r] of the beat
  logic [3:0][9:0]  near_above;
  logic [3:0][9:0]  near_left;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      near_above[position] = '0;
      near_left[position]  = '0;
      for (int unit = 0; unit < 16; unit++) begin
        near_above[position] = near_above[position]
                               | ({10{near_col[unit]}} & rf_above[4 * unit + position + 2]);
        near_left[position]  = near_left[position]
                               | ({10{near_row[unit]}} & rf_left[4 * unit + position + 2]);
      end
      for (int unit = 0; unit < 2; unit++) begin
        near_above[position] = near_above[position]
                               | ({10{near_col[16 + unit]}} & rf_above[8 * unit + 2 * position + 2]);
        near_left[position]  = near_left[position]
                               | ({10{near_row[16 + unit]}} & rf_left[8 * unit + 2 * position + 2]);
      end
    end
  end

  // Per-row and per-column weights
  logic              mode_smooth;
  logic              mode_paeth;
  logic [6:0]        smooth_weight;
  logic [3:0][6:0]   weight_row;
  logic [3:0][6:0]   weight_col;
  logic [3:0][6:0]   scale_row;
  logic [3:0][6:0]   scale_col;
  logic [3:0][4:0]   fraction_row;
  logic [3:0][4:0]   fraction_col;
  logic [15:0]       sample_above;
  logic [15:0]       sample_offset_col;

  assign mode_smooth = (rf_param.mode == MODE_SMOOTH) || (rf_param.mode == MODE_SMOOTH_V)
                       || (rf_param.mode == MODE_SMOOTH_H);
  assign mode_paeth  = (rf_param.mode == MODE_PAETH);

  always_comb begin
    case (rf_param.mode)
      MODE_SMOOTH:   smooth_weight = 7'd32;
      MODE_SMOOTH_H: smooth_weight = 7'd64;
      default:       smooth_weight = 7'd0;
    endcase
  end

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      logic [2:0] row_distance;
      logic [2:0] col_distance;
      row_distance = distance(pos_by, 2'(position));
      col_distance = distance(pos_bx, 2'(position));

      if (angle.zone3) begin
        weight_row[position] = 7'(blend_weight(row_distance) >> angle.blend_shift);
      end else if (mode_smooth) begin
        weight_row[position] = smooth_weight;
      end else begin
        weight_row[position] = 7'd0;
      end
      weight_col[position] = angle.zone1 ? 7'(blend_weight(col_distance) >> angle.blend_shift) : 7'd0;

      if (angle.zone2 || angle.horizontal) begin
        scale_row[position] = 7'(offset_weight(row_distance));
      end else if (block_cfl) begin
        scale_row[position] = 7'(rf_param.alpha);
      end else if (mode_paeth) begin
        // A weight of -64 turns A[c] - C into C - A[c], so that P plus the offset is C
        scale_row[position] = 7'h40;
      end else begin
        scale_row[position] = 7'd0;
      end
      scale_col[position] = (angle.zone2 || angle.vertical) ? 7'(offset_weight(col_distance)) : 7'd0;

      if (mode_smooth) begin
        fraction_row[position] = smooth_fraction({pos_by, 2'(position)}, rf_param.hlog);
        fraction_col[position] = smooth_fraction({pos_bx, 2'(position)}, rf_param.wlog);
      end else if (mode_paeth) begin
        fraction_row[position] = 5'd0;
        fraction_col[position] = 5'd0;
      end else begin
        fraction_row[position] = above_fraction[position];
        fraction_col[position] = left_fraction[position];
      end
    end

    // Zone 2 takes the above edge while the projection stays at or right of the corner
    for (int position = 0; position < 16; position++) begin
      logic signed [11:0] reach;
      reach = rf_param.upsampled ? above_start[position / 4] + 12'(2 * (position % 4)) - 12'sd8
                                 : above_start[position / 4] + 12'(position % 4) - 12'sd9;
      if (angle.zone2) begin
        sample_above[position] = (reach >= 12'sd0);
      end else begin
        sample_above[position] = !angle.zone3;
      end
      sample_offset_col[position] = angle.vertical || (angle.zone2 && sample_above[position]);
    end
  end

  // A[w-1] and L[h-1]
  logic [9:0] width_last;
  logic [9:0] height_last;

  always_comb begin
    case (rf_param.wlog)
      3'd0:    width_last = rf_above[5];
      3'd1:    width_last = rf_above[9];
      3'd2:    width_last = rf_above[17];
      3'd3:    width_last = rf_above[33];
      default: width_last = rf_above[65];
    endcase
    case (rf_param.hlog)
      3'd0:    height_last = rf_left[5];
      3'd1:    height_last = rf_left[9];
      3'd2:    height_last = rf_left[17];
      3'd3:    height_last = rf_left[33];
      default: height_last = rf_left[65];
    endcase
  end

  // Modes without projection fill the taps from the unprojected samples. The
  // smooth modes interpolate A[c] with L[h-1] down a column and L[r] with
  // A[w-1] along a row. V, H, DC and CFL repeat their value so that any
  // fraction gives it back, and PAETH pairs A[c] and L[r] with C, so that the
  // lanes see C - A[c] and C - L[r] as the tap differences.
  logic            mode_projected;
  logic [7:0][9:0] direct_above [4];
  logic [7:0][9:0] direct_left  [4];

  assign mode_projected = angle.zone1 || angle.zone2 || angle.zone3;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int col = 0; col < 4; col++) begin
        if (mode_smooth || mode_paeth || angle.vertical) begin
          direct_above[row][2 * col] = near_above[col];
        end else if (angle.horizontal) begin
          direct_above[row][2 * col] = near_left[row];
        end else begin
          direct_above[row][2 * col] = rf_param.dc;
        end
        if (mode_smooth) begin
          direct_above[row][2 * col + 1] = height_last;
        end else if (mode_paeth) begin
          direct_above[row][2 * col + 1] = rf_param.corner;
        end else begin
          direct_above[row][2 * col + 1] = direct_above[row][2 * col];
        end
        direct_left[col][2 * row]     = near_left[row];
        direct_left[col][2 * row + 1] = mode_smooth ? width_last : rf_param.corner;
      end
    end
  end

  // Window register
  logic [3:0][7:0][9:0]  above_tap;
  logic [3:0][7:0][9:0]  left_tap;
  logic [3:0][4:0]       above_frac;
  logic [3:0][4:0]       left_frac;
  logic [3:0][9:0]       above_near;
  logic [3:0][9:0]       left_near;
  logic [15:0][14:0]     ac;
  logic [15:0]           proj_above;
  logic [15:0]           offset_by_col;
  logic [3:0][6:0]       blend_row;
  logic [3:0][6:0]       blend_col;
  logic [3:0][6:0]       offset_row;
  logic [3:0][6:0]       offset_col;
  logic                  blend_by_col;
  logic                  cfl;
  logic                  paeth_window;
  logic                  bit10_window;
  logic [9:0]            corner;
  logic                  window_clk;
  logic                  ac_clk;

  ipred_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (issue | rst),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  ipred_clock_gate u_ac_gate (
    .clk     (clk),
    .enable  ((issue & block_cfl) | rst),
    .scan_en (scan_en),
    .gclk    (ac_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int position = 0; position < 4; position++) begin
      above_tap[position] <= mode_projected ? above_segment[position] : direct_above[position];
      left_tap[position]  <= mode_projected ? left_segment[position] : direct_left[position];
    end
    above_frac    <= fraction_row;
    left_frac     <= fraction_col;
    above_near    <= near_above;
    left_near     <= near_left;
    proj_above    <= sample_above;
    offset_by_col <= sample_offset_col;
    blend_row     <= weight_row;
    blend_col     <= weight_col;
    offset_row    <= scale_row;
    offset_col    <= scale_col;
    blend_by_col  <= angle.zone1;
    cfl           <= block_cfl;
    paeth_window  <= mode_paeth;
    bit10_window  <= rf_param.bit10;
    corner        <= rf_param.corner;
  end

  always_ff @(posedge ac_clk) begin
    ac <= ac_data;
  end

  // Lane operand register. It takes each lane's sample of this cycle one
  // cycle after the window register, so that the wire across the slice array
  // has a stage of its own, and on the way orders the taps as P and Q and
  // forms their differences. Each lane has its own copy of the sample count
  // to keep the select nets short.
  logic [LANES-1:0][SAMPLE_BITS-1:0] pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid  <= 1'b0;
      lane_sample <= '0;
      pick        <= '0;
    end else begin
      lane_valid  <= win_valid;
      lane_sample <= sample;
      if (issue) begin
        pick <= '0;
      end else if (win_valid) begin
        for (int lane = 0; lane < LANES; lane++) begin
          pick[lane] <= (pick[lane] == SAMPLE_BITS'(SAMPLES - 1)) ? '0 : pick[lane] + 1'b1;
        end
      end
    end
  end

  logic operand_clk;

  ipred_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (win_valid | rst),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    paeth <= paeth_window;
    bit10 <= bit10_window;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int ROW = (lane * SAMPLES) / 4;

    logic [SAMPLES-1:0][1:0][9:0] above_pairs;
    logic [SAMPLES-1:0][1:0][9:0] left_pairs;
    logic [SAMPLES-1:0][4:0]      col_fractions;
    logic [SAMPLES-1:0][9:0]      col_samples;
    logic [SAMPLES-1:0][6:0]      col_weights;
    logic [SAMPLES-1:0][6:0]      col_scales;
    logic [SAMPLES-1:0][14:0]     sample_ac;
    logic [SAMPLES-1:0]           sample_projects;
    logic [SAMPLES-1:0]           sample_by_col;

    for (genvar slot = 0; slot < SAMPLES; slot++) begin : g_slot
      localparam int SAMPLE = lane * SAMPLES + slot;
      localparam int COL    = SAMPLE % 4;

      assign above_pairs[slot]     = above_tap[ROW][2 * COL +: 2];
      assign left_pairs[slot]      = left_tap[COL][2 * ROW +: 2];
      assign col_fractions[slot]   = left_frac[COL];
      assign col_samples[slot]     = above_near[COL];
      assign col_weights[slot]     = blend_col[COL];
      assign col_scales[slot]      = offset_col[COL];
      assign sample_ac[slot]       = ac[SAMPLE];
      assign sample_projects[slot] = proj_above[SAMPLE];
      assign sample_by_col[slot]   = offset_by_col[SAMPLE];
    end

    // This cycle's sample, with P from the above edge unless it projects left,
    // and its offset value A[c] - C, L[r] - C or the CfL ac
    logic            use_above;
    logic            by_col;
    logic [1:0][9:0] p_taps;
    logic [1:0][9:0] q_taps;
    logic [9:0]      near;
    logic [14:0]     value_next;

    assign use_above = sample_projects[pick[lane]];
    assign by_col    = sample_by_col[pick[lane]];
    assign p_taps    = use_above ? above_pairs[pick[lane]] : left_pairs[pick[lane]];
    assign q_taps    = use_above ? left_pairs[pick[lane]] : above_pairs[pick[lane]];
    assign near      = by_col ? left_near[ROW] : col_samples[pick[lane]];

    assign value_next = cfl ? sample_ac[pick[lane]] : 15'(signed'(sample_difference(near, corner)));

    always_ff @(posedge operand_clk) begin
      p_base[lane] <= p_taps[0];
      p_step[lane] <= sample_difference(p_taps[1], p_taps[0]);
      p_frac[lane] <= use_above ? above_frac[ROW] : col_fractions[pick[lane]];
      q_base[lane] <= q_taps[0];
      q_step[lane] <= sample_difference(q_taps[1], q_taps[0]);
      q_frac[lane] <= use_above ? col_fractions[pick[lane]] : above_frac[ROW];
      value[lane]  <= value_next;
      scale[lane]  <= by_col ? col_scales[pick[lane]] : offset_row[ROW];
      weight[lane] <= blend_by_col ? col_weights[pick[lane]] : blend_row[ROW];
    end
  end

endmodule
