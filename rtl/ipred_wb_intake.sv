// Writeback intake
//
// Returned beats enter the port register, backed by a one-beat buffer, and
// are matched in order against the queue of issued blocks. The position of
// the next expected beat is kept in registers, so in the cycle after the
// port register takes a beat its unit is cleared in the scoreboard, its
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

  // Port register and one-beat buffer
  logic         arrival;
  logic         port_valid;
  logic         buffer_valid;
  logic         buffer_load;
  logic [159:0] port_data;
  logic [159:0] buffer_data;
  logic [159:0] beat_data;
  logic         port_clock;
  logic         buffer_clock;
  logic         beat_waiting;
  logic         accept;
  logic         stray;
  logic         consume;
  logic [12:0]  outstanding;
  logic         any_outstanding;
  logic         queue_empty;
  logic [5:0]   port_age;
  logic [5:0]   buffer_age;
  logic         head_expired;

  // A beat that finds nothing outstanding is stray at once while a block is
  // queued, because that block's next beat has not been predicted yet. With
  // the queue empty it may belong to an EXTERNAL block that the sequencer
  // has taken but not issued, so it waits: the block's issue takes it, and a
  // predicted block issued first or 64 cycles without an issue make it stray.
  assign arrival = wb_valid & wb_ready;
  assign beat_waiting = port_valid | buffer_valid;
  assign beat_data = buffer_valid ? buffer_data : port_data;
  assign head_expired = buffer_valid ? (&buffer_age) : (&port_age);
  assign accept = beat_waiting & any_outstanding;
  assign stray = beat_waiting & ~any_outstanding & (~queue_empty | head_expired);
  assign consume = accept | stray;
  assign buffer_load = ~buffer_valid & port_valid & ~consume & arrival;

  ipred_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (arrival | rst),
    .scan_en (scan_en),
    .gclk    (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= wb_data;
  end

  ipred_clock_gate u_buffer_gate (
    .clk     (clk),
    .enable  (buffer_load | rst),
    .scan_en (scan_en),
    .gclk    (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_data <= port_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      buffer_valid <= 1'b0;
      wb_ready <= 1'b0;
    end else begin
      port_valid <= arrival | (port_valid & ~(consume & ~buffer_valid) & ~buffer_load);
      buffer_valid <= buffer_load | (buffer_valid & ~consume);
      wb_ready <= ~(buffer_load | (buffer_valid & ~consume));
    end
  end

  // Cycles each held beat has waited, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      port_age <= '0;
      buffer_age <= '0;
    end else begin
      if (arrival) begin
        port_age <= '0;
      end else if (~&port_age) begin
        port_age <= port_age + 6'd1;
      end
      if (buffer_load) begin
        buffer_age <= (&port_age) ? port_age : port_age + 6'd1;
      end else if (~&buffer_age) begin
        buffer_age <= buffer_age + 6'd1;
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

  // Outstanding-block queue
  oblk_t      queue_entry [16];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] queue_count;
  logic       push;
  logic       pop;
  logic       external_push;
  logic       beat_sent_delayed;

  assign ob_ready = queue_count != 5'd16;
  assign push = ob_valid & ob_ready;
  assign queue_empty = queue_count == 5'd0;
  assign external_push = push & ob.external;

  for (genvar entry = 0; entry < 16; entry++) begin : g_queue
    logic  entry_clock;
    oblk_t entry_bits;

    ipred_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  ((push & (write_pointer == 4'(entry))) | rst),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_bits <= ob;
    end

    assign queue_entry[entry] = entry_bits;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      queue_count <= queue_count + {4'd0, push} - {4'd0, pop};
    end
  end

  // Outstanding beats. A prediction beat is counted from the cycle after it
  // leaves the port, which keeps the port's ready off this adder and still
  // counts it before its writeback can be taken. The nonzero flag is kept
  // beside the count so that accept does not wait for a 13-bit compare.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_sent_delayed <= 1'b0;
      outstanding <= '0;
      any_outstanding <= 1'b0;
    end else begin
      beat_sent_delayed <= beat_sent;
      outstanding <= outstanding
                   + {12'd0, beat_sent_delayed}
                   + (external_push ? (13'd1 << ({1'b0, ob.wlog} + {1'b0, ob.hlog})) : 13'd0)
                   - {12'd0, accept};
      any_outstanding <= beat_sent_delayed | external_push | (|outstanding[12:1]) | (outstanding[0] & ~accept);
    end
  end

  // Position of the next expected beat
  oblk_t      current;
  logic [3:0] beat_col;
  logic [3:0] beat_row;
  logic [9:0] beat_x4;
  logic [9:0] beat_y4;
  logic [5:0] beat_diagonal;
  logic [3:0] last_col;
  logic [3:0] last_row;
  logic [8:0] following;
  logic       load_first;
  oblk_t      next_entry;
  logic [3:0] next_col;
  logic [3:0] next_row;
  logic [9:0] next_x4;
  logic [9:0] next_y4;
  logic       beat_clock;
  logic [7:0] first_beat;
  logic [3:0] first_col;

  assign last_col = 4'(({1'b0, 4'd1} << current.wlog) - 5'd1);
  assign last_row = 4'(({1'b0, 4'd1} << current.hlog) - 5'd1);
  assign following = beat_next(current.wlog, current.hlog, beat_col, beat_row);
  assign pop = accept & following[8];
  assign load_first = pop | (queue_count == 5'd0);
  assign first_beat = beat_first(next_entry.wlog);
  assign first_col = first_beat[3:0];

  always_comb begin
    if (pop) begin
      next_entry = (queue_count >= 5'd2) ? queue_entry[read_pointer + 4'd1] : ob;
    end else if (queue_count == 5'd0) begin
      next_entry = ob;
    end else begin
      next_entry = current;
    end
  end

  always_comb begin
    if (load_first) begin
      next_col = first_col;
      next_row = 4'd0;
    end else if (accept) begin
      next_col = following[3:0];
      next_row = following[7:4];
    end else begin
      next_col = beat_col;
      next_row = beat_row;
    end
    next_x4 = next_entry.x4 + {6'd0, next_col};
    next_y4 = next_entry.y4 + {6'd0, next_row};
  end

  ipred_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (accept | ((queue_count == 5'd0) & push) | rst),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    current <= next_entry;
    beat_col <= next_col;
    beat_row <= next_row;
    beat_x4 <= next_x4;
    beat_y4 <= next_y4;
    beat_diagonal <= next_x4[5:0] - next_y4[5:0];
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
  assign fwd_data = beat_data;

  // Store writes
  assign wr_above_valid = accept & bottom;
  assign wr_above_addr = luma ? {1'b0, beat_x4[4:0]} : {1'b1, current.plane == PLANE_CR, beat_x4[3:0]};
  assign wr_above_data = beat_data;
  assign wr_left_valid = accept & right;
  assign wr_left_addr = luma ? {1'b0, beat_y4[4:0]} : {1'b1, current.plane == PLANE_CR, beat_y4[3:0]};
  assign wr_left_data = beat_data;
  assign wr_cfl_valid = accept & luma;
  assign wr_cfl_addr = {beat_y4[3:0], beat_x4[3:0]};
  assign wr_cfl_data = beat_data;
  assign wr_cs_valid = accept & edge_beat;
  assign wr_cs_plane = current.plane;
  assign wr_cs_index = luma ? beat_diagonal : {1'b0, beat_diagonal[4:0]};
  assign wr_cs_data = {beat_data[159:150], beat_data[109:100], beat_data[59:50], beat_data[9:0]};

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
    .beat_release ((beat_col + 4'd1 == last_col) & (current.wlog != 3'd0)),
    .beat_samples (beat_data[159:120]),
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
