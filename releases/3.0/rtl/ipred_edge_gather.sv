// Assembled-edge register of reference assembly.
// It holds one issued block and collects its above units, left units and
// corner. Units that are not pending are read from the stores, pending ones
// are caught from the forwarded writebacks at the edge after the intake took
// them, and the block is handed to padding once every needed unit is in.
module ipred_edge_gather
  import ipred_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         blk_valid,
  output logic         blk_ready,
  input  blk_t         blk,

  output logic         rd_above_req,
  output logic [5:0]   rd_above_addr,
  input  logic         rd_above_gnt,
  input  logic         rd_above_rvalid,
  input  logic [159:0] rd_above_rdata,
  output logic         rd_left_req,
  output logic [5:0]   rd_left_addr,
  input  logic         rd_left_gnt,
  input  logic         rd_left_rvalid,
  input  logic [159:0] rd_left_rdata,
  output logic         rd_l0_req,
  output logic         rd_l0_chroma,
  output logic [7:0]   rd_l0_addr,
  input  logic         rd_l0_gnt,
  input  logic         rd_l0_rvalid,
  input  logic [159:0] rd_l0_rdata,
  output logic [1:0]   cs_plane,
  output logic [5:0]   cs_index,
  input  logic [39:0]  cs_data,
  output logic [1:0]   sn_plane,
  output logic [5:0]   sn_index,
  input  logic [9:0]   sn_data,

  input  logic         fwd_valid,
  input  logic [1:0]   fwd_plane,
  input  logic [9:0]   fwd_x4,
  input  logic [9:0]   fwd_y4,
  input  logic [159:0] fwd_data,

  input  logic         pad_free,
  input  logic         take,
  output logic         held,
  output logic         gathered,

  output logic [1:0]   plane,
  output logic [2:0]   wlog,
  output logic [2:0]   hlog,
  output logic [3:0]   mode,
  output logic [2:0]   delta,
  output logic [1:0]   line,
  output logic [5:0]   alpha,
  output logic         bit10,
  output logic         upsample,
  output logic [3:0]   strength,
  output logic [31:0]  above_units,
  output logic [31:0]  left_units,
  output logic [9:0]   above_end,
  output logic [9:0]   left_end,
  output logic         corner_used,
  output logic [9:0]   above [128],
  output logic [9:0]   left [128],
  output logic [9:0]   corner
);

  // Sample selection for reference line k: row 3-k, column 3-k, sample (3-k, 3-k)
  function automatic logic [39:0] beat_row(input logic [159:0] beat,
                                           input logic [1:0]   k);
    int row;
    row      = 3 - int'(k);
    beat_row = beat[40 * row +: 40];
  endfunction

  function automatic logic [39:0] beat_column(input logic [159:0] beat,
                                              input logic [1:0]   k);
    int column;
    column = 3 - int'(k);
    for (int row = 0; row < 4; row++) begin
      beat_column[10 * row +: 10] = beat[10 * (4 * row + column) +: 10];
    end
  endfunction

  function automatic logic [9:0] beat_diagonal(input logic [159:0] beat,
                                               input logic [1:0]   k);
    int position;
    position      = 3 - int'(k);
    beat_diagonal = beat[50 * position +: 10];
  endfunction

  function automatic logic [9:0] corner_entry(input logic [39:0] entry,
                                              input logic [1:0]  k);
    int position;
    position     = 3 - int'(k);
    corner_entry = entry[10 * position +: 10];
  endfunction

  function automatic logic [31:0] unit_mask(input logic [5:0] count);
    for (int unit = 0; unit < 32; unit++) begin
      unit_mask[unit] = 6'(unit) < count;
    end
  endfunction

  // Incoming block
  logic        load;
  logic        top_in;
  logic [1:0]  line_in;
  logic [31:0] above_need;
  logic [31:0] left_need;
  logic        corner_need;
  logic [5:0]  last_word_sum;
  logic [8:0]  word_need;

  assign blk_ready = !held | (gathered & pad_free);
  assign load      = blk_valid & blk_ready;

  // The effective line is 0 on a superblock's top edge
  assign top_in  = blk.top_edge | ((blk.plane == PLANE_Y) ? (blk.y4[4:0] == 5'd0) : (blk.y4[3:0] == 4'd0));
  assign line_in = top_in ? 2'd0 : blk.line;

  assign above_need  = unit_mask(blk.above_n[7:2]);
  assign left_need   = unit_mask(blk.left_n[7:2]);
  assign corner_need = blk.corner_avail & (blk.above_n != 8'd0) & (blk.left_n != 8'd0);

  // Line-0 words that cover the available above units
  assign last_word_sum = 6'(blk.x4[1:0]) + blk.above_n[7:2] - 6'd1;

  always_comb begin
    for (int word = 0; word < 9; word++) begin
      word_need[word] = top_in & (blk.above_n != 8'd0) & (4'(word) <= last_word_sum[5:2]);
    end
  end


  // Edge preparation, from the angle distance and the edge length. The
  // distance is written out per mode, which keeps it a small table of mode
  // and delta on the path from the sequencer.
  function automatic logic [5:0] angle_distance(input logic [3:0]        block_mode,
                                                input logic signed [2:0] block_delta);
    int step;
    step = 3 * int'(block_delta);
    case (block_mode)
      MODE_V, MODE_H:       angle_distance = 6'((step < 0) ? -step : step);
      MODE_D45:             angle_distance = 6'(45 - step);
      MODE_D135:            angle_distance = 6'(45 - ((step < 0) ? -step : step));
      MODE_D113, MODE_D203: angle_distance = 6'(23 + step);
      MODE_D157, MODE_D67:  angle_distance = 6'(23 - step);
      default:              angle_distance = 6'd0;
    endcase
  endfunction

  logic [5:0] distance;
  logic [7:0] length;
  logic       prepare;
  logic       upsample_in;
  logic [1:0] strength_in;

  assign distance = angle_distance(blk.mode, blk.delta);
  assign length   = (8'd4 << blk.wlog) + (8'd4 << blk.hlog);

  assign prepare     = blk.filter_en & (distance != 6'd0) & (line_in == 2'd0);
  assign upsample_in = prepare & (distance < 6'd40) & (length <= 8'd16);

  always_comb begin
    if (!prepare || upsample_in) begin
      strength_in = 2'd0;
    end else if (length <= 8'd16) begin
      strength_in = (distance >= 6'd40) ? 2'd1 : 2'd0;
    end else if (length <= 8'd32) begin
      if (distance >= 6'd32) begin
        strength_in = 2'd2;
      end else if (distance >= 6'd8) begin
        strength_in = 2'd1;
      end else begin
        strength_in = 2'd0;
      end
    end else begin
      strength_in = (distance >= 6'd16) ? 2'd3 : 2'd2;
    end
  end

  // Block parameters
  logic       param_clk;
  logic [9:0] held_x4;
  logic [9:0] held_y4;
  logic [9:0] held_x4_minus;
  logic [9:0] held_y4_minus;
  logic [4:0] held_x4_upper_next;
  logic [4:0] held_y4_upper_next;
  logic [4:0] above_last;
  logic [4:0] left_last;
  logic [4:0] above_last_x4;
  logic [4:0] left_last_y4;
  logic [3:0] above_last_word;
  logic       held_top;
  logic       corner_pend;

  ipred_clock_gate u_param_gate (
    .clk     (clk),
    .enable  (load | rst),
    .scan_en (scan_en),
    .gclk    (param_clk)
  );

  always_ff @(posedge param_clk) begin
    plane              <= blk.plane;
    wlog               <= blk.wlog;
    hlog               <= blk.hlog;
    mode               <= blk.mode;
    delta              <= blk.delta;
    line               <= line_in;
    alpha              <= blk.alpha;
    bit10              <= blk.bit10;
    upsample           <= upsample_in;
    strength           <= {strength_in == 2'd3, strength_in == 2'd2, strength_in == 2'd1, strength_in == 2'd0};
    above_units        <= above_need;
    left_units         <= left_need;
    above_last         <= 5'(blk.above_n[7:2] - 6'd1);
    left_last          <= 5'(blk.left_n[7:2] - 6'd1);
    corner_used        <= corner_need;
    corner_pend        <= blk.corner_pend;
    held_x4            <= blk.x4;
    held_y4            <= blk.y4;
    held_x4_minus      <= blk.x4 - 10'd1;
    held_y4_minus      <= blk.y4 - 10'd1;
    held_top           <= top_in;
    held_x4_upper_next <= blk.x4[9:5] + 5'd1;
    held_y4_upper_next <= blk.y4[9:5] + 5'd1;
    above_last_x4      <= blk.x4[4:0] + 5'(blk.above_n[7:2] - 6'd1);
    left_last_y4       <= blk.y4[4:0] + 5'(blk.left_n[7:2] - 6'd1);
    above_last_word    <= 4'((6'(blk.above_n[7:2] - 6'd1) + {4'd0, blk.x4[1:0]}) >> 2);
    sn_plane           <= blk.plane;
    sn_index           <= (blk.plane == PLANE_Y) ? {1'b0, blk.x4[4:0]} : {2'b00, blk.x4[3:0]};
    rd_l0_chroma       <= blk.plane != PLANE_Y;
  end

  // Store reads
  logic       above_ret_valid;
  logic [4:0] above_index;
  logic [4:0] above_ret_index;
  logic       above_busy;
  logic       left_ret_valid;
  logic [4:0] left_index;
  logic [4:0] left_ret_index;
  logic       left_busy;
  logic       l0_ret_valid;
  logic [3:0] l0_index;
  logic [3:0] l0_ret_index;
  logic       l0_busy;
  logic [4:0] above_column;
  logic [4:0] left_row;
  logic [7:0] l0_word;
  logic [5:0] above_address;
  logic [5:0] left_address;
  logic [7:0] l0_address;

  ipred_edge_reader #(
    .SLOTS        (32),
    .INDEX_BITS   (5),
    .ADDRESS_BITS (6)
  ) u_above_reader (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .load         (load),
    .load_mask    (top_in ? 32'd0 : above_need & ~blk.above_pend),
    .next_index   (above_index),
    .next_address (above_address),
    .rd_req       (rd_above_req),
    .rd_addr      (rd_above_addr),
    .rd_gnt       (rd_above_gnt),
    .rd_rvalid    (rd_above_rvalid),
    .ret_valid    (above_ret_valid),
    .ret_index    (above_ret_index),
    .busy         (above_busy)
  );

  ipred_edge_reader #(
    .SLOTS        (32),
    .INDEX_BITS   (5),
    .ADDRESS_BITS (6)
  ) u_left_reader (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .load         (load),
    .load_mask    (left_need & ~blk.left_pend),
    .next_index   (left_index),
    .next_address (left_address),
    .rd_req       (rd_left_req),
    .rd_addr      (rd_left_addr),
    .rd_gnt       (rd_left_gnt),
    .rd_rvalid    (rd_left_rvalid),
    .ret_valid    (left_ret_valid),
    .ret_index    (left_ret_index),
    .busy         (left_busy)
  );

  ipred_edge_reader #(
    .SLOTS        (9),
    .INDEX_BITS   (4),
    .ADDRESS_BITS (8)
  ) u_l0_reader (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .load         (load),
    .load_mask    (word_need),
    .next_index   (l0_index),
    .next_address (l0_address),
    .rd_req       (rd_l0_req),
    .rd_addr      (rd_l0_addr),
    .rd_gnt       (rd_l0_gnt),
    .rd_rvalid    (rd_l0_rvalid),
    .ret_valid    (l0_ret_valid),
    .ret_index    (l0_ret_index),
    .busy         (l0_busy)
  );

  // Store addresses
  assign above_column = held_x4[4:0] + above_index;
  assign left_row     = held_y4[4:0] + left_index;
  assign l0_word      = held_x4[9:2] + 8'(l0_index);

  always_comb begin
    case (plane)
      PLANE_Y: begin
        above_address = {1'b0, above_column};
        left_address  = {1'b0, left_row};
        l0_address    = l0_word;
      end
      PLANE_CB: begin
        above_address = {2'b10, above_column[3:0]};
        left_address  = {2'b10, left_row[3:0]};
        l0_address    = {l0_word[6:0], 1'b0};
      end
      default: begin
        above_address = {2'b11, above_column[3:0]};
        left_address  = {2'b11, left_row[3:0]};
        l0_address    = {l0_word[6:0], 1'b1};
      end
    endcase
  end

  // Forward match by plane and unit position. A unit offset below 32 means
  // the same upper position bits with a low part at or above the block's,
  // or the next upper position with a low part below it, so only five-bit
  // differences and compares follow the forwarded position.
  logic        fwd_match;
  logic [4:0]  fwd_dx;
  logic [4:0]  fwd_dy;
  logic        fwd_above_range;
  logic        fwd_left_range;
  logic        fwd_above_line;
  logic        fwd_left_line;
  logic        fwd_above_hit;
  logic        fwd_left_hit;
  logic        fwd_corner_hit;
  logic [39:0] fwd_row;
  logic [39:0] fwd_column;
  logic [9:0]  fwd_diagonal;

  assign fwd_match       = fwd_valid & held & (fwd_plane == plane);
  assign fwd_dx          = fwd_x4[4:0] - held_x4[4:0];
  assign fwd_dy          = fwd_y4[4:0] - held_y4[4:0];
  assign fwd_above_range = (fwd_x4[9:5] == held_x4[9:5]) ? (fwd_x4[4:0] >= held_x4[4:0])
                                                         : (fwd_x4[9:5] == held_x4_upper_next) & (fwd_x4[4:0] < held_x4[4:0]);
  assign fwd_left_range  = (fwd_y4[9:5] == held_y4[9:5]) ? (fwd_y4[4:0] >= held_y4[4:0])
                                                         : (fwd_y4[9:5] == held_y4_upper_next) & (fwd_y4[4:0] < held_y4[4:0]);
  assign fwd_above_line  = fwd_match & (fwd_y4 == held_y4_minus);
  assign fwd_left_line   = fwd_match & (fwd_x4 == held_x4_minus);
  assign fwd_above_hit   = fwd_above_line & fwd_above_range;
  assign fwd_left_hit    = fwd_left_line & fwd_left_range;
  assign fwd_corner_hit  = fwd_above_line & (fwd_x4 == held_x4_minus);
  assign fwd_row         = beat_row(fwd_data, line);
  assign fwd_column      = beat_column(fwd_data, line);
  assign fwd_diagonal    = beat_diagonal(fwd_data, line);

  // Store data for line k
  logic [39:0] above_store_row;
  logic [39:0] left_store_column;
  logic [39:0] l0_rotated [4];

  assign above_store_row   = beat_row(rd_above_rdata, line);
  assign left_store_column = beat_column(rd_left_rdata, line);

  // A line-0 word starts x4 % 4 units before the first above unit
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      l0_rotated[part] = rd_l0_rdata[40 * ((part + 32'(held_x4[1:0])) % 4) +: 40];
    end
  end

  // Above units
  logic [31:0] above_write;
  logic [31:0] above_missing;
  logic [39:0] above_source [32];
  logic [39:0] above_unit [32];

  for (genvar unit = 0; unit < 32; unit++) begin : g_above
    logic        fwd_hit;
    logic        store_hit;
    logic        l0_hit;
    logic [5:0]  l0_slot;
    logic        from_line0;
    logic        from_store;
    logic        unit_clk;
    logic [39:0] stored;

    // Each unit keeps its own copy of the source select, so that the
    // forwarded valid only reaches the clock gate and not 40 data multiplexers.
    always_ff @(posedge param_clk) begin
      from_line0 <= top_in;
      from_store <= !blk.above_pend[unit];
    end

    assign l0_slot   = 6'(unit) + {4'd0, held_x4[1:0]};
    assign fwd_hit   = fwd_above_hit & (fwd_dx == 5'(unit));
    assign store_hit = above_ret_valid & (above_ret_index == 5'(unit));
    assign l0_hit    = l0_ret_valid & (l0_ret_index == l0_slot[5:2]);

    assign above_write[unit]  = fwd_hit | store_hit | l0_hit;
    assign above_source[unit] = from_line0 ? l0_rotated[unit % 4] : (from_store ? above_store_row : fwd_row);

    ipred_clock_gate u_gate (
      .clk     (clk),
      .enable  (above_write[unit] | rst),
      .scan_en (scan_en),
      .gclk    (unit_clk)
    );

    always_ff @(posedge unit_clk) begin
      stored <= above_source[unit];
    end

    assign above_unit[unit] = stored;
  end

  // Left units
  logic [31:0] left_write;
  logic [31:0] left_missing;
  logic [39:0] left_source [32];
  logic [39:0] left_unit [32];

  for (genvar unit = 0; unit < 32; unit++) begin : g_left
    logic        fwd_hit;
    logic        store_hit;
    logic        from_store;
    logic        unit_clk;
    logic [39:0] stored;

    always_ff @(posedge param_clk) begin
      from_store <= !blk.left_pend[unit];
    end

    assign fwd_hit   = fwd_left_hit & (fwd_dy == 5'(unit));
    assign store_hit = left_ret_valid & (left_ret_index == 5'(unit));

    assign left_write[unit]  = fwd_hit | store_hit;
    assign left_source[unit] = from_store ? left_store_column : fwd_column;

    ipred_clock_gate u_gate (
      .clk     (clk),
      .enable  (left_write[unit] | rst),
      .scan_en (scan_en),
      .gclk    (unit_clk)
    );

    always_ff @(posedge unit_clk) begin
      stored <= left_source[unit];
    end

    assign left_unit[unit] = stored;
  end

  // Last available sample of each edge, taken as its unit is written, so
  // that padding needs no lookup across the units
  logic       above_end_fwd;
  logic       above_end_write;
  logic [9:0] above_end_source;
  logic       left_end_fwd;
  logic       left_end_write;
  logic [9:0] left_end_source;
  logic       end_clk;

  assign above_end_fwd    = fwd_above_hit & (fwd_x4[4:0] == above_last_x4);
  assign above_end_write  = above_end_fwd
                          | (above_ret_valid & (above_ret_index == above_last))
                          | (l0_ret_valid & (l0_ret_index == above_last_word));
  assign above_end_source = above_end_fwd ? fwd_row[39:30]
                          : (held_top ? l0_rotated[above_last[1:0]][39:30] : above_store_row[39:30]);
  assign left_end_fwd     = fwd_left_hit & (fwd_y4[4:0] == left_last_y4);
  assign left_end_write   = left_end_fwd | (left_ret_valid & (left_ret_index == left_last));
  assign left_end_source  = left_end_fwd ? fwd_column[39:30] : left_store_column[39:30];

  ipred_clock_gate u_end_gate (
    .clk     (clk),
    .enable  (above_end_write | left_end_write | rst),
    .scan_en (scan_en),
    .gclk    (end_clk)
  );

  always_ff @(posedge end_clk) begin
    if (above_end_write) begin
      above_end <= above_end_source;
    end
    if (left_end_write) begin
      left_end <= left_end_source;
    end
  end

  // Corner. The snapshot is read in the cycle after load. The corner store
  // is read a cycle later, from an index that this unit derives from the
  // held position, so that the index register stays near the store rather
  // than near the sequencer. Both reads are registered first and reach the
  // corner register a cycle later, and the block is not handed on while
  // that copy is in flight. The corner store entry cannot change in the
  // meantime: after the corner unit, only units coded after this block
  // write that diagonal.
  logic [5:0]  held_diagonal;
  logic        fresh;
  logic        snapshot_read;
  logic        corner_missing;
  logic        corner_read;
  logic        corner_fetched;
  logic        snapshot_clk;
  logic        fetch_clk;
  logic [39:0] corner_fetch;
  logic [9:0]  snapshot_fetch;
  logic        corner_write;
  logic [9:0]  corner_source;
  logic        corner_clk;

  assign held_diagonal = held_x4[5:0] - held_y4[5:0];

  always_ff @(posedge clk) begin
    cs_plane <= plane;
    cs_index <= (plane == PLANE_Y) ? held_diagonal[5:0] : {1'b0, held_diagonal[4:0]};
  end

  assign snapshot_read = fresh & corner_missing & !corner_pend;
  assign corner_read   = held & !fresh & corner_missing & !corner_pend;

  ipred_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (snapshot_read | rst),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_fetch <= sn_data;
  end

  ipred_clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (corner_read | rst),
    .scan_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    corner_fetch <= cs_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh          <= 1'b0;
      corner_fetched <= 1'b0;
    end else begin
      fresh          <= load;
      corner_fetched <= corner_read;
    end
  end

  assign corner_write = fwd_corner_hit | corner_fetched;

  always_comb begin
    if (fwd_corner_hit) begin
      corner_source = fwd_diagonal;
    end else if (held_top) begin
      corner_source = snapshot_fetch;
    end else begin
      corner_source = corner_entry(corner_fetch, line);
    end
  end

  ipred_clock_gate u_corner_gate (
    .clk     (clk),
    .enable  (corner_write | rst),
    .scan_en (scan_en),
    .gclk    (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    corner <= corner_source;
  end

  // Units still to come. A block that needs no unit is complete at once,
  // which is decided from its fields alone to keep the load path short.
  logic [31:0] above_remaining;
  logic [31:0] left_remaining;
  logic        corner_remaining;
  logic        nothing_needed;
  logic        complete;

  assign above_remaining  = above_missing & ~above_write;
  assign left_remaining   = left_missing & ~left_write;
  assign corner_remaining = corner_missing & !fwd_corner_hit & !corner_read;
  assign nothing_needed   = (blk.above_n[7:2] == 6'd0) & (blk.left_n[7:2] == 6'd0) & !corner_need;

  // Completion. Rather than testing every unit after the forwarded beat,
  // the units still missing are checked for being none or exactly one, and
  // that one unit is compared with the beat and the store returns. When two
  // or more units arrive in the same cycle, the block is found complete a
  // cycle later, which a dependent block, waiting on one beat, never meets.
  logic [64:0] missing_units;
  logic [8:0]  group_any;
  logic [8:0]  group_many;
  logic        missing_none;
  logic        missing_single;
  logic        single_above;
  logic        single_left;
  logic [4:0]  single_unit;
  logic [5:0]  single_slot;
  logic [4:0]  single_x4;
  logic [4:0]  single_y4;
  logic        single_arrives;

  assign missing_units = {corner_missing, left_missing, above_missing};

  always_comb begin
    for (int group = 0; group < 9; group++) begin
      logic seen;
      logic twice;
      seen  = 1'b0;
      twice = 1'b0;
      for (int bit_index = 8 * group; bit_index < 8 * group + 8 && bit_index < 65; bit_index++) begin
        twice = twice | (seen & missing_units[bit_index]);
        seen  = seen | missing_units[bit_index];
      end
      group_any[group]  = seen;
      group_many[group] = twice;
    end
  end

  always_comb begin
    logic seen;
    logic twice;
    seen  = 1'b0;
    twice = 1'b0;
    for (int group = 0; group < 9; group++) begin
      twice = twice | group_many[group] | (seen & group_any[group]);
      seen  = seen | group_any[group];
    end
    missing_none   = !seen;
    missing_single = seen & !twice;
  end

  always_comb begin
    single_unit = 5'd0;
    for (int unit = 0; unit < 32; unit++) begin
      if (above_missing[unit] || left_missing[unit]) begin
        single_unit = single_unit | 5'(unit);
      end
    end
  end

  assign single_above = |above_missing;
  assign single_left  = |left_missing;
  assign single_slot  = {1'b0, single_unit} + {4'd0, held_x4[1:0]};
  assign single_x4    = held_x4[4:0] + single_unit;
  assign single_y4    = held_y4[4:0] + single_unit;

  assign single_arrives = (single_above & fwd_above_hit & (fwd_x4[4:0] == single_x4))
                        | (single_above & above_ret_valid & (above_ret_index == single_unit))
                        | (single_above & l0_ret_valid & (l0_ret_index == single_slot[5:2]))
                        | (single_left & fwd_left_hit & (fwd_y4[4:0] == single_y4))
                        | (single_left & left_ret_valid & (left_ret_index == single_unit))
                        | (corner_missing & (fwd_corner_hit | corner_read));

  always_ff @(posedge clk) begin
    if (rst) begin
      corner_missing <= 1'b0;
      complete       <= 1'b0;
    end else if (load) begin
      corner_missing <= corner_need;
      complete       <= nothing_needed;
    end else begin
      corner_missing <= corner_remaining;
      complete       <= missing_none | (missing_single & single_arrives);
    end
  end

  // Unit masks, clocked at a load and when a missing unit arrives
  logic above_mask_clk;
  logic left_mask_clk;

  ipred_clock_gate u_above_mask_gate (
    .clk     (clk),
    .enable  (load | (|(above_missing & above_write)) | rst),
    .scan_en (scan_en),
    .gclk    (above_mask_clk)
  );

  ipred_clock_gate u_left_mask_gate (
    .clk     (clk),
    .enable  (load | (|(left_missing & left_write)) | rst),
    .scan_en (scan_en),
    .gclk    (left_mask_clk)
  );

  always_ff @(posedge above_mask_clk) begin
    if (rst) begin
      above_missing <= '0;
    end else if (load) begin
      above_missing <= above_need;
    end else begin
      above_missing <= above_remaining;
    end
  end

  always_ff @(posedge left_mask_clk) begin
    if (rst) begin
      left_missing <= '0;
    end else if (load) begin
      left_missing <= left_need;
    end else begin
      left_missing <= left_remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (load) begin
      held <= 1'b1;
    end else if (take) begin
      held <= 1'b0;
    end
  end

  assign gathered = held & complete & !corner_fetched & !above_busy & !left_busy & !l0_busy;

  always_comb begin
    for (int index = 0; index < 128; index++) begin
      above[index] = above_unit[index / 4][10 * (index % 4) +: 10];
      left[index]  = left_unit[index / 4][10 * (index % 4) +: 10];
    end
  end

endmodule
