// Limay-IPRED intra predictor
module ipred
  import ipred_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [159:0] pred_data,
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [159:0] wb_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Core reset
  logic rst;

  ipred_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  // Port readies
  // The readies are registers that the core reset clears up to three clk edges after rst_n falls (one in test
  // mode), so the pin closes both ports itself and no transfer is taken at an edge that sees rst_n low.
  logic desc_ready_core;
  logic wb_ready_core;

  assign desc_ready = desc_ready_core & rst_n;
  assign wb_ready   = wb_ready_core & rst_n;

  // Configuration and status
  logic        cfg_valid;
  logic [27:0] cfg_data;
  logic        act_bit10;
  logic        act_filter_en;
  logic [12:0] act_tile_w;
  logic [12:0] act_tile_h;
  logic        cfg_pending;
  logic        reload_wait;
  logic        idle;
  logic        err_stray;
  logic        err_missing;
  logic        err_bad;
  logic [31:0] block_count;

  // Sequencer to assembly, intake and CfL
  logic    blk_valid;
  logic    blk_ready;
  blk_t    blk;
  logic    ob_valid;
  logic    ob_ready;
  oblk_t   ob;
  logic    cfl_valid;
  logic    cfl_ready;
  cflcmd_t cfl;

  // First beat of an issued block, its beat count and the EXTERNAL blocks
  // not yet issued, for the intake
  logic [9:0] ob_first_x4;
  logic [5:0] ob_diagonal;
  logic [8:0] ob_beats;
  logic [3:0] ext_pending;
  logic       ext_dropped;

  // Intake to sequencer
  logic        clr_valid;
  logic [1:0]  clr_plane;
  logic [9:0]  clr_x4;
  logic [9:0]  clr_y4;
  logic [4:0]  l0_rows [3];
  logic [12:0] l0_x [3];
  logic        intake_idle;
  logic        pipe_idle;
  logic        tile_clear;

  // Snapshot
  logic       snap_req;
  logic [4:0] snap_sbx;
  logic       snap_done;

  // Forwarded edge beats
  logic         fwd_valid;
  logic [1:0]   fwd_plane;
  logic [9:0]   fwd_x4;
  logic [9:0]   fwd_y4;
  logic [159:0] fwd_data;

  // Store writes
  logic         wr_above_valid;
  logic [5:0]   wr_above_addr;
  logic [159:0] wr_above_data;
  logic         wr_left_valid;
  logic [5:0]   wr_left_addr;
  logic [159:0] wr_left_data;
  logic         wr_cfl_valid;
  logic [7:0]   wr_cfl_addr;
  logic [159:0] wr_cfl_data;
  logic         wr_l0_valid;
  logic         wr_l0_chroma;
  logic [7:0]   wr_l0_addr;
  logic [159:0] wr_l0_data;
  logic         wr_cs_valid;
  logic [1:0]   wr_cs_plane;
  logic [5:0]   wr_cs_index;
  logic [39:0]  wr_cs_data;

  // Store reads
  logic         rd_above_req;
  logic [5:0]   rd_above_addr;
  logic         rd_above_gnt;
  logic         rd_above_rvalid;
  logic [159:0] rd_above_rdata;
  logic         rd_left_req;
  logic [5:0]   rd_left_addr;
  logic         rd_left_gnt;
  logic         rd_left_rvalid;
  logic [159:0] rd_left_rdata;
  logic         rd_l0_req;
  logic         rd_l0_chroma;
  logic [7:0]   rd_l0_addr;
  logic         rd_l0_gnt;
  logic         rd_l0_rvalid;
  logic [159:0] rd_l0_rdata;
  logic         rd_cfl_req;
  logic [7:0]   rd_cfl_addr;
  logic         rd_cfl_gnt;
  logic         rd_cfl_rvalid;
  logic [159:0] rd_cfl_rdata;
  logic [1:0]   cs_plane;
  logic [5:0]   cs_index;
  logic [39:0]  cs_data;
  logic [1:0]   sn_plane;
  logic [5:0]   sn_index;
  logic [9:0]   sn_data;

  // Prepared edges and CfL beats
  logic         edge_valid;
  logic         edge_load;
  eparam_t      edge_param;
  logic [9:0]   edge_above [EDGE_ENTRIES];
  logic [9:0]   edge_left [EDGE_ENTRIES];
  logic         asm_idle;
  logic         ac_valid;
  logic         ac_ready;
  logic [239:0] ac_data;
  logic         beat_sent;
  logic         dp_idle;

  assign pipe_idle = asm_idle & dp_idle;

  ipred_sequencer u_sequencer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready_core),
    .desc_data     (desc_data),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .blk_valid     (blk_valid),
    .blk_ready     (blk_ready),
    .blk           (blk),
    .ob_valid      (ob_valid),
    .ob_ready      (ob_ready),
    .ob            (ob),
    .ob_first_x4   (ob_first_x4),
    .ob_diagonal   (ob_diagonal),
    .ob_beats      (ob_beats),
    .ext_pending   (ext_pending),
    .ext_dropped   (ext_dropped),
    .cfl_valid     (cfl_valid),
    .cfl_ready     (cfl_ready),
    .cfl           (cfl),
    .clr_valid     (clr_valid),
    .clr_plane     (clr_plane),
    .clr_x4        (clr_x4),
    .clr_y4        (clr_y4),
    .l0_rows       (l0_rows),
    .l0_x          (l0_x),
    .intake_idle   (intake_idle),
    .pipe_idle     (pipe_idle),
    .snap_req      (snap_req),
    .snap_sbx      (snap_sbx),
    .snap_done     (snap_done),
    .tile_clear    (tile_clear),
    .act_bit10     (act_bit10),
    .act_filter_en (act_filter_en),
    .act_tile_w    (act_tile_w),
    .act_tile_h    (act_tile_h),
    .cfg_pending   (cfg_pending),
    .reload_wait   (reload_wait),
    .idle          (idle),
    .err_missing   (err_missing),
    .err_bad       (err_bad),
    .block_count   (block_count)
  );

  ipred_wb_intake u_intake (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready_core),
    .wb_data        (wb_data),
    .ob_valid       (ob_valid),
    .ob_ready       (ob_ready),
    .ob             (ob),
    .ob_first_x4    (ob_first_x4),
    .ob_diagonal    (ob_diagonal),
    .ob_beats       (ob_beats),
    .ext_pending    (ext_pending),
    .ext_dropped    (ext_dropped),
    .beat_sent      (beat_sent),
    .tile_w         (act_tile_w),
    .tile_clear     (tile_clear),
    .clr_valid      (clr_valid),
    .clr_plane      (clr_plane),
    .clr_x4         (clr_x4),
    .clr_y4         (clr_y4),
    .fwd_valid      (fwd_valid),
    .fwd_plane      (fwd_plane),
    .fwd_x4         (fwd_x4),
    .fwd_y4         (fwd_y4),
    .fwd_data       (fwd_data),
    .wr_above_valid (wr_above_valid),
    .wr_above_addr  (wr_above_addr),
    .wr_above_data  (wr_above_data),
    .wr_left_valid  (wr_left_valid),
    .wr_left_addr   (wr_left_addr),
    .wr_left_data   (wr_left_data),
    .wr_cfl_valid   (wr_cfl_valid),
    .wr_cfl_addr    (wr_cfl_addr),
    .wr_cfl_data    (wr_cfl_data),
    .wr_l0_valid    (wr_l0_valid),
    .wr_l0_chroma   (wr_l0_chroma),
    .wr_l0_addr     (wr_l0_addr),
    .wr_l0_data     (wr_l0_data),
    .wr_cs_valid    (wr_cs_valid),
    .wr_cs_plane    (wr_cs_plane),
    .wr_cs_index    (wr_cs_index),
    .wr_cs_data     (wr_cs_data),
    .l0_rows        (l0_rows),
    .l0_x           (l0_x),
    .intake_idle    (intake_idle),
    .err_stray      (err_stray)
  );

  ipred_store_ctrl u_stores (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .wr_above_valid  (wr_above_valid),
    .wr_above_addr   (wr_above_addr),
    .wr_above_data   (wr_above_data),
    .wr_left_valid   (wr_left_valid),
    .wr_left_addr    (wr_left_addr),
    .wr_left_data    (wr_left_data),
    .wr_cfl_valid    (wr_cfl_valid),
    .wr_cfl_addr     (wr_cfl_addr),
    .wr_cfl_data     (wr_cfl_data),
    .wr_l0_valid     (wr_l0_valid),
    .wr_l0_chroma    (wr_l0_chroma),
    .wr_l0_addr      (wr_l0_addr),
    .wr_l0_data      (wr_l0_data),
    .wr_cs_valid     (wr_cs_valid),
    .wr_cs_plane     (wr_cs_plane),
    .wr_cs_index     (wr_cs_index),
    .wr_cs_data      (wr_cs_data),
    .rd_above_req    (rd_above_req),
    .rd_above_addr   (rd_above_addr),
    .rd_above_gnt    (rd_above_gnt),
    .rd_above_rvalid (rd_above_rvalid),
    .rd_above_rdata  (rd_above_rdata),
    .rd_left_req     (rd_left_req),
    .rd_left_addr    (rd_left_addr),
    .rd_left_gnt     (rd_left_gnt),
    .rd_left_rvalid  (rd_left_rvalid),
    .rd_left_rdata   (rd_left_rdata),
    .rd_l0_req       (rd_l0_req),
    .rd_l0_chroma    (rd_l0_chroma),
    .rd_l0_addr      (rd_l0_addr),
    .rd_l0_gnt       (rd_l0_gnt),
    .rd_l0_rvalid    (rd_l0_rvalid),
    .rd_l0_rdata     (rd_l0_rdata),
    .rd_cfl_req      (rd_cfl_req),
    .rd_cfl_addr     (rd_cfl_addr),
    .rd_cfl_gnt      (rd_cfl_gnt),
    .rd_cfl_rvalid   (rd_cfl_rvalid),
    .rd_cfl_rdata    (rd_cfl_rdata),
    .cs_plane        (cs_plane),
    .cs_index        (cs_index),
    .cs_data         (cs_data),
    .snap_req        (snap_req),
    .snap_sbx        (snap_sbx),
    .snap_done       (snap_done),
    .sn_plane        (sn_plane),
    .sn_index        (sn_index),
    .sn_data         (sn_data)
  );

  ipred_ref_assembly u_assembly (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk             (blk),
    .rd_above_req    (rd_above_req),
    .rd_above_addr   (rd_above_addr),
    .rd_above_gnt    (rd_above_gnt),
    .rd_above_rvalid (rd_above_rvalid),
    .rd_above_rdata  (rd_above_rdata),
    .rd_left_req     (rd_left_req),
    .rd_left_addr    (rd_left_addr),
    .rd_left_gnt     (rd_left_gnt),
    .rd_left_rvalid  (rd_left_rvalid),
    .rd_left_rdata   (rd_left_rdata),
    .rd_l0_req       (rd_l0_req),
    .rd_l0_chroma    (rd_l0_chroma),
    .rd_l0_addr      (rd_l0_addr),
    .rd_l0_gnt       (rd_l0_gnt),
    .rd_l0_rvalid    (rd_l0_rvalid),
    .rd_l0_rdata     (rd_l0_rdata),
    .cs_plane        (cs_plane),
    .cs_index        (cs_index),
    .cs_data         (cs_data),
    .sn_plane        (sn_plane),
    .sn_index        (sn_index),
    .sn_data         (sn_data),
    .fwd_valid       (fwd_valid),
    .fwd_plane       (fwd_plane),
    .fwd_x4          (fwd_x4),
    .fwd_y4          (fwd_y4),
    .fwd_data        (fwd_data),
    .edge_valid      (edge_valid),
    .edge_load       (edge_load),
    .edge_param      (edge_param),
    .edge_above      (edge_above),
    .edge_left       (edge_left),
    .asm_idle        (asm_idle)
  );

  ipred_datapath #(
    .LANES (LANES)
  ) u_datapath (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .edge_valid (edge_valid),
    .edge_load  (edge_load),
    .edge_param (edge_param),
    .edge_above (edge_above),
    .edge_left  (edge_left),
    .ac_valid   (ac_valid),
    .ac_ready   (ac_ready),
    .ac_data    (ac_data),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .pred_data  (pred_data),
    .beat_sent  (beat_sent),
    .dp_idle    (dp_idle)
  );

  ipred_cfl u_cfl (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cmd_valid     (cfl_valid),
    .cmd_ready     (cfl_ready),
    .cmd           (cfl),
    .rd_cfl_req    (rd_cfl_req),
    .rd_cfl_addr   (rd_cfl_addr),
    .rd_cfl_gnt    (rd_cfl_gnt),
    .rd_cfl_rvalid (rd_cfl_rvalid),
    .rd_cfl_rdata  (rd_cfl_rdata),
    .ac_valid      (ac_valid),
    .ac_ready      (ac_ready),
    .ac_data       (ac_data)
  );

  ipred_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_data       (cfg_data),
    .st_idle        (idle),
    .st_pending     (cfg_pending),
    .st_reload      (reload_wait),
    .st_err_stray   (err_stray),
    .st_err_missing (err_missing),
    .st_err_bad     (err_bad),
    .st_block_count (block_count),
    .st_active      ({act_tile_h, act_tile_w, act_filter_en, act_bit10})
  );

endmodule
