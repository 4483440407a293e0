// CfL luma average and ac stream.
// Each command walks the chroma block's beats twice in beat order, reading
// the 2x2 co-located luma units of every beat from the CfL store. The first
// pass sums q for the block average and the second sends q - avg, one ac beat
// per chroma beat. Under filter 2 the luma column left of a beat comes from
// the previous beat, except in the right column, which reads it.
module ipred_cfl
  import ipred_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  cflcmd_t      cmd,

  output logic         rd_cfl_req,
  output logic [7:0]   rd_cfl_addr,
  input  logic         rd_cfl_gnt,
  input  logic         rd_cfl_rvalid,
  input  logic [159:0] rd_cfl_rdata,

  output logic         ac_valid,
  input  logic         ac_ready,
  output logic [239:0] ac_data
);

  typedef enum logic [2:0] {
    IDLE,
    SUM,
    DRAIN,
    SEND,
    FINISH
  } state_t;

  state_t state;
  logic   accept;
  logic   pass_one;

  assign cmd_ready = state == IDLE;
  assign accept    = cmd_valid & cmd_ready;
  assign pass_one  = (state == SUM) | (state == DRAIN);

  // Command
  logic       cmd_clk;
  logic [2:0] x4;
  logic [2:0] y4;
  logic [2:0] wlog;
  logic [2:0] hlog;
  logic [1:0] filter;

  ipred_clock_gate u_cmd_gate (
    .clk     (clk),
    .enable  (accept | rst),
    .scan_en (scan_en),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    x4     <= cmd.x4[2:0];
    y4     <= cmd.y4[2:0];
    wlog   <= cmd.wlog;
    hlog   <= cmd.hlog;
    filter <= cmd.filter;
  end

  // Read sequence: TL, TR, BL, BR, then left top and left bottom
  logic [3:0] beat_x;
  logic [3:0] beat_y;
  logic [2:0] part;
  logic [1:0] outstanding;
  logic [3:0] right;
  logic       left_reads;
  logic       part_last;
  logic [8:0] next;
  logic       beat_last;
  logic       reading;
  logic       granted;
  logic       drained;
  logic       taken;
  logic [3:0] first_beat;

  assign right      = 4'((5'd1 << wlog) - 5'd1);
  assign left_reads = (filter == 2'd2) & (beat_x != 4'd0) & (beat_x == right);
  assign part_last  = part == (left_reads ? 3'd5 : 3'd3);
  assign next       = beat_next(wlog, hlog, beat_x, beat_y);
  assign beat_last  = next[8];
  assign reading    = (state == SUM) | ((state == SEND) & ((part != 3'd0) | (outstanding < 2'd2)));
  assign rd_cfl_req = reading;
  assign granted    = rd_cfl_req & rd_cfl_gnt;
  assign taken      = ac_valid & ac_ready;
  assign first_beat = 4'(beat_first(cmd.wlog));

  logic [3:0] unit_x;
  logic [3:0] unit_y;
  logic [3:0] luma_x;
  logic [3:0] luma_y;

  // Only x4 and y4 modulo 8 matter: the store holds 16x16 luma units
  assign unit_x = {x4 + beat_x[2:0], 1'b0};
  assign unit_y = {y4 + beat_y[2:0], 1'b0};

  always_comb begin
    case (part)
      3'd0: begin
        luma_x = unit_x;
        luma_y = unit_y;
      end
      3'd1: begin
        luma_x = unit_x + 4'd1;
        luma_y = unit_y;
      end
      3'd2: begin
        luma_x = unit_x;
        luma_y = unit_y + 4'd1;
      end
      3'd3: begin
        luma_x = unit_x + 4'd1;
        luma_y = unit_y + 4'd1;
      end
      3'd4: begin
        luma_x = unit_x - 4'd1;
        luma_y = unit_y;
      end
      default: begin
        luma_x = unit_x - 4'd1;
        luma_y = unit_y + 4'd1;
      end
    endcase
  end

  assign rd_cfl_addr = {luma_y, luma_x};

  always_ff @(posedge clk) begin
    if (rst) begin
      state  <= IDLE;
      beat_x <= 4'd0;
      beat_y <= 4'd0;
      part   <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state  <= SUM;
            beat_x <= first_beat;
            beat_y <= 4'd0;
            part   <= 3'd0;
          end
        end
        DRAIN: begin
          if (drained) begin
            state  <= SEND;
            beat_x <= right;
            beat_y <= 4'd0;
            part   <= 3'd0;
          end
        end
        FINISH: begin
          if (drained) begin
            state <= IDLE;
          end
        end
        default: begin
          if (granted && part_last) begin
            part   <= 3'd0;
            beat_x <= next[3:0];
            beat_y <= next[7:4];
            if (beat_last) begin
              state <= (state == SUM) ? DRAIN : FINISH;
            end
          end else if (granted) begin
            part <= part + 3'd1;
          end
        end
      endcase
    end
  end

  // Beats between their first read and the ac handshake, at most two
  logic started;

  assign started = (state == SEND) & granted & (part == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 2'd0;
    end else if (started && !taken) begin
      outstanding <= outstanding + 2'd1;
    end else if (taken && !started) begin
      outstanding <= outstanding - 2'd1;
    end
  end

  // Returns, two cycles after the grant
  logic       return1_valid;
  logic       return2_valid;
  logic [2:0] return1_part;
  logic [2:0] return2_part;
  logic       return1_last;
  logic       return2_last;
  logic       return1_edge;
  logic       return2_edge;

  always_ff @(posedge clk) begin
    if (rst) begin
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
    end else begin
      return1_valid <= granted;
      return2_valid <= return1_valid;
    end
  end

  always_ff @(posedge clk) begin
    return1_part <= part;
    return1_last <= part_last;
    return1_edge <= beat_x == 4'd0;
    return2_part <= return1_part;
    return2_last <= return1_last;
    return2_edge <= return1_edge;
  end

  // Luma of one chroma beat
  logic         buffer_full;
  logic         buffer_edge;
  logic         transfer;
  logic [159:0] luma [4];
  logic [39:0]  left_top;
  logic [39:0]  left_bottom;

  // The buffer empties into q at the next edge without waiting. At most two
  // second-pass beats are started ahead of the ac handshake, so q or the ac
  // register is always free by then.
  assign transfer = buffer_full;

  function automatic logic [39:0] right_column(input logic [159:0] beat);
    for (int row = 0; row < 4; row++) begin
      right_column[10 * row +: 10] = beat[10 * (4 * row + 3) +: 10];
    end
  endfunction

  for (genvar unit = 0; unit < 4; unit++) begin : g_luma
    logic         unit_clk;
    logic [159:0] stored;

    ipred_clock_gate u_gate (
      .clk     (clk),
      .enable  ((rd_cfl_rvalid & (return2_part == 3'(unit))) | rst),
      .scan_en (scan_en),
      .gclk    (unit_clk)
    );

    always_ff @(posedge unit_clk) begin
      stored <= rd_cfl_rdata;
    end

    assign luma[unit] = stored;
  end

  // The next beat's left column is this beat's right column, unless it is read
  logic left_top_write;
  logic left_bottom_write;
  logic left_top_clk;
  logic left_bottom_clk;

  assign left_top_write    = rd_cfl_rvalid & (return2_part == 3'd4);
  assign left_bottom_write = rd_cfl_rvalid & (return2_part == 3'd5);

  ipred_clock_gate u_left_top_gate (
    .clk     (clk),
    .enable  (left_top_write | transfer | rst),
    .scan_en (scan_en),
    .gclk    (left_top_clk)
  );

  ipred_clock_gate u_left_bottom_gate (
    .clk     (clk),
    .enable  (left_bottom_write | transfer | rst),
    .scan_en (scan_en),
    .gclk    (left_bottom_clk)
  );

  always_ff @(posedge left_top_clk) begin
    left_top <= left_top_write ? right_column(rd_cfl_rdata) : right_column(luma[1]);
  end

  always_ff @(posedge left_bottom_clk) begin
    left_bottom <= left_bottom_write ? right_column(rd_cfl_rdata) : right_column(luma[3]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full <= 1'b0;
    end else begin
      buffer_full <= rd_cfl_rvalid & return2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_edge <= 1'b0;
    end else if (rd_cfl_rvalid && return2_last) begin
      buffer_edge <= return2_edge;
    end
  end

  // q per chroma sample, column 2x-1 replaced by 2x at the block's left edge
  function automatic logic [9:0] luma_at(input logic [159:0] units [4],
                                         input int           row,
                                         input int           column);
    luma_at = units[(row / 4) * 2 + column / 4][10 * ((row % 4) * 4 + column % 4) +: 10];
  endfunction

  logic [12:0] q [16];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        logic [9:0]  a;
        logic [9:0]  b;
        logic [9:0]  c;
        logic [9:0]  d;
        logic [9:0]  a_left;
        logic [9:0]  c_left;
        logic [11:0] box;
        logic [10:0] pair;
        logic [12:0] taps;
        a = luma_at(luma, 2 * row, 2 * column);
        b = luma_at(luma, 2 * row, 2 * column + 1);
        c = luma_at(luma, 2 * row + 1, 2 * column);
        d = luma_at(luma, 2 * row + 1, 2 * column + 1);
        if (column > 0) begin
          a_left = luma_at(luma, 2 * row, 2 * column - 1);
          c_left = luma_at(luma, 2 * row + 1, 2 * column - 1);
        end else if (buffer_edge) begin
          a_left = a;
          c_left = c;
        end else if (row < 2) begin
          a_left = left_top[20 * row +: 10];
          c_left = left_top[20 * row + 10 +: 10];
        end else begin
          a_left = left_bottom[20 * (row - 2) +: 10];
          c_left = left_bottom[20 * (row - 2) + 10 +: 10];
        end
        box   = {2'd0, a} + {2'd0, b} + {2'd0, c} + {2'd0, d};
        pair  = {1'b0, a} + {1'b0, c};
        taps  = {3'd0, a_left} + {2'd0, a, 1'b0} + {3'd0, b} + {3'd0, c_left} + {2'd0, c, 1'b0} + {3'd0, d};
        case (filter)
          2'd0:    q[4 * row + column] = {box, 1'b0};
          2'd1:    q[4 * row + column] = {pair, 2'b00};
          default: q[4 * row + column] = taps;
        endcase
      end
    end
  end

  // q register
  logic        q_clk;
  logic [12:0] q_held [16];
  logic        q_valid;
  logic        q_move;

  assign q_move = q_valid & (pass_one | !ac_valid | ac_ready);

  ipred_clock_gate u_q_gate (
    .clk     (clk),
    .enable  (transfer | rst),
    .scan_en (scan_en),
    .gclk    (q_clk)
  );

  always_ff @(posedge q_clk) begin
    q_held <= q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid <= 1'b0;
    end else if (transfer) begin
      q_valid <= 1'b1;
    end else if (q_move) begin
      q_valid <= 1'b0;
    end
  end

  // First pass: block sum of q, four samples, then eight, then the block.
  // The total starts at half of the block's sample count, so that the
  // average needs only the shift.
  logic        group_clk;
  logic [14:0] group_sum [4];
  logic        group_valid;
  logic        sum_clk;
  logic [15:0] sum_low;
  logic [15:0] sum_high;
  logic        sum_valid;
  logic        total_clk;
  logic [23:0] total;
  logic [3:0]  count_log;

  ipred_clock_gate u_group_gate (
    .clk     (clk),
    .enable  ((q_move & pass_one) | rst),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int group = 0; group < 4; group++) begin
      group_sum[group] <= 15'(q_held[4 * group]) + 15'(q_held[4 * group + 1])
                   + 15'(q_held[4 * group + 2]) + 15'(q_held[4 * group + 3]);
    end
  end

  ipred_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (group_valid | rst),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_low  <= 16'(group_sum[0]) + 16'(group_sum[1]);
    sum_high <= 16'(group_sum[2]) + 16'(group_sum[3]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      group_valid <= q_move & pass_one;
      sum_valid <= group_valid;
    end
  end

  ipred_clock_gate u_total_gate (
    .clk     (clk),
    .enable  (accept | sum_valid | rst),
    .scan_en (scan_en),
    .gclk    (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (accept) begin
      total <= 24'd1 << (4'(cmd.wlog) + 4'(cmd.hlog) + 4'd3);
      count_log <= 4'(cmd.wlog) + 4'(cmd.hlog) + 4'd4;
    end else begin
      total <= total + 24'(sum_low) + 24'(sum_high);
    end
  end

  assign drained = !return1_valid & !return2_valid & !buffer_full & !q_valid & !group_valid & !sum_valid;

  // Average over the w*h chroma samples, rounded
  logic        average_clk;
  logic [12:0] average;

  ipred_clock_gate u_average_gate (
    .clk     (clk),
    .enable  (((state == DRAIN) & drained) | rst),
    .scan_en (scan_en),
    .gclk    (average_clk)
  );

  always_ff @(posedge average_clk) begin
    average <= 13'(total >> count_log);
  end

  // Second pass: ac beats
  logic         ac_clk;
  logic         ac_load;
  logic [239:0] ac_next;

  assign ac_load = q_move & !pass_one;

  // q - avg in two halves, the upper one for both borrows, so that no borrow
  // ripples through all 15 bits in the cycle
  always_comb begin
    for (int sample = 0; sample < 16; sample++) begin
      logic [7:0] low;
      logic [7:0] high;
      logic [7:0] high_borrow;
      low = {1'b0, q_held[sample][6:0]} - {1'b0, average[6:0]};
      high = {2'd0, q_held[sample][12:7]} - {2'd0, average[12:7]};
      high_borrow = high - 8'd1;
      ac_next[15 * sample +: 15] = {low[7] ? high_borrow : high, low[6:0]};
    end
  end

  ipred_clock_gate u_ac_gate (
    .clk     (clk),
    .enable  (ac_load | rst),
    .scan_en (scan_en),
    .gclk    (ac_clk)
  );

  always_ff @(posedge ac_clk) begin
    ac_data <= ac_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ac_valid <= 1'b0;
    end else if (ac_load) begin
      ac_valid <= 1'b1;
    end else if (taken) begin
      ac_valid <= 1'b0;
    end
  end

endmodule
