// Writeback intake
//
// Returned beats enter the head register, backed by a one-beat spare, and
// are matched in order against the queue of issued blocks. The position of
// the next expected beat is kept in registers, so in the cycle after the
// head register takes a beat its unit is cleared in the scoreboard, its
// edge samples are forwarded and written to the stores, and bottom-line
// beats go on to the line-0 staging.
module ipred_wb_intake
  import ipred_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [159:0] wb_data,
  input  logic         ob_valid,
  output logic         ob_ready,
  input  oblk_t        ob,
  input  logic [9:0]   ob_first_x4,
  input  logic [5:0]   ob_diagonal,
  input  logic [8:0]   ob_beats,
  input  logic [3:0]   ext_pending,
  input  logic         ext_dropped,
  input  logic         beat_sent,
  input  logic [12:0]  tile_w,
  input  logic         tile_clear,
  output logic         clr_valid,
  output logic [1:0]   clr_plane,
  output logic [9:0]   clr_x4,
  output logic [9:0]   clr_y4,
  output logic         fwd_valid,
  output logic [1:0]   fwd_plane,
  output logic [9:0]   fwd_x4,
  output logic [9:0]   fwd_y4,
  output logic [159:0] fwd_data,
  output logic         wr_above_valid,
  output logic [5:0]   wr_above_addr,
  output logic [159:0] wr_above_data,
  output logic         wr_left_valid,
  output logic [5:0]   wr_left_addr,
  output logic [159:0] wr_left_data,
  output logic         wr_cfl_valid,
  output logic [7:0]   wr_cfl_addr,
  output logic [159:0] wr_cfl_data,
  output logic         wr_l0_valid,
  output logic         wr_l0_chroma,
  output logic [7:0]   wr_l0_addr,
  output logic [159:0] wr_l0_data,
  output logic         wr_cs_valid,
  output logic [1:0]   wr_cs_plane,
  output logic [5:0]   wr_cs_index,
  output logic [39:0]  wr_cs_data,
  output logic [4:0]   l0_rows [3],
  output logic [12:0]  l0_x [3],
  output logic         intake_idle,
  output logic         err_stray
);

  // Head register and one-beat spare. The head always holds the oldest beat,
  // so the stores, the corner store and the forwarding read it straight from
  // a register and no select sits in front of their 160 bits.
  logic         arrival;
  logic         head_valid;
  logic         spare_valid;
  logic         head_load;
  logic         spare_load;
  logic [159:0] head_data;
  logic [159:0] spare_data;
  logic         head_clock;
  logic         spare_clock;
  logic         accept;
  logic         stray;
  logic         consume;
  logic [12:0]  outstanding;
  logic         any_outstanding;
  logic         queue_empty;
  logic         external_push;
  logic [1:0]   external_leaving;
  logic [3:0]   arrival_external;
  logic [3:0]   head_external;
  logic [3:0]   spare_external;
  logic [3:0]   head_external_left;
  logic [3:0]   spare_external_left;
  logic         head_external_none;

  // A beat of an EXTERNAL block may return as soon as its descriptor is
  // taken, before the sequencer issues the block. So every held beat counts
  // the EXTERNAL descriptors that were taken before it arrived and are still
  // in the sequencer, and a beat that finds nothing outstanding waits while
  // that count is nonzero: the issue of such a block takes it, and the last
  // one leaving as a bad descriptor makes it stray. The sequencer reports
  // them leaving, issued or dropped, in the order they were taken, so while
  // a beat's count is nonzero each one that leaves is one of its own. A drop
  // is reported a cycle late and counted out at the same edge, hence the
  // ext_dropped terms.
  function automatic logic [3:0] count_down(input logic [3:0] count, input logic [1:0] leaving);
    count_down = (count > {2'b00, leaving}) ? count - {2'b00, leaving} : 4'd0;
  endfunction

  assign external_leaving = {1'b0, external_push} + {1'b0, ext_dropped};
  assign arrival_external = ext_pending - {3'd0, ext_dropped} - {3'd0, external_push};
  assign head_external_left = count_down(head_external, external_leaving);
  assign spare_external_left = count_down(spare_external, external_leaving);
  assign head_external_none = head_external <= {3'd0, ext_dropped};

  assign arrival = wb_valid & wb_ready;
  assign accept = head_valid & any_outstanding;
  assign stray = head_valid & ~any_outstanding & head_external_none;
  assign consume = accept | stray;
  assign head_load = (arrival & (~head_valid | consume)) | (spare_valid & consume);
  assign spare_load = arrival & head_valid & ~consume;

  // wb_valid arrives late in the cycle and the gates' clock early, so each gate's enable is a select by wb_valid
  // between two terms of registered state
  logic head_enable;
  logic spare_enable;

  assign head_enable  = wb_valid ? ((wb_ready & (~head_valid | consume)) | (spare_valid & consume) | rst)
                                 : ((spare_valid & consume) | rst);
  assign spare_enable = wb_valid ? ((wb_ready & head_valid & ~consume) | rst) : rst;

  ipred_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_enable),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= spare_valid ? spare_data : wb_data;
  end

  ipred_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_enable),
    .scan_en (scan_en),
    .gclk    (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= wb_data;
  end

  // wb_ready follows the spare, which only an arrival behind a waiting head fills
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      wb_ready <= 1'b0;
    end else begin
      head_valid <= arrival | spare_valid | (head_valid & ~consume);
      spare_valid <= spare_load | (spare_valid & ~consume);
      wb_ready <= ~(spare_load | (spare_valid & ~consume));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_external <= '0;
      spare_external <= '0;
    end else begin
      if (spare_valid & consume) begin
        head_external <= spare_external_left;
      end else if (head_load) begin
        head_external <= arrival_external;
      end else begin
        head_external <= head_external_left;
      end
      if (spare_load) begin
        spare_external <= arrival_external;
      end else begin
        spare_external <= spare_external_left;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_stray <= 1'b0;
    end else begin
      err_stray <= stray;
    end
  end

  // Outstanding-block queue. Each entry keeps the block's first beat
  // position, which the sequencer works out, so that moving to the next
  // block needs no adder behind the entry select.
  typedef struct packed {
    oblk_t      block;
    logic [9:0] first_x4;
    logic [5:0] first_diagonal;
  } entry_t;

  entry_t      queue_entry [16];
  entry_t      ob_entry;
  logic [3:0]  write_pointer;
  logic [15:0] follow_pick;
  logic [4:0]  queue_count;
  logic        push;
  logic        pop;
  logic        beat_sent_delayed;
  logic [8:0]  external_added;

  assign ob_ready = queue_count != 5'd16;
  assign push = ob_valid & ob_ready;
  assign queue_empty = queue_count == 5'd0;
  assign external_push = push & ob.external;
  assign ob_entry = '{block: ob, first_x4: ob_first_x4, first_diagonal: ob_diagonal};

  for (genvar entry = 0; entry < 16; entry++) begin : g_queue
    logic   entry_clock;
    entry_t entry_bits;

    ipred_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  ((push & (write_pointer == 4'(entry))) | rst),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_bits <= ob_entry;
    end

    assign queue_entry[entry] = entry_bits;
  end

  // follow_pick is one-hot on the entry behind the oldest
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      follow_pick <= 16'd2;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        follow_pick <= {follow_pick[14:0], follow_pick[15]};
      end
      queue_count <= queue_count + {4'd0, push} - {4'd0, pop};
    end
  end

  // Outstanding beats. A prediction beat is counted from the cycle after it
  // leaves the port, which keeps the port's ready off this adder and still
  // counts it before its writeback can be taken. An EXTERNAL block's beats
  // are added a cycle after its push, and the nonzero flag covers that cycle,
  // so that accept never waits for the 13-bit sum.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_sent_delayed <= 1'b0;
      external_added <= '0;
      outstanding <= '0;
      any_outstanding <= 1'b0;
    end else begin
      beat_sent_delayed <= beat_sent;
      external_added <= external_push ? ob_beats : 9'd0;
      outstanding <= outstanding
                   + {12'd0, beat_sent_delayed}
                   + {4'd0, external_added}
                   - {12'd0, accept};
      any_outstanding <= external_push
                       | beat_sent_delayed
                       | (|outstanding[12:1])
                       | (outstanding[0] & ~accept)
                       | (|external_added[8:1])
                       | (external_added[0] & ~accept)
                       | (external_added[0] & outstanding[0]);
    end
  end

  // Next block
  entry_t following_entry;
  entry_t next_entry;
  logic   block_clock;
  logic   block_load;
  oblk_t  current;

  always_comb begin
    following_entry = '0;
    for (int entry = 0; entry < 16; entry++) begin
      following_entry = following_entry | (queue_entry[entry] & {$bits(entry_t){follow_pick[entry]}});
    end
  end

  assign next_entry = (pop & (|queue_count[4:1])) ? following_entry : ob_entry;
  assign block_load = pop | (queue_empty & push);

  ipred_clock_gate u_block_gate (
    .clk     (clk),
    .enable  (block_load | rst),
    .scan_en (scan_en),
    .gclk    (block_clock)
  );

  always_ff @(posedge block_clock) begin
    current <= next_entry.block;
  end

  // Position of the next expected beat. Within a block the position steps
  // from the current one: down the right column, along a row, or back to
  // column 0, and the corner-store diagonal x4 - y4 steps with it.
  logic [3:0] beat_col;
  logic [3:0] beat_row;
  logic [9:0] beat_x4;
  logic [9:0] beat_y4;
  logic [5:0] beat_diagonal;
  logic [3:0] last_col;
  logic [3:0] last_row;
  logic [8:0] following;
  logic       before_right;
  logic [3:0] next_col;
  logic [3:0] next_row;
  logic [9:0] next_x4;
  logic [9:0] next_y4;
  logic [5:0] next_diagonal;
  logic [9:0] step_x4;
  logic [9:0] step_y4;
  logic [5:0] step_diagonal;
  logic [7:0] first_beat;
  logic       beat_clock;

  assign last_col = 4'(({1'b0, 4'd1} << current.wlog) - 5'd1);
  assign last_row = 4'(({1'b0, 4'd1} << current.hlog) - 5'd1);
  assign following = beat_next(current.wlog, current.hlog, beat_col, beat_row);
  assign before_right = beat_col + 4'd1 == last_col;
  assign pop = accept & following[8];
  assign first_beat = beat_first(next_entry.block.wlog);

  always_comb begin
    step_x4 = beat_x4;
    step_y4 = beat_y4;
    step_diagonal = beat_diagonal;
    if (beat_col == last_col) begin
      if (beat_row != last_row) begin
        step_y4 = beat_y4 + 10'd1;
        step_diagonal = beat_diagonal - 6'd1;
      end else begin
        step_x4 = current.x4;
        step_diagonal = beat_diagonal - {2'b00, last_col};
      end
    end else if (before_right) begin
      step_x4 = current.x4;
      if (beat_row == last_row) begin
        step_y4 = current.y4;
        step_diagonal = beat_diagonal - {2'b00, last_col} + {2'b00, last_row} + 6'd1;
      end else begin
        step_y4 = beat_y4 + 10'd1;
        step_diagonal = beat_diagonal - {2'b00, last_col};
      end
    end else begin
      step_x4 = beat_x4 + 10'd1;
      step_diagonal = beat_diagonal + 6'd1;
    end
  end

  always_comb begin
    if (block_load) begin
      next_col = first_beat[3:0];
      next_row = 4'd0;
      next_x4 = next_entry.first_x4;
      next_y4 = next_entry.block.y4;
      next_diagonal = next_entry.first_diagonal;
    end else begin
      next_col = following[3:0];
      next_row = following[7:4];
      next_x4 = step_x4;
      next_y4 = step_y4;
      next_diagonal = step_diagonal;
    end
  end

  ipred_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (accept | (queue_empty & push) | rst),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_col <= next_col;
    beat_row <= next_row;
    beat_x4 <= next_x4;
    beat_y4 <= next_y4;
    beat_diagonal <= next_diagonal;
  end

  // Beat classes
  logic luma;
  logic right;
  logic bottom;
  logic edge_beat;
  logic sb_bottom;

  assign luma = current.plane == PLANE_Y;
  assign right = beat_col == last_col;
  assign bottom = beat_row == last_row;
  assign edge_beat = right | bottom;
  assign sb_bottom = bottom & (luma ? (&beat_y4[4:0]) : (&beat_y4[3:0]));

  // Scoreboard clear and forwarding
  assign clr_valid = accept;
  assign clr_plane = current.plane;
  assign clr_x4 = beat_x4;
  assign clr_y4 = beat_y4;
  assign fwd_valid = accept & edge_beat;
  assign fwd_plane = current.plane;
  assign fwd_x4 = beat_x4;
  assign fwd_y4 = beat_y4;
  assign fwd_data = head_data;

  // Store writes
  assign wr_above_valid = accept & bottom;
  assign wr_above_addr = luma ? {1'b0, beat_x4[4:0]} : {1'b1, current.plane == PLANE_CR, beat_x4[3:0]};
  assign wr_above_data = head_data;
  assign wr_left_valid = accept & right;
  assign wr_left_addr = luma ? {1'b0, beat_y4[4:0]} : {1'b1, current.plane == PLANE_CR, beat_y4[3:0]};
  assign wr_left_data = head_data;
  assign wr_cfl_valid = accept & luma;
  assign wr_cfl_addr = {beat_y4[3:0], beat_x4[3:0]};
  assign wr_cfl_data = head_data;
  assign wr_cs_valid = accept & edge_beat;
  assign wr_cs_plane = current.plane;
  assign wr_cs_index = luma ? beat_diagonal : {1'b0, beat_diagonal[4:0]};
  assign wr_cs_data = {head_data[159:150], head_data[109:100], head_data[59:50], head_data[9:0]};

  // Line 0
  logic staging_empty;

  ipred_line0_staging u_line0_staging (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tile_clear   (tile_clear),
    .tile_w       (tile_w),
    .beat_valid   (accept & sb_bottom),
    .beat_plane   (current.plane),
    .beat_x4      (beat_x4),
    .beat_hold    (right & (current.wlog != 3'd0)),
    .beat_release (before_right & (current.wlog != 3'd0)),
    .beat_samples (head_data[159:120]),
    .wr_l0_valid  (wr_l0_valid),
    .wr_l0_chroma (wr_l0_chroma),
    .wr_l0_addr   (wr_l0_addr),
    .wr_l0_data   (wr_l0_data),
    .l0_rows      (l0_rows),
    .l0_x         (l0_x),
    .empty        (staging_empty)
  );

  assign intake_idle = (queue_count == 5'd0) & staging_empty;

endmodule
