// Neighbor store controller
//
// Five stores sit behind the SRAM wrappers: above and left on one 64-word
// macro each, line 0 on a luma and a chroma pair, and the CfL luma store on
// a third pair. Writes always go first, a read is granted only when its
// macro has no write in the cycle, and read data comes straight from the
// macros two cycles after the grant. The controller also owns the corner
// store and the corner snapshot that top-edge blocks use, which it fills
// from the line-0 store with the lowest priority.
module ipred_store_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wr_above_valid,
  input  logic [5:0]   wr_above_addr,
  input  logic [159:0] wr_above_data,
  input  logic         wr_left_valid,
  input  logic [5:0]   wr_left_addr,
  input  logic [159:0] wr_left_data,
  input  logic         wr_cfl_valid,
  input  logic [7:0]   wr_cfl_addr,
  input  logic [159:0] wr_cfl_data,
  input  logic         wr_l0_valid,
  input  logic         wr_l0_chroma,
  input  logic [7:0]   wr_l0_addr,
  input  logic [159:0] wr_l0_data,
  input  logic         wr_cs_valid,
  input  logic [1:0]   wr_cs_plane,
  input  logic [5:0]   wr_cs_index,
  input  logic [39:0]  wr_cs_data,
  input  logic         rd_above_req,
  input  logic [5:0]   rd_above_addr,
  output logic         rd_above_gnt,
  output logic         rd_above_rvalid,
  output logic [159:0] rd_above_rdata,
  input  logic         rd_left_req,
  input  logic [5:0]   rd_left_addr,
  output logic         rd_left_gnt,
  output logic         rd_left_rvalid,
  output logic [159:0] rd_left_rdata,
  input  logic         rd_l0_req,
  input  logic         rd_l0_chroma,
  input  logic [7:0]   rd_l0_addr,
  output logic         rd_l0_gnt,
  output logic         rd_l0_rvalid,
  output logic [159:0] rd_l0_rdata,
  input  logic         rd_cfl_req,
  input  logic [7:0]   rd_cfl_addr,
  output logic         rd_cfl_gnt,
  output logic         rd_cfl_rvalid,
  output logic [159:0] rd_cfl_rdata,
  input  logic [1:0]   cs_plane,
  input  logic [5:0]   cs_index,
  output logic [39:0]  cs_data,
  input  logic         snap_req,
  input  logic [4:0]   snap_sbx,
  output logic         snap_done,
  input  logic [1:0]   sn_plane,
  input  logic [5:0]   sn_index,
  output logic [9:0]   sn_data
);

  // Above store
  logic above_granted;
  logic above_returning;

  assign rd_above_gnt = rd_above_req & ~wr_above_valid;

  ipred_sram_64x160 u_above_store (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .req     (wr_above_valid | rd_above_req),
    .we      (wr_above_valid),
    .addr    (wr_above_valid ? wr_above_addr : rd_above_addr),
    .wdata   (wr_above_data),
    .rdata   (rd_above_rdata)
  );

  // Left store
  logic left_granted;
  logic left_returning;

  assign rd_left_gnt = rd_left_req & ~wr_left_valid;

  ipred_sram_64x160 u_left_store (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .req     (wr_left_valid | rd_left_req),
    .we      (wr_left_valid),
    .addr    (wr_left_valid ? wr_left_addr : rd_left_addr),
    .wdata   (wr_left_data),
    .rdata   (rd_left_rdata)
  );

  // CfL luma store
  logic cfl_granted;
  logic cfl_returning;

  assign rd_cfl_gnt = rd_cfl_req & ~wr_cfl_valid;

  ipred_sram_256x160 u_cfl_store (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .req     (wr_cfl_valid | rd_cfl_req),
    .we      (wr_cfl_valid),
    .addr    (wr_cfl_valid ? wr_cfl_addr : rd_cfl_addr),
    .wdata   (wr_cfl_data),
    .rdata   (rd_cfl_rdata)
  );

  // Line-0 stores: writes, then reads, then snapshot reads
  logic         luma_write;
  logic         chroma_write;
  logic         luma_read;
  logic         chroma_read;
  logic         snap_read;
  logic         snap_chroma;
  logic [7:0]   snap_addr;
  logic         snap_grant;
  logic         luma_snap;
  logic         chroma_snap;
  logic [159:0] luma_rdata;
  logic [159:0] chroma_rdata;
  logic         l0_granted;
  logic         l0_chroma_granted;
  logic         l0_chroma_returning;

  assign luma_write = wr_l0_valid & ~wr_l0_chroma;
  assign chroma_write = wr_l0_valid & wr_l0_chroma;
  assign luma_read = rd_l0_req & ~rd_l0_chroma;
  assign chroma_read = rd_l0_req & rd_l0_chroma;
  assign rd_l0_gnt = rd_l0_req & ~(rd_l0_chroma ? chroma_write : luma_write);
  assign snap_grant = snap_read & ~(snap_chroma ? (chroma_write | chroma_read) : (luma_write | luma_read));
  assign luma_snap = snap_grant & ~snap_chroma;
  assign chroma_snap = snap_grant & snap_chroma;

  ipred_sram_256x160 u_l0_luma (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .req     (luma_write | luma_read | luma_snap),
    .we      (luma_write),
    .addr    (luma_write ? wr_l0_addr : (luma_read ? rd_l0_addr : snap_addr)),
    .wdata   (wr_l0_data),
    .rdata   (luma_rdata)
  );

  ipred_sram_256x160 u_l0_chroma (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .req     (chroma_write | chroma_read | chroma_snap),
    .we      (chroma_write),
    .addr    (chroma_write ? wr_l0_addr : (chroma_read ? rd_l0_addr : snap_addr)),
    .wdata   (wr_l0_data),
    .rdata   (chroma_rdata)
  );

  assign rd_l0_rdata = l0_chroma_returning ? chroma_rdata : luma_rdata;

  // Read returns, two cycles after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      above_granted <= 1'b0;
      above_returning <= 1'b0;
      left_granted <= 1'b0;
      left_returning <= 1'b0;
      cfl_granted <= 1'b0;
      cfl_returning <= 1'b0;
      l0_granted <= 1'b0;
      rd_l0_rvalid <= 1'b0;
      l0_chroma_granted <= 1'b0;
      l0_chroma_returning <= 1'b0;
    end else begin
      above_granted <= rd_above_gnt;
      above_returning <= above_granted;
      left_granted <= rd_left_gnt;
      left_returning <= left_granted;
      cfl_granted <= rd_cfl_gnt;
      cfl_returning <= cfl_granted;
      l0_granted <= rd_l0_gnt;
      rd_l0_rvalid <= l0_granted;
      l0_chroma_granted <= rd_l0_chroma;
      l0_chroma_returning <= l0_chroma_granted;
    end
  end

  assign rd_above_rvalid = above_returning;
  assign rd_left_rvalid = left_returning;
  assign rd_cfl_rvalid = cfl_returning;

  // Corner store
  ipred_corner_store u_corner_store (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_valid (wr_cs_valid),
    .write_plane (wr_cs_plane),
    .write_index (wr_cs_index),
    .write_data  (wr_cs_data),
    .read_plane  (cs_plane),
    .read_index  (cs_index),
    .read_data   (cs_data)
  );

  // Snapshot reads: each request takes one plane, luma, Cb and Cr in turn,
  // and the sequencer counts the planes the same way. A plane reads its
  // eight (luma) or four (chroma) line-0 words of the superblock column.
  logic       snap_active;
  logic       snap_start;
  logic       snap_finish;
  logic [1:0] snap_plane;
  logic [3:0] snap_issued;
  logic [3:0] snap_words;
  logic [3:0] snap_group;
  logic [3:0] snap_last_group;
  logic       snap_granted;
  logic       snap_returning;
  logic [3:0] snap_granted_group;
  logic [3:0] snap_returning_group;

  assign snap_start = snap_req & ~snap_active & ~snap_done;
  assign snap_words = (snap_plane == 2'd0) ? 4'd8 : 4'd4;
  assign snap_read = snap_active & (snap_issued != snap_words);
  assign snap_chroma = snap_plane != 2'd0;
  assign snap_addr = snap_chroma ? {snap_sbx, snap_issued[1:0], snap_plane == 2'd2} : {snap_sbx, snap_issued[2:0]};
  assign snap_group = snap_chroma ? {1'b1, snap_plane == 2'd2, snap_issued[1:0]} : {1'b0, snap_issued[2:0]};
  assign snap_last_group = snap_chroma ? {1'b1, snap_plane == 2'd2, 2'd3} : 4'd7;
  assign snap_finish = snap_returning & (snap_returning_group == snap_last_group);

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_active <= 1'b0;
      snap_plane <= '0;
      snap_issued <= '0;
      snap_granted <= 1'b0;
      snap_returning <= 1'b0;
      snap_done <= 1'b0;
    end else begin
      if (snap_start) begin
        snap_active <= 1'b1;
      end else if (snap_finish) begin
        snap_active <= 1'b0;
      end
      if (snap_finish) begin
        snap_plane <= (snap_plane == 2'd2) ? 2'd0 : snap_plane + 2'd1;
      end
      if (snap_start) begin
        snap_issued <= '0;
      end else if (snap_grant) begin
        snap_issued <= snap_issued + 4'd1;
      end
      snap_granted <= snap_grant;
      snap_returning <= snap_granted;
      snap_done <= snap_finish;
    end
  end

  always_ff @(posedge clk) begin
    snap_granted_group <= snap_group;
    snap_returning_group <= snap_granted_group;
  end

  // Snapshot entries: group g of a plane holds entries 4g+1 to 4g+4, taken
  // from samples 3, 7, 11 and 15 of its line-0 word
  logic [39:0] snap_groups [16];
  logic [9:0]  snap_first  [3];

  for (genvar group = 0; group < 16; group++) begin : g_snap_group
    logic         group_clock;
    logic [39:0]  group_bits;
    logic [159:0] source;

    assign source = (group < 8) ? luma_rdata : chroma_rdata;

    ipred_clock_gate u_group_gate (
      .clk     (clk),
      .enable  ((snap_returning & (snap_returning_group == 4'(group))) | rst),
      .scan_en (scan_en),
      .gclk    (group_clock)
    );

    always_ff @(posedge group_clock) begin
      group_bits <= {source[159:150], source[119:110], source[79:70], source[39:30]};
    end

    assign snap_groups[group] = group_bits;
  end

  // Entry 0 carries the plane's last entry from the previous superblock
  for (genvar plane = 0; plane < 3; plane++) begin : g_snap_first
    localparam int LAST_GROUP = (plane == 0) ? 7 : ((plane == 1) ? 11 : 15);

    logic       first_clock;
    logic [9:0] first_bits;

    ipred_clock_gate u_first_gate (
      .clk     (clk),
      .enable  ((snap_start & (snap_plane == 2'(plane))) | rst),
      .scan_en (scan_en),
      .gclk    (first_clock)
    );

    always_ff @(posedge first_clock) begin
      first_bits <= snap_groups[LAST_GROUP][39:30];
    end

    assign snap_first[plane] = first_bits;
  end

  // Snapshot read
  logic [5:0]  sn_offset;
  logic [3:0]  sn_group;
  logic [39:0] sn_group_bits;

  assign sn_offset = sn_index - 6'd1;

  always_comb begin
    case (sn_plane)
      2'd0:    sn_group = {1'b0, sn_offset[4:2]};
      2'd1:    sn_group = {2'b10, sn_offset[3:2]};
      default: sn_group = {2'b11, sn_offset[3:2]};
    endcase
  end

  assign sn_group_bits = snap_groups[sn_group];

  always_comb begin
    if (sn_index == 6'd0) begin
      case (sn_plane)
        2'd0:    sn_data = snap_first[0];
        2'd1:    sn_data = snap_first[1];
        default: sn_data = snap_first[2];
      endcase
    end else begin
      case (sn_offset[1:0])
        2'd0:    sn_data = sn_group_bits[9:0];
        2'd1:    sn_data = sn_group_bits[19:10];
        2'd2:    sn_data = sn_group_bits[29:20];
        default: sn_data = sn_group_bits[39:30];
      endcase
    end
  end

endmodule
