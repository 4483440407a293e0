// Line-0 staging of superblock bottom-line beats
//
// Each plane holds a block's bottom-right beat until the rest of the block's
// bottom row has been staged, so that row 3 of the beats reaches the staging
// word in increasing x. A beat and the held beat can both be released in one
// cycle, so they pass through a short event queue and one staging word is
// written per cycle. The write covers the word's last quarter or the tile's
// last column and leaves from a register, and the line-0 progress counters
// follow each write.
module ipred_line0_staging (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         tile_clear,
  input  logic [12:0]  tile_w,
  input  logic         beat_valid,
  input  logic [1:0]   beat_plane,
  input  logic [9:0]   beat_x4,
  input  logic         beat_hold,
  input  logic         beat_release,
  input  logic [39:0]  beat_samples,
  output logic         wr_l0_valid,
  output logic         wr_l0_chroma,
  output logic [7:0]   wr_l0_addr,
  output logic [159:0] wr_l0_data,
  output logic [4:0]   l0_rows [3],
  output logic [12:0]  l0_x [3],
  output logic         empty
);

  typedef struct packed {
    logic [1:0]  plane;
    logic [9:0]  x4;
    logic        row_end;
    logic        word_end;
    logic [39:0] samples;
  } event_t;

  function automatic logic [10:0] plane_width(input logic [1:0] plane, input logic [12:0] width);
    plane_width = (plane == 2'd0) ? width[12:2] : {1'b0, width[12:3]};
  endfunction

  // Beats on the tile's bottom line beyond its width are not stored
  logic        beat_inside;
  logic        direct_event;
  logic        held_event;
  event_t      direct_entry;
  event_t      held_entry;
  logic [2:0]  hold_valid;
  logic [9:0]  hold_x4 [3];
  logic [39:0] hold_samples [3];

  assign beat_inside = {1'b0, beat_x4} < plane_width(beat_plane, tile_w);
  assign direct_event = beat_valid & beat_inside & ~beat_hold;

  always_comb begin
    case (beat_plane)
      2'd0:    held_event = hold_valid[0];
      2'd1:    held_event = hold_valid[1];
      default: held_event = hold_valid[2];
    endcase
    held_event = held_event & beat_valid & beat_release;
  end

  // A word is written at its last quarter or at the tile's last column
  always_comb begin
    direct_entry.plane = beat_plane;
    direct_entry.x4 = beat_x4;
    direct_entry.row_end = {1'b0, beat_x4} + 11'd1 >= plane_width(beat_plane, tile_w);
    direct_entry.word_end = (&beat_x4[1:0]) | direct_entry.row_end;
    direct_entry.samples = beat_samples;
    held_entry.plane = beat_plane;
    case (beat_plane)
      2'd0:    held_entry.x4 = hold_x4[0];
      2'd1:    held_entry.x4 = hold_x4[1];
      default: held_entry.x4 = hold_x4[2];
    endcase
    held_entry.row_end = {1'b0, held_entry.x4} + 11'd1 >= plane_width(beat_plane, tile_w);
    held_entry.word_end = (&held_entry.x4[1:0]) | held_entry.row_end;
    case (beat_plane)
      2'd0:    held_entry.samples = hold_samples[0];
      2'd1:    held_entry.samples = hold_samples[1];
      default: held_entry.samples = hold_samples[2];
    endcase
  end

  // Holding registers
  for (genvar plane = 0; plane < 3; plane++) begin : g_hold
    logic        hold_load;
    logic        hold_clock;
    logic        valid_bit;
    logic [9:0]  x4_bits;
    logic [39:0] sample_bits;

    assign hold_load = beat_valid & beat_inside & beat_hold & (beat_plane == 2'(plane));

    ipred_clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (hold_load | rst),
      .scan_en (scan_en),
      .gclk    (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      x4_bits <= beat_x4;
      sample_bits <= beat_samples;
    end

    assign hold_x4[plane] = x4_bits;
    assign hold_samples[plane] = sample_bits;

    always_ff @(posedge clk) begin
      if (rst | tile_clear) begin
        valid_bit <= 1'b0;
      end else if (hold_load) begin
        valid_bit <= 1'b1;
      end else if (held_event & (beat_plane == 2'(plane))) begin
        valid_bit <= 1'b0;
      end
    end

    assign hold_valid[plane] = valid_bit;
  end

  // Event queue, the direct beat ahead of the held one
  event_t     queue_entry [4];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] queue_count;
  logic       queue_pop;
  logic [1:0] push_count;
  logic [1:0] held_slot;

  assign push_count = {1'b0, direct_event} + {1'b0, held_event};
  assign held_slot = direct_event ? write_pointer + 2'd1 : write_pointer;
  assign queue_pop = queue_count != 3'd0;

  for (genvar entry = 0; entry < 4; entry++) begin : g_event
    logic   entry_clock;
    logic   direct_here;
    logic   held_here;
    event_t entry_bits;

    assign direct_here = direct_event & (write_pointer == 2'(entry));
    assign held_here = held_event & (held_slot == 2'(entry));

    ipred_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (direct_here | held_here | rst),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_bits <= direct_here ? direct_entry : held_entry;
    end

    assign queue_entry[entry] = entry_bits;
  end

  always_ff @(posedge clk) begin
    if (rst | tile_clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      write_pointer <= write_pointer + push_count;
      read_pointer <= read_pointer + {1'b0, queue_pop};
      queue_count <= queue_count + {1'b0, push_count} - {2'b00, queue_pop};
    end
  end

  // Staging words, quarters 0 to 2; quarter 3 always completes a word
  event_t      head;
  logic [1:0]  quarter;
  logic [39:0] stage [3][3];
  logic [39:0] merged [3];

  assign head = queue_entry[read_pointer];
  assign quarter = head.x4[1:0];

  for (genvar plane = 0; plane < 3; plane++) begin : g_stage
    for (genvar part = 0; part < 3; part++) begin : g_part
      logic        part_load;
      logic        part_clock;
      logic [39:0] part_bits;

      assign part_load = queue_pop & (head.plane == 2'(plane)) & (quarter == 2'(part));

      ipred_clock_gate u_part_gate (
        .clk     (clk),
        .enable  (part_load | rst),
        .scan_en (scan_en),
        .gclk    (part_clock)
      );

      always_ff @(posedge part_clock) begin
        part_bits <= head.samples;
      end

      assign stage[plane][part] = part_bits;
    end
  end

  for (genvar part = 0; part < 3; part++) begin : g_merge
    always_comb begin
      case (head.plane)
        2'd0:    merged[part] = stage[0][part];
        2'd1:    merged[part] = stage[1][part];
        default: merged[part] = stage[2][part];
      endcase
      if (quarter == 2'(part)) begin
        merged[part] = head.samples;
      end
    end
  end

  // Write register. The store takes the word from flops, and the progress
  // counters move at the same edge as the store's input registers, so a read
  // that waits for them still finds the word written.
  logic        write_load;
  logic        write_clock;
  logic [1:0]  write_plane;
  logic [9:0]  write_x4;
  logic        write_row_end;

  assign write_load = queue_pop & head.word_end;

  ipred_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_load | rst),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    wr_l0_chroma <= head.plane != 2'd0;
    wr_l0_addr <= (head.plane == 2'd0) ? head.x4[9:2] : {head.x4[8:2], head.plane == 2'd2};
    wr_l0_data <= {head.samples, merged[2], merged[1], merged[0]};
    write_plane <= head.plane;
    write_x4 <= head.x4;
    write_row_end <= head.row_end;
  end

  always_ff @(posedge clk) begin
    if (rst | tile_clear) begin
      wr_l0_valid <= 1'b0;
    end else begin
      wr_l0_valid <= write_load;
    end
  end

  assign empty = (queue_count == 3'd0) & ~wr_l0_valid;

  // Line-0 progress
  for (genvar plane = 0; plane < 3; plane++) begin : g_progress
    logic        progress_write;
    logic        progress_clock;
    logic [4:0]  rows;
    logic [12:0] columns;

    assign progress_write = wr_l0_valid & (write_plane == 2'(plane));

    ipred_clock_gate u_progress_gate (
      .clk     (clk),
      .enable  (progress_write | tile_clear | rst),
      .scan_en (scan_en),
      .gclk    (progress_clock)
    );

    always_ff @(posedge progress_clock) begin
      if (rst | tile_clear) begin
        rows <= '0;
        columns <= '0;
      end else if (write_row_end) begin
        rows <= (rows == 5'd31) ? 5'd31 : rows + 5'd1;
        columns <= '0;
      end else begin
        columns <= {{1'b0, write_x4} + 11'd1, 2'b00};
      end
    end

    assign l0_rows[plane] = rows;
    assign l0_x[plane] = columns;
  end

endmodule
