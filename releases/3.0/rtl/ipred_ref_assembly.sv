// Reference assembly.
// A block is gathered into the assembled-edge register, padded into the
// padded-edge register at the next edge once every unit is in, and filtered
// or upsampled into the prepared-edge register at the edge after that. The
// prepared block is offered to the register file from there, so that only
// wires run between the two. DC and CFL blocks also wait for the DC value
// before they leave the padded-edge register.
module ipred_ref_assembly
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

  output logic         edge_valid,
  input  logic         edge_load,
  output eparam_t      edge_param,
  output logic [9:0]   edge_above [EDGE_ENTRIES],
  output logic [9:0]   edge_left [EDGE_ENTRIES],
  output logic         asm_idle
);

  // Filter entries per group of select copies, and the groups that upsampling reaches
  localparam int GROUPS      = 12;
  localparam int GROUP       = (EDGE_ENTRIES + GROUPS - 1) / GROUPS;
  localparam int NEAR_GROUPS = (33 + GROUP - 1) / GROUP;

  // Assembled-edge register
  logic        held;
  logic        gathered;
  logic        take;
  logic        pad_free;
  logic [1:0]  gather_plane;
  logic [2:0]  gather_wlog;
  logic [2:0]  gather_hlog;
  logic [3:0]  gather_mode;
  logic [2:0]  gather_delta;
  logic [1:0]  gather_line;
  logic [5:0]  gather_alpha;
  logic        gather_bit10;
  logic        gather_upsample;
  logic [3:0]  gather_strength;
  logic [31:0] above_units;
  logic [31:0] left_units;
  logic [9:0]  above_end;
  logic [9:0]  left_end;
  logic        corner_used;
  logic [9:0]  gather_above [128];
  logic [9:0]  gather_left [128];
  logic [9:0]  gather_corner;

  ipred_edge_gather u_gather (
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
    .pad_free        (pad_free),
    .take            (take),
    .held            (held),
    .gathered        (gathered),
    .plane           (gather_plane),
    .wlog            (gather_wlog),
    .hlog            (gather_hlog),
    .mode            (gather_mode),
    .delta           (gather_delta),
    .line            (gather_line),
    .alpha           (gather_alpha),
    .bit10           (gather_bit10),
    .upsample        (gather_upsample),
    .strength        (gather_strength),
    .above_units     (above_units),
    .left_units      (left_units),
    .above_end       (above_end),
    .left_end        (left_end),
    .corner_used     (corner_used),
    .above           (gather_above),
    .left            (gather_left),
    .corner          (gather_corner)
  );

  // Padded-edge register
  logic       advance;
  logic       pad_valid;
  logic       needs_dc_in;
  logic [1:0] pad_plane;
  logic [2:0] pad_wlog;
  logic [2:0] pad_hlog;
  logic [3:0] pad_mode;
  logic [2:0] pad_delta;
  logic [1:0] pad_line;
  logic [5:0] pad_alpha;
  logic       pad_bit10;
  logic       pad_upsample;
  logic       needs_dc;
  logic [3:0] above_strength [GROUPS];
  logic [3:0] left_strength [GROUPS];
  logic       above_upsample [NEAR_GROUPS];
  logic       left_upsample [NEAR_GROUPS];
  logic       above_deep [NEAR_GROUPS];
  logic       left_deep [NEAR_GROUPS];
  logic [9:0] pad_above [128];
  logic [9:0] pad_left [128];
  logic [9:0] pad_corner;

  ipred_edge_pad #(
    .GROUPS      (GROUPS),
    .NEAR_GROUPS (NEAR_GROUPS)
  ) u_pad (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .gathered         (gathered),
    .advance          (advance),
    .take             (take),
    .pad_free         (pad_free),
    .pad_valid        (pad_valid),
    .gather_plane     (gather_plane),
    .gather_wlog      (gather_wlog),
    .gather_hlog      (gather_hlog),
    .gather_mode      (gather_mode),
    .gather_delta     (gather_delta),
    .gather_line      (gather_line),
    .gather_alpha     (gather_alpha),
    .gather_bit10     (gather_bit10),
    .gather_upsample  (gather_upsample),
    .gather_strength  (gather_strength),
    .above_units      (above_units),
    .left_units       (left_units),
    .above_end        (above_end),
    .left_end         (left_end),
    .corner_used      (corner_used),
    .gather_above     (gather_above),
    .gather_left      (gather_left),
    .gather_corner    (gather_corner),
    .needs_dc_in      (needs_dc_in),
    .plane            (pad_plane),
    .wlog             (pad_wlog),
    .hlog             (pad_hlog),
    .mode             (pad_mode),
    .delta            (pad_delta),
    .line             (pad_line),
    .alpha            (pad_alpha),
    .bit10            (pad_bit10),
    .upsample         (pad_upsample),
    .needs_dc         (needs_dc),
    .above_strength   (above_strength),
    .left_strength    (left_strength),
    .above_upsample   (above_upsample),
    .left_upsample    (left_upsample),
    .above_deep       (above_deep),
    .left_deep        (left_deep),
    .above            (pad_above),
    .left             (pad_left),
    .corner           (pad_corner)
  );

  // DC value
  logic [9:0] dc;
  logic       dc_done;

  ipred_dc u_dc (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .start   (take & needs_dc_in),
    .wlog    (pad_wlog),
    .hlog    (pad_hlog),
    .above   (pad_above),
    .left    (pad_left),
    .dc      (dc),
    .done    (dc_done)
  );

  // Prepared-edge register. It loads only when empty, so the register
  // file's strobe reaches none of its clock gates. The DC value is copied
  // along, because the next block restarts the DC unit.
  logic       prepared_valid;
  logic       leave;
  logic       param_clk;
  logic [1:0] prepared_plane;
  logic [2:0] prepared_wlog;
  logic [2:0] prepared_hlog;
  logic [3:0] prepared_mode;
  logic [2:0] prepared_delta;
  logic [1:0] prepared_line;
  logic [5:0] prepared_alpha;
  logic       prepared_bit10;
  logic       prepared_upsampled;
  logic [9:0] prepared_dc;

  assign advance = pad_valid & !prepared_valid & (!needs_dc | dc_done);
  assign leave   = prepared_valid & edge_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      prepared_valid <= 1'b0;
    end else if (advance) begin
      prepared_valid <= 1'b1;
    end else if (leave) begin
      prepared_valid <= 1'b0;
    end
  end

  ipred_edge_filter #(
    .GROUPS      (GROUPS),
    .NEAR_GROUPS (NEAR_GROUPS)
  ) u_filter (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .load           (advance),
    .above_strength (above_strength),
    .left_strength  (left_strength),
    .above_upsample (above_upsample),
    .left_upsample  (left_upsample),
    .above_deep     (above_deep),
    .left_deep      (left_deep),
    .above          (pad_above),
    .left           (pad_left),
    .corner         (pad_corner),
    .edge_above     (edge_above),
    .edge_left      (edge_left)
  );

  ipred_clock_gate u_param_gate (
    .clk     (clk),
    .enable  (advance | rst),
    .scan_en (scan_en),
    .gclk    (param_clk)
  );

  always_ff @(posedge param_clk) begin
    prepared_plane     <= pad_plane;
    prepared_wlog      <= pad_wlog;
    prepared_hlog      <= pad_hlog;
    prepared_mode      <= pad_mode;
    prepared_delta     <= pad_delta;
    prepared_line      <= pad_line;
    prepared_alpha     <= pad_alpha;
    prepared_bit10     <= pad_bit10;
    prepared_upsampled <= pad_upsample;
    prepared_dc        <= dc;
  end

  assign edge_param.plane     = prepared_plane;
  assign edge_param.wlog      = prepared_wlog;
  assign edge_param.hlog      = prepared_hlog;
  assign edge_param.mode      = prepared_mode;
  assign edge_param.delta     = prepared_delta;
  assign edge_param.line      = prepared_line;
  assign edge_param.alpha     = prepared_alpha;
  assign edge_param.bit10     = prepared_bit10;
  assign edge_param.upsampled = prepared_upsampled;
  assign edge_param.dc        = prepared_dc;

  // The prepared corner is entry 0 of either edge
  assign edge_param.corner = edge_above[0];

  assign edge_valid = prepared_valid;
  assign asm_idle   = !held & !pad_valid & !prepared_valid;

endmodule
