// Block sequencer
//
// Descriptors pass the port register and a four-entry queue, are checked
// against the configuration in effect and then walk three stages. The query
// stage reads the issued bits above and left of the block and marks the
// block issued and pending, the availability stage turns those bits into
// edge lengths, and the issue stage waits for its resources and loads the
// block, intake and CfL registers. Pending masks are read in the
// availability stage and then cleared by every writeback that lands while
// the block waits, so the mask that reference assembly takes already
// excludes a beat accepted in the cycle before.
module ipred_sequencer
  import ipred_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,
  input  logic        cfg_valid,
  input  logic [27:0] cfg_data,
  output logic        blk_valid,
  input  logic        blk_ready,
  output blk_t        blk,
  output logic        ob_valid,
  input  logic        ob_ready,
  output oblk_t       ob,
  output logic [9:0]  ob_first_x4,
  output logic [5:0]  ob_diagonal,
  output logic [8:0]  ob_beats,
  output logic [3:0]  ext_pending,
  output logic        ext_dropped,
  output logic        cfl_valid,
  input  logic        cfl_ready,
  output cflcmd_t     cfl,
  input  logic        clr_valid,
  input  logic [1:0]  clr_plane,
  input  logic [9:0]  clr_x4,
  input  logic [9:0]  clr_y4,
  input  logic [4:0]  l0_rows [3],
  input  logic [12:0] l0_x [3],
  input  logic        intake_idle,
  input  logic        pipe_idle,
  output logic        snap_req,
  output logic [4:0]  snap_sbx,
  input  logic        snap_done,
  output logic        tile_clear,
  output logic [12:0] act_tile_w,
  output logic [12:0] act_tile_h,
  output logic        act_filter_en,
  output logic        act_bit10,
  output logic        cfg_pending,
  output logic        reload_wait,
  output logic        idle,
  output logic        err_missing,
  output logic        err_bad,
  output logic [31:0] block_count
);

  localparam int DESC_BITS = 46;

  typedef struct packed {
    logic [1:0]        plane;
    logic [9:0]        x4;
    logic [9:0]        y4;
    logic [2:0]        wlog;
    logic [2:0]        hlog;
    logic [3:0]        mode;
    logic signed [2:0] delta;
    logic [1:0]        line;
    logic [1:0]        cfl_filter;
    logic signed [5:0] alpha;
    logic [4:0]        col;
    logic [4:0]        row;
    logic [4:0]        sbx;
    logic [4:0]        sby;
    logic              top_edge;
    logic              left_edge;
    logic              external;
    logic              is_cfl;
  } block_info_t;

  function automatic logic [10:0] minimum(input logic [10:0] first, input logic [10:0] second);
    minimum = (first < second) ? first : second;
  endfunction

  function automatic logic [31:0] below_mask(input logic [5:0] count);
    for (int index = 0; index < 32; index++) begin
      below_mask[index] = 6'(index) < count;
    end
  endfunction

  function automatic logic [5:0] prefix_length(input logic [31:0] bits);
    prefix_length = 6'd32;
    for (int index = 31; index >= 0; index--) begin
      if (!bits[index]) begin
        prefix_length = 6'(index);
      end
    end
  endfunction

  function automatic logic [31:0] unit_span(input logic [4:0] first, input logic [5:0] count);
    for (int index = 0; index < 32; index++) begin
      unit_span[index] = (7'(index) >= {2'b00, first}) && (7'(index) < {2'b00, first} + {1'b0, count});
    end
  endfunction

  // Units of the above edge, left edge and corner that a writeback clears.
  // Only units inside the block's superblock can be pending, so the unit
  // index is the difference of the low five bits, and an index that wraps
  // lands beyond the block's masks.
  function automatic logic [64:0] clear_hits(input logic       valid,
                                             input logic [1:0] plane,
                                             input logic [9:0] x4,
                                             input logic [9:0] y4,
                                             input logic [1:0] block_plane,
                                             input logic [9:0] block_x4,
                                             input logic [9:0] block_y4);
    logic [4:0]  dx;
    logic [4:0]  dy;
    logic        same_plane;
    logic        above_row;
    logic        left_column;
    logic [31:0] above;
    logic [31:0] left;
    logic        corner;
    dx = x4[4:0] - block_x4[4:0];
    dy = y4[4:0] - block_y4[4:0];
    same_plane = valid & (plane == block_plane);
    above_row = y4 == block_y4 - 10'd1;
    left_column = x4 == block_x4 - 10'd1;
    above = '0;
    left = '0;
    if (same_plane && above_row && (x4[9:5] == block_x4[9:5])) begin
      above[dx] = 1'b1;
    end
    if (same_plane && left_column && (y4[9:5] == block_y4[9:5])) begin
      left[dy] = 1'b1;
    end
    corner = same_plane & left_column & above_row;
    clear_hits = {corner, left, above};
  endfunction

  // Configuration
  logic [27:0] active_config;
  logic [27:0] pending_config;
  logic [27:0] applied_config;
  logic        reload_take;
  logic        apply;
  logic        config_clock;
  logic        pending_clock;
  logic [10:0] luma_w4;
  logic [10:0] luma_h4;
  logic [10:0] chroma_w4;
  logic [10:0] chroma_h4;

  assign reload_take = cfg_valid & reload_wait;
  assign applied_config = cfg_valid ? cfg_data : (cfg_pending ? pending_config : active_config);

  ipred_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (reload_take | apply | rst),
    .scan_en (scan_en),
    .gclk    (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (rst) begin
      active_config <= '0;
    end else if (reload_take) begin
      active_config <= cfg_data;
    end else begin
      active_config <= applied_config;
    end
  end

  ipred_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  ((cfg_valid & ~reload_wait) | rst),
    .scan_en (scan_en),
    .gclk    (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_config <= cfg_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reload_wait <= 1'b1;
      cfg_pending <= 1'b0;
    end else begin
      if (cfg_valid) begin
        reload_wait <= 1'b0;
      end
      if (apply) begin
        cfg_pending <= 1'b0;
      end else if (cfg_valid & ~reload_wait) begin
        cfg_pending <= 1'b1;
      end
    end
  end

  assign act_bit10 = active_config[0];
  assign act_filter_en = active_config[1];
  assign act_tile_w = active_config[14:2];
  assign act_tile_h = active_config[27:15];
  assign luma_w4 = act_tile_w[12:2];
  assign luma_h4 = act_tile_h[12:2];
  assign chroma_w4 = {1'b0, act_tile_w[12:3]};
  assign chroma_h4 = {1'b0, act_tile_h[12:3]};

  // Descriptor port register
  logic                 desc_take;
  logic                 port_valid;
  logic [DESC_BITS-1:0] port_data;
  logic                 port_clock;

  assign desc_take = desc_valid & desc_ready;

  ipred_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (desc_take | rst),
    .scan_en (scan_en),
    .gclk    (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= desc_data[DESC_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= desc_take;
    end
  end

  // Descriptor queue
  logic [DESC_BITS-1:0] queue_data [4];
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [2:0]           queue_count;
  logic [2:0]           queue_count_next;
  logic                 head_pop;

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic                 entry_clock;
    logic [DESC_BITS-1:0] entry_data;

    ipred_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  ((port_valid & (write_pointer == 2'(entry))) | rst),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= port_data;
    end

    assign queue_data[entry] = entry_data;
  end

  assign queue_count_next = queue_count + {2'b00, port_valid} - {2'b00, head_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      desc_ready <= 1'b0;
    end else begin
      if (port_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count_next;
      // A take in this cycle still needs a queue entry
      desc_ready <= ~(reload_wait & ~cfg_valid) & ({1'b0, queue_count_next} + {3'b000, desc_ready} <= 4'd3);
    end
  end

  // Block count
  logic count_clock;

  ipred_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (desc_take | rst),
    .scan_en (scan_en),
    .gclk    (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (rst) begin
      block_count <= '0;
    end else begin
      block_count <= block_count + 32'd1;
    end
  end

  // Stage valids
  logic        query_valid;
  logic        avail_valid;
  logic        issue_valid;
  logic        query_move;
  logic        avail_move;
  logic        issue;
  logic        current_valid;
  logic [4:0]  current_sbx;
  logic [4:0]  current_sby;
  logic [2:0]  snap_pending;
  blk_t        blk_fields;

  // Check and tile start
  desc_t       head;
  logic        head_valid;
  logic        head_tile_start;
  logic        first_desc;
  logic        applied;
  logic        drained;
  logic        head_ready;
  logic        head_bad;
  logic        head_luma;
  logic [10:0] head_w4;
  logic [10:0] head_h4;
  logic [5:0]  head_width;
  logic [5:0]  head_height;
  logic [5:0]  head_col;
  logic [5:0]  head_row;
  logic [5:0]  sb_units;
  logic [3:0]  wide_wlog;
  logic [3:0]  wide_hlog;
  block_info_t head_info;

  assign head = desc_t'({18'd0, queue_data[read_pointer]});
  assign head_valid = queue_count != 3'd0;
  assign head_tile_start = head.tile_start | first_desc;
  assign drained = ~query_valid & ~avail_valid & ~issue_valid & ~blk_valid & ~ob_valid & ~cfl_valid
                 & pipe_idle & intake_idle & ~(|snap_pending);
  assign apply = head_valid & head_tile_start & ~applied & drained;
  assign head_ready = head_valid & (~head_tile_start | applied);

  assign head_luma = head.plane == PLANE_Y;
  assign head_w4 = head_luma ? luma_w4 : chroma_w4;
  assign head_h4 = head_luma ? luma_h4 : chroma_h4;
  assign head_width = 6'd1 << head.wlog;
  assign head_height = 6'd1 << head.hlog;
  assign head_col = head_luma ? {1'b0, head.x4[4:0]} : {2'b00, head.x4[3:0]};
  assign head_row = head_luma ? {1'b0, head.y4[4:0]} : {2'b00, head.y4[3:0]};
  assign sb_units = head_luma ? 6'd32 : 6'd16;
  assign wide_wlog = {1'b0, head.wlog};
  assign wide_hlog = {1'b0, head.hlog};

  assign head_bad = (head.wlog > 3'd4)
                  | (head.hlog > 3'd4)
                  | (wide_wlog > wide_hlog + 4'd2)
                  | (wide_hlog > wide_wlog + 4'd2)
                  | (head.mode == 4'd15)
                  | (is_directional(head.mode) & (head.delta == 3'sb100))
                  | (head.plane == 2'd3)
                  | ((head.mode == MODE_CFL) & (head_luma | (head.cfl_filter == 2'd3) | (head.wlog > 3'd3) | (head.hlog > 3'd3)))
                  | ({1'b0, head_col} + {1'b0, head_width} > {1'b0, sb_units})
                  | ({1'b0, head_row} + {1'b0, head_height} > {1'b0, sb_units})
                  | ({1'b0, head.x4} >= head_w4)
                  | ({1'b0, head.y4} >= head_h4);

  always_comb begin
    head_info.plane = head.plane;
    head_info.x4 = head.x4;
    head_info.y4 = head.y4;
    head_info.wlog = head.wlog;
    head_info.hlog = head.hlog;
    head_info.mode = head.mode;
    head_info.delta = head.delta;
    head_info.line = (head_row == 6'd0) ? 2'd0 : head.line;
    head_info.cfl_filter = head.cfl_filter;
    head_info.alpha = head.alpha;
    head_info.col = head_col[4:0];
    head_info.row = head_row[4:0];
    head_info.sbx = head_luma ? head.x4[9:5] : head.x4[8:4];
    head_info.sby = head_luma ? head.y4[9:5] : head.y4[8:4];
    head_info.top_edge = head_row == 6'd0;
    head_info.left_edge = head_col == 6'd0;
    head_info.external = head.mode == MODE_EXTERNAL;
    head_info.is_cfl = head.mode == MODE_CFL;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_desc <= 1'b1;
      applied <= 1'b0;
      err_bad <= 1'b0;
      tile_clear <= 1'b0;
    end else begin
      if (apply) begin
        first_desc <= 1'b0;
      end
      if (apply) begin
        applied <= 1'b1;
      end else if (head_pop) begin
        applied <= 1'b0;
      end
      err_bad <= head_pop & head_bad;
      tile_clear <= apply;
    end
  end

  // EXTERNAL descriptors taken and not yet in the intake queue. Their beats
  // may already return, so the intake holds a beat while one taken before it
  // is still here, and counts the beat down by one for every one that
  // leaves. That is only right if they leave in the order taken. A bad one
  // is dropped at the queue head while an earlier EXTERNAL block can still
  // be in the query, availability or issue stage or in the ob register, so
  // we report the drop only once no EXTERNAL block is left there, and the
  // next EXTERNAL descriptor waits at the queue head meanwhile. A dropped
  // one leaves the count with the pulse that reports it.
  logic take_external;
  logic drop_external;
  logic push_external;
  logic external_staged;
  logic drop_held;

  assign take_external = desc_take & (desc_data[9:6] == MODE_EXTERNAL);
  assign drop_external = head_pop & head_bad & head_info.external;
  assign push_external = ob_valid & ob_ready & ob.external;

  always_ff @(posedge clk) begin
    if (rst) begin
      ext_pending <= '0;
      ext_dropped <= 1'b0;
      drop_held <= 1'b0;
    end else begin
      ext_pending <= ext_pending + {3'd0, take_external} - {3'd0, push_external} - {3'd0, ext_dropped};
      ext_dropped <= (drop_external | drop_held) & ~external_staged;
      drop_held <= (drop_external | drop_held) & external_staged;
    end
  end

  // Query stage
  block_info_t query_info;
  logic        query_clock;
  logic        query_new_sb;
  logic        sb_switch;
  logic        sb_adjacent;
  logic [31:0] issued_row_bits;
  logic [31:0] issued_col_bits;
  logic [5:0]  query_width;
  logic [5:0]  query_height;
  logic [5:0]  query_units;
  logic [5:0]  query_size;
  logic [10:0] query_w4;
  logic [10:0] query_h4;
  logic [10:0] query_room_w;
  logic [10:0] query_room_h;
  logic [10:0] query_above_room;
  logic [10:0] query_left_room;
  logic [5:0]  query_above_limit;
  logic [5:0]  query_left_limit;
  logic [10:0] query_l0_need;

  assign head_pop = head_ready & (~query_valid | query_move) & ~(drop_held & head_info.external);
  assign query_new_sb = ~current_valid | (query_info.sbx != current_sbx) | (query_info.sby != current_sby);
  assign sb_switch = query_valid & query_new_sb & ~avail_valid & ~issue_valid & ~(|snap_pending);
  assign sb_adjacent = current_valid & (query_info.sby == current_sby) & ({1'b0, query_info.sbx} == {1'b0, current_sbx} + 6'd1);
  assign query_move = query_valid & ~query_new_sb & (~avail_valid | ~issue_valid);

  ipred_clock_gate u_query_gate (
    .clk     (clk),
    .enable  ((head_pop & ~head_bad) | rst),
    .scan_en (scan_en),
    .gclk    (query_clock)
  );

  always_ff @(posedge query_clock) begin
    query_info <= head_info;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      query_valid <= 1'b0;
    end else if (head_pop & ~head_bad) begin
      query_valid <= 1'b1;
    end else if (query_move) begin
      query_valid <= 1'b0;
    end
  end

  assign query_width = 6'd1 << query_info.wlog;
  assign query_height = 6'd1 << query_info.hlog;
  assign query_units = query_width + query_height;
  assign query_size = (query_info.plane == PLANE_Y) ? 6'd32 : 6'd16;
  assign query_w4 = (query_info.plane == PLANE_Y) ? luma_w4 : chroma_w4;
  assign query_h4 = (query_info.plane == PLANE_Y) ? luma_h4 : chroma_h4;
  assign query_room_w = query_w4 - {1'b0, query_info.x4};
  assign query_room_h = query_h4 - {1'b0, query_info.y4};
  assign query_above_room = query_info.top_edge ? query_room_w : minimum(11'(query_size - {1'b0, query_info.col}), query_room_w);
  assign query_left_room = minimum(11'(query_size - {1'b0, query_info.row}), query_room_h);
  assign query_above_limit = (query_info.y4 == 10'd0) ? 6'd0 : 6'(minimum(11'(query_units), query_above_room));
  assign query_left_limit = (query_info.x4 == 10'd0) ? 6'd0 : 6'(minimum(11'(query_units), query_left_room));
  assign query_l0_need = minimum({1'b0, query_info.x4} + 11'(query_units), query_w4);

  // Current superblock and snapshot
  logic [10:0] snap_need_luma;
  logic [10:0] snap_need_chroma;
  logic        snap_ready;
  logic [2:0]  snap_plane_ready;
  logic        superblock_clock;

  ipred_clock_gate u_superblock_gate (
    .clk     (clk),
    .enable  (sb_switch | apply | rst),
    .scan_en (scan_en),
    .gclk    (superblock_clock)
  );

  always_ff @(posedge superblock_clock) begin
    if (rst | apply) begin
      current_valid <= 1'b0;
      current_sbx <= '0;
      current_sby <= '0;
      snap_sbx <= '0;
      snap_need_luma <= '0;
      snap_need_chroma <= '0;
    end else begin
      current_valid <= 1'b1;
      current_sbx <= query_info.sbx;
      current_sby <= query_info.sby;
      snap_sbx <= query_info.sbx;
      snap_need_luma <= minimum({query_info.sbx + 6'd1, 5'd0}, luma_w4);
      snap_need_chroma <= minimum({1'b0, query_info.sbx + 6'd1, 4'd0}, chroma_w4);
    end
  end

  // Planes seen in the tile, and the plane of the block in assembly
  logic [2:0] plane_in_use;
  logic [1:0] assembly_plane;

  always_ff @(posedge clk) begin
    if (rst | apply) begin
      plane_in_use <= '0;
    end else if (head_pop & ~head_bad) begin
      plane_in_use[head.plane] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assembly_plane <= '0;
    end else if (blk_valid & blk_ready) begin
      assembly_plane <= blk_fields.plane;
    end
  end

  // One snapshot per plane, luma, Cb and Cr in turn. A plane's snapshot waits,
  // like a top-edge block, for the line-0 words of its range, unless the tile
  // has no block of that plane. It also waits until no earlier block of its
  // plane is held for or in reference assembly, because such a block may
  // still read its corner from the old snapshot.
  logic [1:0] snap_plane;
  logic       snap_go;

  for (genvar plane = 0; plane < 3; plane++) begin : g_snap_ready
    logic [10:0] need;

    assign need = (plane == 0) ? snap_need_luma : snap_need_chroma;
    assign snap_plane_ready[plane] = ~plane_in_use[plane]
                                   | (l0_rows[plane] >= current_sby)
                                   | (({1'b0, l0_rows[plane]} + 6'd1 == {1'b0, current_sby}) & (l0_x[plane][12:2] >= need));
  end

  assign snap_ready = snap_plane_ready[snap_plane];
  assign snap_go = snap_pending[snap_plane] & snap_ready
                 & ~(blk_valid & (blk_fields.plane == snap_plane))
                 & (blk_ready | (assembly_plane != snap_plane));

  always_ff @(posedge clk) begin
    if (rst | apply) begin
      snap_pending <= '0;
      snap_plane <= '0;
      snap_req <= 1'b0;
    end else begin
      if (sb_switch) begin
        snap_pending <= {3{query_info.sby != 5'd0}};
      end else if (snap_done) begin
        snap_pending[snap_plane] <= 1'b0;
      end
      if (snap_done) begin
        snap_plane <= (snap_plane == 2'd2) ? 2'd0 : snap_plane + 2'd1;
      end
      if (snap_done) begin
        snap_req <= 1'b0;
      end else if (snap_go) begin
        snap_req <= 1'b1;
      end
    end
  end

  // Availability stage
  block_info_t avail_info;
  logic        avail_clock;
  logic [31:0] avail_row_issued;
  logic [31:0] avail_col_issued;
  logic [5:0]  avail_above_limit;
  logic [5:0]  avail_left_limit;
  logic [10:0] avail_l0_need;
  logic [31:0] avail_luma_rows;
  logic [31:0] avail_luma_cols;
  logic [31:0] avail_above_bits;
  logic [31:0] avail_left_bits;
  logic [5:0]  avail_above_units;
  logic [5:0]  avail_left_units;
  logic        avail_corner_avail;
  logic        avail_missing;
  logic [31:0] avail_above_pick;
  logic [31:0] avail_left_pick;

  ipred_clock_gate u_avail_gate (
    .clk     (clk),
    .enable  (query_move | rst),
    .scan_en (scan_en),
    .gclk    (avail_clock)
  );

  always_ff @(posedge avail_clock) begin
    avail_info <= query_info;
    avail_row_issued <= issued_row_bits;
    avail_col_issued <= issued_col_bits;
    avail_above_limit <= query_above_limit;
    avail_left_limit <= query_left_limit;
    avail_l0_need <= query_l0_need;
    avail_luma_rows <= unit_span({query_info.row[3:0], 1'b0}, 6'd2 << query_info.hlog);
    avail_luma_cols <= unit_span({query_info.col[3:0], 1'b0}, 6'd2 << query_info.wlog);
    avail_above_pick <= 32'd1 << (query_info.row - 5'd1);
    avail_left_pick <= 32'd1 << (query_info.col - 5'd1);
  end

  assign avail_move = avail_valid & ~issue_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      avail_valid <= 1'b0;
    end else if (query_move) begin
      avail_valid <= 1'b1;
    end else if (avail_move) begin
      avail_valid <= 1'b0;
    end
  end

  assign avail_above_bits = (avail_info.top_edge ? 32'hffff_ffff : (avail_row_issued >> avail_info.col)) & below_mask(avail_above_limit);
  assign avail_left_bits = (avail_info.left_edge ? 32'hffff_ffff : (avail_col_issued >> avail_info.row)) & below_mask(avail_left_limit);
  assign avail_above_units = prefix_length(avail_above_bits);
  assign avail_left_units = prefix_length(avail_left_bits);
  assign avail_corner_avail = (avail_info.x4 != 10'd0) & (avail_info.y4 != 10'd0)
                            & (avail_info.top_edge | avail_info.left_edge | (|(avail_row_issued & avail_left_pick)));

  // Coding order issues the units directly left and above first
  assign avail_missing = (~avail_info.left_edge & ~avail_col_issued[avail_info.row])
                       | (~avail_info.top_edge & ~avail_row_issued[avail_info.col]);

  always_ff @(posedge clk) begin
    if (rst) begin
      err_missing <= 1'b0;
    end else begin
      err_missing <= avail_move & avail_missing;
    end
  end

  // Issue stage
  block_info_t issue_info;
  logic        issue_clock;
  logic [7:0]  issue_above_n;
  logic [7:0]  issue_left_n;
  logic        issue_corner_avail;
  logic [31:0] issue_above_mask;
  logic [31:0] issue_left_mask;
  logic [10:0] issue_l0_need;
  logic [31:0] unreturned_row_bits;
  logic [31:0] unreturned_col_bits;
  logic [31:0] left_column_bits;
  logic [31:0] avail_above_pend;
  logic [31:0] avail_left_pend;
  logic        avail_corner_pend;
  logic [64:0] avail_hits;
  logic        held_pend_clock;
  logic [31:0] held_above_pend;
  logic [31:0] held_left_pend;
  logic        held_corner_pend;
  logic [64:0] issue_hits;
  logic [31:0] issue_above_pend;
  logic [31:0] issue_left_pend;
  logic        issue_corner_pend;
  logic [31:0] issue_luma_rows;
  logic [31:0] issue_luma_cols;
  logic        avail_luma_busy;
  logic        issue_luma_busy;
  logic        cfl_busy;
  logic [4:0]  l0_rows_plane;
  logic [12:0] l0_x_plane;
  logic        l0_ok;
  logic        cfl_ok;
  logic        blk_ok;
  logic        ob_ok;

  ipred_clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (avail_move | rst),
    .scan_en (scan_en),
    .gclk    (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_info <= avail_info;
    issue_above_n <= {avail_above_units, 2'b00};
    issue_left_n <= {avail_left_units, 2'b00};
    issue_corner_avail <= avail_corner_avail;
    issue_above_mask <= below_mask(avail_above_units);
    issue_left_mask <= below_mask(avail_left_units);
    issue_l0_need <= avail_l0_need;
    issue_luma_rows <= avail_luma_rows;
    issue_luma_cols <= avail_luma_cols;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (avail_move) begin
      issue_valid <= 1'b1;
    end else if (issue) begin
      issue_valid <= 1'b0;
    end
  end

  // Pending masks. They are read from the board while the block is in the
  // availability stage, and every writeback from then until the issue
  // clears its unit, so the mask at issue matches a live read of the board
  // without the board's row select in front of the blk register. An
  // available unit inside the superblock is issued, so it is pending while
  // it is unreturned.
  assign avail_above_pend = avail_info.top_edge ? 32'd0 : (unreturned_row_bits >> avail_info.col);
  assign avail_left_pend = (avail_info.left_edge ? left_column_bits : unreturned_col_bits) >> avail_info.row;
  assign avail_corner_pend = ~avail_info.top_edge
                           & (avail_info.left_edge ? (|(left_column_bits & avail_above_pick)) : (|(unreturned_row_bits & avail_left_pick)));
  assign avail_hits = clear_hits(clr_valid, clr_plane, clr_x4, clr_y4, avail_info.plane, avail_info.x4, avail_info.y4);
  assign issue_hits = clear_hits(clr_valid, clr_plane, clr_x4, clr_y4, issue_info.plane, issue_info.x4, issue_info.y4);

  ipred_clock_gate u_held_pend_gate (
    .clk     (clk),
    .enable  (avail_move | clr_valid | rst),
    .scan_en (scan_en),
    .gclk    (held_pend_clock)
  );

  always_ff @(posedge held_pend_clock) begin
    if (avail_move) begin
      held_above_pend <= avail_above_pend & ~avail_hits[31:0];
      held_left_pend <= avail_left_pend & ~avail_hits[63:32];
      held_corner_pend <= avail_corner_pend & ~avail_hits[64];
    end else begin
      held_above_pend <= held_above_pend & ~issue_hits[31:0];
      held_left_pend <= held_left_pend & ~issue_hits[63:32];
      held_corner_pend <= held_corner_pend & ~issue_hits[64];
    end
  end

  assign issue_above_pend = held_above_pend & issue_above_mask & ~issue_hits[31:0];
  assign issue_left_pend = held_left_pend & issue_left_mask & ~issue_hits[63:32];
  assign issue_corner_pend = held_corner_pend & issue_corner_avail & ~issue_hits[64];

  // Co-located luma of the block that sits in the issue stage next cycle:
  // the one there now, or else the one that moves up. Each stage keeps its
  // block's unit ranges and has its own busy tree, so that the choice comes
  // after the trees and not in front of 64 range bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfl_busy <= 1'b1;
    end else begin
      cfl_busy <= issue_valid ? issue_luma_busy : avail_luma_busy;
    end
  end

  // Issue conditions
  always_comb begin
    case (issue_info.plane)
      2'd0:    l0_rows_plane = l0_rows[0];
      2'd1:    l0_rows_plane = l0_rows[1];
      default: l0_rows_plane = l0_rows[2];
    endcase
  end

  always_comb begin
    case (issue_info.plane)
      2'd0:    l0_x_plane = l0_x[0];
      2'd1:    l0_x_plane = l0_x[1];
      default: l0_x_plane = l0_x[2];
    endcase
  end

  assign l0_ok = ~issue_info.top_edge
               | (issue_info.y4 == 10'd0)
               | (l0_rows_plane >= issue_info.sby)
               | (({1'b0, l0_rows_plane} + 6'd1 == {1'b0, issue_info.sby}) & (l0_x_plane[12:2] >= issue_l0_need));
  assign cfl_ok = ~issue_info.is_cfl | (~cfl_busy & (~cfl_valid | cfl_ready));
  assign blk_ok = issue_info.external | ~blk_valid | blk_ready;
  assign ob_ok = ~ob_valid | ob_ready;
  assign issue = issue_valid & ~snap_pending[issue_info.plane] & l0_ok & cfl_ok & blk_ok & ob_ok;

  // EXTERNAL blocks between the queue head and the intake queue
  assign external_staged = (query_valid & query_info.external) | (avail_valid & avail_info.external)
                         | (issue_valid & issue_info.external) | (ob_valid & ob.external);

  // Block to reference assembly
  blk_t        blk_next;
  logic        blk_load;
  logic        blk_clock;
  logic        blk_pend_clock;
  logic [31:0] blk_above_pend;
  logic [31:0] blk_left_pend;
  logic        blk_corner_pend;
  logic [64:0] blk_hits;

  assign blk_load = issue & ~issue_info.external;

  ipred_clock_gate u_blk_gate (
    .clk     (clk),
    .enable  (blk_load | rst),
    .scan_en (scan_en),
    .gclk    (blk_clock)
  );

  always_comb begin
    blk_next = '0;
    blk_next.plane = issue_info.plane;
    blk_next.x4 = issue_info.x4;
    blk_next.y4 = issue_info.y4;
    blk_next.wlog = issue_info.wlog;
    blk_next.hlog = issue_info.hlog;
    blk_next.mode = issue_info.mode;
    blk_next.delta = issue_info.delta;
    blk_next.line = issue_info.line;
    blk_next.cfl_filter = issue_info.cfl_filter;
    blk_next.alpha = issue_info.alpha;
    blk_next.bit10 = act_bit10;
    blk_next.filter_en = act_filter_en;
    blk_next.top_edge = issue_info.top_edge;
    blk_next.above_n = issue_above_n;
    blk_next.left_n = issue_left_n;
    blk_next.corner_avail = issue_corner_avail;
  end

  always_ff @(posedge blk_clock) begin
    blk_fields <= blk_next;
  end

  assign blk_hits = clear_hits(clr_valid, clr_plane, clr_x4, clr_y4, blk_fields.plane, blk_fields.x4, blk_fields.y4);

  ipred_clock_gate u_blk_pend_gate (
    .clk     (clk),
    .enable  (blk_load | clr_valid | rst),
    .scan_en (scan_en),
    .gclk    (blk_pend_clock)
  );

  always_ff @(posedge blk_pend_clock) begin
    if (blk_load) begin
      blk_above_pend <= issue_above_pend;
      blk_left_pend <= issue_left_pend;
      blk_corner_pend <= issue_corner_pend;
    end else begin
      blk_above_pend <= blk_above_pend & ~blk_hits[31:0];
      blk_left_pend <= blk_left_pend & ~blk_hits[63:32];
      blk_corner_pend <= blk_corner_pend & ~blk_hits[64];
    end
  end

  always_comb begin
    blk = blk_fields;
    blk.above_pend = blk_above_pend & ~blk_hits[31:0];
    blk.left_pend = blk_left_pend & ~blk_hits[63:32];
    blk.corner_pend = blk_corner_pend & ~blk_hits[64];
  end

  // Block to the writeback intake, with its first beat position and its
  // beat count worked out here, where the issue registers are close
  logic       ob_clock;
  logic [3:0] issue_first_col;

  assign issue_first_col = 4'(({1'b0, 4'd1} << issue_info.wlog) - 5'd1);

  ipred_clock_gate u_ob_gate (
    .clk     (clk),
    .enable  (issue | rst),
    .scan_en (scan_en),
    .gclk    (ob_clock)
  );

  always_ff @(posedge ob_clock) begin
    ob.plane <= issue_info.plane;
    ob.x4 <= issue_info.x4;
    ob.y4 <= issue_info.y4;
    ob.wlog <= issue_info.wlog;
    ob.hlog <= issue_info.hlog;
    ob.external <= issue_info.external;
    ob_first_x4 <= issue_info.x4 + {6'd0, issue_first_col};
    ob_diagonal <= issue_info.x4[5:0] + {2'b00, issue_first_col} - issue_info.y4[5:0];
    ob_beats <= 9'd1 << ({1'b0, issue_info.wlog} + {1'b0, issue_info.hlog});
  end

  // Command to the CfL unit
  logic cfl_load;
  logic cfl_clock;

  assign cfl_load = issue & issue_info.is_cfl;

  ipred_clock_gate u_cfl_gate (
    .clk     (clk),
    .enable  (cfl_load | rst),
    .scan_en (scan_en),
    .gclk    (cfl_clock)
  );

  always_ff @(posedge cfl_clock) begin
    cfl.x4 <= issue_info.x4;
    cfl.y4 <= issue_info.y4;
    cfl.wlog <= issue_info.wlog;
    cfl.hlog <= issue_info.hlog;
    cfl.filter <= issue_info.cfl_filter;
  end

  // Output valids
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid <= 1'b0;
      ob_valid <= 1'b0;
      cfl_valid <= 1'b0;
    end else begin
      blk_valid <= blk_load | (blk_valid & ~blk_ready);
      ob_valid <= issue | (ob_valid & ~ob_ready);
      cfl_valid <= cfl_load | (cfl_valid & ~cfl_ready);
    end
  end

  ipred_scoreboard u_scoreboard (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .tile_clear          (apply),
    .sb_switch           (sb_switch),
    .sb_adjacent         (sb_adjacent),
    .current_valid       (current_valid),
    .current_sbx         (current_sbx),
    .current_sby         (current_sby),
    .set_valid           (query_move),
    .set_plane           (query_info.plane),
    .set_col             (query_info.col),
    .set_row             (query_info.row),
    .set_width           (query_width),
    .set_height          (query_height),
    .clr_valid           (clr_valid),
    .clr_plane           (clr_plane),
    .clr_x4              (clr_x4),
    .clr_y4              (clr_y4),
    .issued_plane        (query_info.plane),
    .issued_row          (query_info.row - 5'd1),
    .issued_col          (query_info.col - 5'd1),
    .issued_row_bits     (issued_row_bits),
    .issued_col_bits     (issued_col_bits),
    .unreturned_plane    (avail_info.plane),
    .unreturned_row_pick (avail_above_pick),
    .unreturned_col_pick (avail_left_pick),
    .unreturned_row_bits (unreturned_row_bits),
    .unreturned_col_bits (unreturned_col_bits),
    .left_column_bits    (left_column_bits),
    .avail_luma_rows     (avail_luma_rows),
    .avail_luma_cols     (avail_luma_cols),
    .avail_luma_busy     (avail_luma_busy),
    .issue_luma_rows     (issue_luma_rows),
    .issue_luma_cols     (issue_luma_cols),
    .issue_luma_busy     (issue_luma_busy)
  );

  assign idle = ~port_valid & (queue_count == 3'd0) & ~query_valid & ~avail_valid & ~issue_valid
              & ~blk_valid & ~ob_valid & ~cfl_valid & pipe_idle & intake_idle;

endmodule
