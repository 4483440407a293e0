`timescale 1ns/1ps

// Self-checking top-level testbench for ipred. It stands in for the block's
// neighbours: a descriptor source, the reconstruction block and an AHB-Lite
// master. Every prediction beat is compared with the case file, the
// reconstruction model returns prediction plus residual in beat order, and the
// registers are checked against the interface document. Each run is chosen
// with +test=NAME; +case=NAME and +seed=N override the run's defaults.
module ipred_tb;
  import ipred_pkg::*;

  localparam int LANES = 8;
  localparam int MAX_RECORDS = 65536;

  // Writeback delay of a block that its case marks to be held back
  localparam int HOLD_LATENCY = 100;

  // Case records
  localparam logic [7:0] REC_END = 8'h00;
  localparam logic [7:0] REC_CONFIG = 8'h01;
  localparam logic [7:0] REC_DESC = 8'h02;
  localparam logic [7:0] REC_PRED = 8'h03;
  localparam logic [7:0] REC_RESID = 8'h04;
  localparam logic [7:0] REC_RECON = 8'h05;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_TILE_WIDTH = 12'h008;
  localparam logic [11:0] REG_TILE_HEIGHT = 12'h00C;
  localparam logic [11:0] REG_COMMIT = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_ERROR = 12'h018;
  localparam logic [11:0] REG_BLOCK_COUNT = 12'h01C;
  localparam logic [11:0] REG_ACTIVE_CONFIG = 12'h020;
  localparam logic [11:0] REG_ACTIVE_TILE = 12'h024;
  localparam logic [11:0] REG_REVISION = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h4950_5244;

  // Each release's design file defines IPRED_REVISION, the REVISION value of its register map
  localparam logic [31:0] REVISION_VALUE = `IPRED_REVISION;

  // Configuration word {tile_h[12:0], tile_w[12:0], filter_en, bit10}
  localparam logic [27:0] CFG_DEFAULT = {13'h1000, 13'h1000, 1'b1, 1'b0};

  localparam int ERR_STRAY = 0;
  localparam int ERR_MISSING = 1;
  localparam int ERR_BAD = 2;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_RELOAD = 2;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // Bad tile start: mode 15 at (0, 0), used to apply a pending commit
  localparam logic [63:0] PROBE_DESC = (64'd1 << 45) | (64'd15 << 6);

  // Inputs change shortly after the clock edge. Verilator commits a
  // process's nonblocking assignments before the design's flops sample, so
  // an input driven exactly at the edge would be taken one cycle early.
  localparam realtime DRIVE_DELAY = 0.05;

  // Test threads resume a little after each clk edge, once the port models
  // have sampled it and updated the expected values. Resuming at the edge
  // itself leaves the order of the two up to the simulator.
  localparam realtime SETTLE_DELAY = 0.02;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = '0;
  logic         pred_valid;
  logic         pred_ready = 1'b0;
  logic [159:0] pred_data;
  logic         wb_valid = 1'b0;
  logic         wb_ready;
  logic [159:0] wb_data = '0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = HTRANS_IDLE;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ipred dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .pred_data  (pred_data),
    .wb_valid   (wb_valid),
    .wb_ready   (wb_ready),
    .wb_data    (wb_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  real clk_period_ns = 0.941;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.941;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // hclk starts at an odd phase so that the two clocks never line up
  initial begin
    #0.613;
    forever begin
      hclk = ~hclk;
      #1.0;
    end
  end

  // Run options
  string test_name = "";
  string case_name = "";
  int seed = 1;
  int desc_gap_pct = 0;
  int pred_ready_pct = 100;
  int pred_burst_pct = 0;
  int pred_burst_left = 0;
  int wb_lat_min = 0;
  int wb_lat_max = 0;
  int wb_gap_pct = 0;
  int slow_lat_min = 0;
  int slow_lat_max = 0;
  bit slow_at_sb_edges = 1'b0;

  int unsigned rng_desc = 32'h1;
  int unsigned rng_pred = 32'h2;
  int unsigned rng_wb = 32'h3;
  int unsigned rng_ahb = 32'h4;

  // Case contents
  logic [167:0] mem [MAX_RECORDS];
  int n_items = 0;
  bit item_is_config [MAX_RECORDS];
  int item_ref [MAX_RECORDS];
  int n_blocks = 0;
  int blk_item [MAX_RECORDS];
  logic [63:0] blk_desc [MAX_RECORDS];
  logic [27:0] blk_config [MAX_RECORDS];
  bit blk_bad [MAX_RECORDS];
  bit blk_external [MAX_RECORDS];
  bit blk_predicted [MAX_RECORDS];
  int blk_beats [MAX_RECORDS];
  int blk_pred_first [MAX_RECORDS];
  int blk_wb_first [MAX_RECORDS];
  bit blk_missing [MAX_RECORDS];
  bit blk_slow [MAX_RECORDS];
  bit blk_hold [MAX_RECORDS];
  bit blk_drain [MAX_RECORDS];
  int blk_pace [MAX_RECORDS];
  int blk_need_wb [MAX_RECORDS];
  int blk_prev [MAX_RECORDS];
  int n_pred = 0;
  int pred_rec [MAX_RECORDS];
  int pred_blk [MAX_RECORDS];
  int n_wb = 0;
  bit wb_is_recon [MAX_RECORDS];
  int wb_ref [MAX_RECORDS];
  int wb_blk [MAX_RECORDS];
  int n_configs = 0;
  logic [27:0] first_config = '0;
  bit case_has_bad = 1'b0;
  bit case_has_missing = 1'b0;

  // Traffic state, counted since the case last (re)started
  int cycle = 0;
  int rst_low_edges = 0;
  int taken_blocks = 0;
  int pred_ptr = 0;
  int pred_end = 0;
  int wb_ptr = 0;
  int wb_end = 0;
  int desc_since_rst = 0;
  int desc_transfers = 0;
  int offer_mark = 0;
  int desc_cur_blk = -1;
  int present_blk = -1;
  int last_progress = 0;
  logic [159:0] got_data [MAX_RECORDS];
  int got_cycle [MAX_RECORDS];
  int blk_take_cycle [MAX_RECORDS];
  int blk_take_transfer [MAX_RECORDS];
  int blk_present_cycle [MAX_RECORDS];
  int blk_first_beat_cycle [MAX_RECORDS];
  int blk_last_beat_cycle [MAX_RECORDS];
  int wb_accept_cycle [MAX_RECORDS];
  bit pred_stalled = 1'b0;
  logic [159:0] pred_held = '0;
  int wb_due = 0;
  int wb_due_for = -1;
  bit wb_offer_stray = 1'b0;
  int stray_pending = 0;
  int strays_taken = 0;
  bit wb_garbage_in_reset = 1'b0;

  // Beats owed for crafted EXTERNAL blocks, which are not in the case; the
  // reconstruction model returns them with random samples once released
  int loose_pending = 0;
  bit loose_hold = 1'b0;
  bit wb_offer_loose = 1'b0;
  int crafted_beats = 0;
  bit stray_after_desc = 1'b0;

  // The intake's buffer fills only behind a beat that waits for an EXTERNAL
  // block to be issued. The bench cannot see the issue, so it counts an
  // EXTERNAL descriptor as unissued until a block taken after it is presented.
  int rst_high_edges = 0;
  bit core_reset_acted = 1'b0;
  bit ext_unsure = 1'b0;
  int ext_unsure_mark = 0;

  // Expected register state
  logic [2:0] exp_err = '0;
  logic [2:0] err_unsure = '0;
  int err_event_cycle [3] = '{-100000, -100000, -100000};
  logic [27:0] exp_active = CFG_DEFAULT;
  logic [27:0] exp_pending = CFG_DEFAULT;
  bit pending_valid = 1'b0;
  logic [27:0] last_commit = CFG_DEFAULT;
  bit host_released = 1'b1;

  // Stream control
  bit stream_done = 1'b1;
  bit stream_abort = 1'b0;
  bit stream_paused = 1'b0;
  int stream_pause_block = -1;
  bit first_without_tile_start = 1'b0;

  int err_count = 0;
  bit ahb_checks_on = 1'b0;
  bit ahb_busy = 1'b0;

  // Reporting
  function automatic void fail_now(input string msg);
    $display("BENCH FAIL: %s (at %0t ps, cycle %0d)", msg, $time, cycle);
    $finish;
  endfunction

  function automatic void error(input string msg);
    err_count++;
    $display("ERROR: %s (at %0t ps, cycle %0d)", msg, $time, cycle);
    if (err_count >= 10) begin
      fail_now("stopping after 10 errors");
    end
  endfunction

  function automatic void finish_run();
    if (err_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", err_count);
    end
    $finish;
  endfunction

  // Random numbers, one stream per port so that each port's pattern
  // depends only on the seed
  function automatic int unsigned next_rand(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    if (percent <= 0) begin
      return 1'b0;
    end
    if (percent >= 100) begin
      return 1'b1;
    end
    return (next_rand(state) % 100) < percent;
  endfunction

  function automatic int pick(inout int unsigned state, input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_rand(state) % (high - low + 1));
  endfunction

  function automatic logic [159:0] random_beat(inout int unsigned state);
    logic [159:0] beat;
    for (int i = 0; i < 5; i++) begin
      beat[32*i +: 32] = next_rand(state);
    end
    return beat;
  endfunction

  // Configuration words
  function automatic logic [27:0] config_of(input logic [159:0] payload);
    return {payload[60:48], payload[28:16], payload[1], payload[0]};
  endfunction

  function automatic logic [31:0] config_reg(input logic [27:0] cfg);
    return {30'd0, cfg[1:0]};
  endfunction

  function automatic logic [31:0] tile_reg(input logic [27:0] cfg);
    return {3'd0, cfg[27:15], 3'd0, cfg[14:2]};
  endfunction

  // Every field differs from cfg and the tile stays legal
  function automatic logic [27:0] other_config(input logic [27:0] cfg);
    logic [12:0] width;
    logic [12:0] height;
    width = 13'd4104 - cfg[14:2];
    height = 13'd4104 - cfg[27:15];
    return {height, width, ~cfg[1], ~cfg[0]};
  endfunction

  function automatic string config_text(input logic [27:0] cfg);
    return $sformatf("%0dx%0d bit10=%0d filter_en=%0d", cfg[14:2], cfg[27:15], cfg[0], cfg[1]);
  endfunction

  // Block geometry
  function automatic int sb_size(input logic [1:0] plane);
    return (plane == PLANE_Y) ? 128 : 64;
  endfunction

  function automatic int plane_width(input logic [1:0] plane, input logic [27:0] cfg);
    return (plane == PLANE_Y) ? int'(cfg[14:2]) : int'(cfg[14:2]) / 2;
  endfunction

  function automatic int plane_height(input logic [1:0] plane, input logic [27:0] cfg);
    return (plane == PLANE_Y) ? int'(cfg[27:15]) : int'(cfg[27:15]) / 2;
  endfunction

  function automatic string desc_text(input logic [63:0] d);
    desc_t f;
    f = desc_t'(d);
    return $sformatf("plane %0d (%0d,%0d) %0dx%0d mode %0d delta %0d line %0d", f.plane, 4 * f.x4, 4 * f.y4,
                     4 << f.wlog, 4 << f.hlog, f.mode, f.delta, f.line);
  endfunction

  // Descriptor checks of the specification's block section
  function automatic bit descriptor_is_bad(input logic [63:0] d, input logic [27:0] cfg);
    desc_t f;
    int width;
    int height;
    int sbs;
    int x0;
    int y0;
    f = desc_t'(d);
    if (f.wlog > 3'd4 || f.hlog > 3'd4) begin
      return 1'b1;
    end
    if (int'(f.wlog) - int'(f.hlog) > 2 || int'(f.hlog) - int'(f.wlog) > 2) begin
      return 1'b1;
    end
    if (f.mode == 4'd15) begin
      return 1'b1;
    end
    if (is_directional(f.mode) && f.delta == 3'sb100) begin
      return 1'b1;
    end
    if (f.plane == 2'd3) begin
      return 1'b1;
    end
    width = 4 << f.wlog;
    height = 4 << f.hlog;
    if (f.mode == MODE_CFL && (f.plane == PLANE_Y || f.cfl_filter == 2'd3 || width > 32 || height > 32)) begin
      return 1'b1;
    end
    sbs = sb_size(f.plane);
    x0 = 4 * int'(f.x4);
    y0 = 4 * int'(f.y4);
    if (x0 % sbs + width > sbs || y0 % sbs + height > sbs) begin
      return 1'b1;
    end
    if (x0 >= plane_width(f.plane, cfg) || y0 >= plane_height(f.plane, cfg)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Unit of beat i in the beat order: right column, bottom row, the rest
  function automatic void beat_unit(input int columns, input int rows, input int i, output int bx, output int by);
    int rest;
    if (i < rows) begin
      bx = columns - 1;
      by = i;
    end else if (i < rows + columns - 1) begin
      bx = i - rows;
      by = rows - 1;
    end else begin
      rest = i - (rows + columns - 1);
      bx = rest % (columns - 1);
      by = rest / (columns - 1);
    end
  endfunction

  function automatic logic [159:0] reconstruct(input logic [159:0] pred, input logic [159:0] resid,
                                               input bit bit10);
    logic [159:0] beat;
    int maxval;
    int value;
    maxval = bit10 ? 1023 : 255;
    for (int s = 0; s < 16; s++) begin
      value = int'(pred[10*s +: 10]) + int'($signed(resid[10*s +: 10]));
      if (value < 0) begin
        value = 0;
      end
      if (value > maxval) begin
        value = maxval;
      end
      beat[10*s +: 10] = 10'(value);
    end
    return beat;
  endfunction

  // Case loading
  task automatic load_case(input string name);
    string path;
    logic [7:0] kind;
    logic [159:0] payload;
    logic [27:0] cfg;
    desc_t f;
    int r;
    int b;
    int want;
    n_items = 0;
    n_blocks = 0;
    n_pred = 0;
    n_wb = 0;
    n_configs = 0;
    case_has_bad = 1'b0;
    case_has_missing = 1'b0;
    for (int i = 0; i < MAX_RECORDS; i++) begin
      mem[i] = {8'hFF, 160'd0};
    end
    path = {"tests/cases/", name, ".hex"};
    $readmemh(path, mem);
    if (mem[0][167:160] != REC_CONFIG) begin
      fail_now($sformatf("case file %s is missing, unreadable or does not start with a CONFIG record", path));
    end
    r = 0;
    cfg = '0;
    forever begin
      if (r >= MAX_RECORDS) begin
        fail_now($sformatf("%s has no END record", path));
      end
      kind = mem[r][167:160];
      payload = mem[r][159:0];
      if (kind == REC_END) begin
        break;
      end else if (kind == REC_CONFIG) begin
        cfg = config_of(payload);
        if (n_configs == 0) begin
          first_config = cfg;
        end
        n_configs++;
        item_is_config[n_items] = 1'b1;
        item_ref[n_items] = r;
        n_items++;
        r++;
      end else if (kind == REC_DESC) begin
        b = n_blocks;
        f = desc_t'(payload[63:0]);
        blk_item[b] = n_items;
        item_is_config[n_items] = 1'b0;
        item_ref[n_items] = b;
        n_items++;
        blk_desc[b] = payload[63:0];
        blk_config[b] = cfg;
        blk_predicted[b] = payload[64];
        blk_external[b] = payload[65];
        blk_bad[b] = payload[66];
        blk_hold[b] = payload[67];
        blk_drain[b] = payload[68];
        blk_pace[b] = int'(payload[79:72]);
        blk_beats[b] = int'(payload[95:80]);
        blk_pred_first[b] = n_pred;
        blk_wb_first[b] = n_wb;
        if (blk_bad[b] != descriptor_is_bad(payload[63:0], cfg)) begin
          fail_now($sformatf("record %0d: bad flag %0d disagrees with the descriptor rules for %s", r, blk_bad[b],
                             desc_text(payload[63:0])));
        end
        want = blk_bad[b] ? 0 : (1 << f.wlog) * (1 << f.hlog);
        if (blk_beats[b] != want || (blk_bad[b] && (blk_predicted[b] || blk_external[b])) ||
            (!blk_bad[b] && blk_predicted[b] == blk_external[b]) ||
            (!blk_bad[b] && blk_external[b] != (f.mode == MODE_EXTERNAL))) begin
          fail_now($sformatf("record %0d: inconsistent flags or beat count %0d for %s", r, blk_beats[b],
                             desc_text(payload[63:0])));
        end
        case_has_bad |= blk_bad[b];
        r++;
        for (int i = 0; i < blk_beats[b]; i++) begin
          if (blk_predicted[b]) begin
            if (mem[r][167:160] != REC_PRED || mem[r+1][167:160] != REC_RESID) begin
              fail_now($sformatf("record %0d: expected PRED and RESID for beat %0d of block %0d", r, i, b));
            end
            pred_rec[n_pred] = r;
            pred_blk[n_pred] = b;
            wb_is_recon[n_wb] = 1'b0;
            wb_ref[n_wb] = n_pred;
            n_pred++;
            r += 2;
          end else begin
            if (mem[r][167:160] != REC_RECON) begin
              fail_now($sformatf("record %0d: expected RECON for beat %0d of block %0d", r, i, b));
            end
            wb_is_recon[n_wb] = 1'b1;
            wb_ref[n_wb] = r;
            r++;
          end
          wb_blk[n_wb] = b;
          n_wb++;
        end
        n_blocks++;
      end else begin
        fail_now($sformatf("record %0d has type %02h where CONFIG, DESC or END was expected", r, kind));
      end
    end
    if (n_blocks == 0) begin
      fail_now($sformatf("%s has no block", path));
    end
    derive_block_facts();
    $display("case %s: %0d records, %0d blocks, %0d prediction beats, %0d writeback beats, %0d tiles", name, r + 1,
             n_blocks, n_pred, n_wb, n_configs);
  endtask

  // Missing neighbours, superblock edges and the beat each block waits for
  function automatic void derive_block_facts();
    logic [31:0] issued [3][32];
    desc_t f;
    desc_t g;
    int sbs;
    int x0;
    int y0;
    int width;
    int height;
    int ux;
    int uy;
    int sb_x;
    int sb_y;
    int cur_x;
    int cur_y;
    int prev;
    int bx;
    int by;
    int px;
    int py;
    int reach;
    bit hit;
    cur_x = -1;
    cur_y = -1;
    prev = -1;
    for (int b = 0; b < n_blocks; b++) begin
      blk_missing[b] = 1'b0;
      blk_slow[b] = 1'b0;
      blk_need_wb[b] = -1;
      blk_prev[b] = -1;
      if (blk_bad[b]) begin
        continue;
      end
      f = desc_t'(blk_desc[b]);
      sbs = sb_size(f.plane);
      x0 = 4 * int'(f.x4);
      y0 = 4 * int'(f.y4);
      width = 4 << f.wlog;
      height = 4 << f.hlog;
      sb_x = x0 / sbs;
      sb_y = y0 / sbs;
      blk_slow[b] = (x0 % sbs + width == sbs) || (y0 % sbs + height == sbs);

      // new superblock or tile
      if (f.tile_start || sb_x != cur_x || sb_y != cur_y) begin
        for (int p = 0; p < 3; p++) begin
          for (int j = 0; j < 32; j++) begin
            issued[p][j] = '0;
          end
        end
        cur_x = sb_x;
        cur_y = sb_y;
        if (f.tile_start) begin
          prev = -1;
        end
      end

      // neighbours that coding order guarantees
      ux = (x0 % sbs) / 4;
      uy = (y0 % sbs) / 4;
      if (x0 % sbs != 0 && !issued[f.plane][uy][ux-1]) begin
        blk_missing[b] = 1'b1;
      end
      if (y0 % sbs != 0 && !issued[f.plane][uy-1][ux]) begin
        blk_missing[b] = 1'b1;
      end
      case_has_missing |= blk_missing[b];

      // last beat of the previous block inside this block's reach
      blk_prev[b] = prev;
      if (prev >= 0 && blk_predicted[b]) begin
        g = desc_t'(blk_desc[prev]);
        if (g.plane == f.plane && (4 * int'(g.x4)) / sbs == sb_x && (4 * int'(g.y4)) / sbs == sb_y) begin
          reach = width + height;
          for (int i = 0; i < blk_beats[prev]; i++) begin
            beat_unit(1 << g.wlog, 1 << g.hlog, i, bx, by);
            px = 4 * (int'(g.x4) + bx);
            py = 4 * (int'(g.y4) + by);
            hit = 1'b0;
            if (y0 > 0 && py == y0 - 4 && px >= x0 - 4 && px < x0 + reach) begin
              hit = 1'b1;
            end
            if (x0 > 0 && px == x0 - 4 && py >= y0 - 4 && py < y0 + reach) begin
              hit = 1'b1;
            end
            if (px >= plane_width(f.plane, blk_config[b]) || py >= plane_height(f.plane, blk_config[b])) begin
              hit = 1'b0;
            end
            if (hit) begin
              blk_need_wb[b] = blk_wb_first[prev] + i;
            end
          end
        end
      end

      for (int j = 0; j < height / 4; j++) begin
        for (int i = 0; i < width / 4; i++) begin
          issued[f.plane][uy+j][ux+i] = 1'b1;
        end
      end
      prev = b;
    end
  endfunction

  // Expected error flags; an event close to an hresetn may or may not survive it
  function automatic void note_error_event(input int bit_index);
    exp_err[bit_index] = 1'b1;
    err_unsure[bit_index] = !host_released;
    err_event_cycle[bit_index] = cycle;
  endfunction

  function automatic void expect_errors_cleared(input logic [2:0] mask);
    exp_err &= ~mask;
    err_unsure &= ~mask;
  endfunction

  function automatic void host_reset_expectations();
    for (int i = 0; i < 3; i++) begin
      err_unsure[i] = (cycle - err_event_cycle[i]) < 400;
    end
    exp_err = '0;
    last_commit = CFG_DEFAULT;
  endfunction

  function automatic void restart_case();
    taken_blocks = 0;
    pred_ptr = 0;
    pred_end = 0;
    wb_ptr = 0;
    wb_end = 0;
    wb_due_for = -1;
    present_blk = -1;
  endfunction

  function automatic void take_block(input int b);
    if (b != taken_blocks) begin
      error($sformatf("bench fault: block %0d offered while %0d was next", b, taken_blocks));
    end
    taken_blocks = b + 1;
    blk_take_cycle[b] = cycle;
    blk_take_transfer[b] = desc_transfers;
    if (blk_bad[b]) begin
      note_error_event(ERR_BAD);
    end else begin
      if (blk_predicted[b]) begin
        pred_end = blk_pred_first[b] + blk_beats[b];
      end
      wb_end = blk_wb_first[b] + blk_beats[b];
      if (blk_missing[b]) begin
        note_error_event(ERR_MISSING);
      end
    end
  endfunction

  function automatic void check_beat();
    int b;
    int beat;
    int bx;
    int by;
    desc_t f;
    logic [159:0] want;
    if (pred_ptr >= pred_end) begin
      error($sformatf("prediction beat %h with no beat outstanding (%0d of the case taken)", pred_data, pred_ptr));
      return;
    end
    b = pred_blk[pred_ptr];
    want = mem[pred_rec[pred_ptr]][159:0];
    if (pred_data !== want) begin
      f = desc_t'(blk_desc[b]);
      beat = pred_ptr - blk_pred_first[b];
      beat_unit(1 << f.wlog, 1 << f.hlog, beat, bx, by);
      for (int s = 0; s < 16; s++) begin
        if (pred_data[10*s +: 10] !== want[10*s +: 10]) begin
          error($sformatf("block %0d (%s) beat %0d, unit (%0d,%0d), sample %0d: got %0d, expected %0d", b,
                          desc_text(blk_desc[b]), beat, bx, by, s, pred_data[10*s +: 10], want[10*s +: 10]));
          break;
        end
      end
    end
    got_data[pred_ptr] = pred_data;
    got_cycle[pred_ptr] = cycle;
    if (pred_ptr == blk_pred_first[b]) begin
      blk_first_beat_cycle[b] = cycle;
    end
    blk_last_beat_cycle[b] = cycle;
    pred_ptr++;
  endfunction

  function automatic int wb_latency(input int b);
    if (blk_hold[b]) begin
      return HOLD_LATENCY;
    end
    if (slow_at_sb_edges && blk_slow[b]) begin
      return pick(rng_wb, slow_lat_min, slow_lat_max);
    end
    return pick(rng_wb, wb_lat_min, wb_lat_max);
  endfunction

  function automatic logic [159:0] wb_value(input int n);
    int p;
    if (wb_is_recon[n]) begin
      return mem[wb_ref[n]][159:0];
    end
    p = wb_ref[n];
    return reconstruct(got_data[p], mem[pred_rec[p] + 1][159:0], blk_config[wb_blk[n]][0]);
  endfunction

  task automatic clk_tick();
    @(posedge clk);
    #(SETTLE_DELAY);
  endtask

  // Port models of the neighbours, all sampled on the same clk edge
  always @(posedge clk) begin : port_models
    int b;
    int n;
    int ready_cycle;
    bit available;
    bit holding;

    // core reset: no descriptor or writeback is taken at an edge that sees
    // rst_n low, once the power-up reset has acted; pred_valid is low after
    // the two-stage synchronizer, and in test mode the reset comes straight
    // from the pin
    if (!rst_n) begin
      rst_low_edges = rst_low_edges + 1;
      rst_high_edges = 0;
      ext_unsure = 1'b0;
    end else begin
      rst_low_edges = 0;
      rst_high_edges = rst_high_edges + 1;
    end
    if (rst_low_edges >= 4) begin
      core_reset_acted = 1'b1;
    end
    if (rst_low_edges >= 1 && core_reset_acted) begin
      if (desc_ready !== 1'b0) begin
        error($sformatf("desc_ready high at edge %0d of rst_n", rst_low_edges));
      end
      if (wb_ready !== 1'b0) begin
        error($sformatf("wb_ready high at edge %0d of rst_n", rst_low_edges));
      end
    end
    if (rst_low_edges >= (scan_mode ? 2 : 4)) begin
      if (pred_valid !== 1'b0) begin
        error("pred_valid high during rst_n");
      end
    end

    // writeback buffer empty: the synchronized reset has been released and
    // no beat can be waiting for an EXTERNAL block
    if (rst_high_edges >= 4 && !ext_unsure && wb_ready !== 1'b1) begin
      error("wb_ready low while no writeback beat can be waiting in the intake");
    end

    // descriptor port
    if (rst_n && desc_valid && desc_ready) begin
      desc_since_rst++;
      desc_transfers++;
      last_progress = cycle;
      if (desc_data[9:6] == MODE_EXTERNAL) begin
        ext_unsure = 1'b1;
        ext_unsure_mark = desc_transfers;
      end
      if (desc_cur_blk >= 0) begin
        take_block(desc_cur_blk);
      end else if (desc_cur_blk == -2) begin
        loose_pending += crafted_beats;
      end else begin
        note_error_event(ERR_BAD);
      end
      if (stray_after_desc) begin
        stray_after_desc = 1'b0;
        stray_pending++;
      end
      if ((desc_data[45] || desc_since_rst == 1) && pending_valid) begin
        exp_active = exp_pending;
        pending_valid = 1'b0;
      end
    end

    // first beat of a block presented
    if (rst_n && pred_valid && pred_ptr < pred_end) begin
      b = pred_blk[pred_ptr];
      if (pred_ptr == blk_pred_first[b] && present_blk != b) begin
        present_blk = b;
        blk_present_cycle[b] = cycle - 1;
        if (blk_take_transfer[b] > ext_unsure_mark) begin
          ext_unsure = 1'b0;
        end
        n = blk_need_wb[b];
        if (n >= 0 && (n >= wb_ptr || wb_accept_cycle[n] >= cycle - 1)) begin
          error($sformatf("block %0d (%s) presented before the writeback beat it needs was taken", b,
                          desc_text(blk_desc[b])));
        end
      end
    end

    // prediction port
    if (pred_stalled && rst_n) begin
      if (pred_valid !== 1'b1) begin
        error("pred_valid fell before its beat was taken");
      end else if (pred_data !== pred_held) begin
        error("pred_data changed while pred_valid waited for pred_ready");
      end
    end
    if (rst_n && pred_valid && pred_ready) begin
      last_progress = cycle;
      check_beat();
    end
    pred_stalled = rst_n && pred_valid && !pred_ready;
    pred_held = pred_data;
    if (pred_burst_left > 0) begin
      pred_burst_left--;
      pred_ready <= #(DRIVE_DELAY) 1'b0;
    end else if (chance(rng_pred, pred_burst_pct)) begin
      pred_burst_left = pick(rng_pred, 8, 48);
      pred_ready <= #(DRIVE_DELAY) 1'b0;
    end else begin
      pred_ready <= #(DRIVE_DELAY) chance(rng_pred, pred_ready_pct);
    end

    // reconstruction block
    if (!rst_n) begin
      // garbage from the first edge of the reset on
      wb_valid <= #(DRIVE_DELAY) wb_garbage_in_reset;
      wb_data <= #(DRIVE_DELAY) random_beat(rng_wb);
      wb_offer_stray = wb_garbage_in_reset;
      wb_offer_loose = 1'b0;
      loose_pending = 0;
    end else begin
      holding = 1'b0;
      if (wb_valid && wb_ready) begin
        last_progress = cycle;
        if (wb_offer_stray) begin
          strays_taken++;
          note_error_event(ERR_STRAY);
          if (stray_pending > 0) begin
            stray_pending--;
          end
        end else if (wb_offer_loose) begin
          loose_pending--;
        end else if (wb_ptr < wb_end) begin
          wb_accept_cycle[wb_ptr] = cycle;
          wb_ptr++;
        end else begin
          error("bench fault: writeback taken with none outstanding");
        end
        wb_valid <= #(DRIVE_DELAY) 1'b0;
        wb_offer_stray = 1'b0;
        wb_offer_loose = 1'b0;
      end else if (wb_valid) begin
        holding = wb_offer_stray ? (stray_pending > 0) : 1'b1;
        if (!holding) begin
          wb_valid <= #(DRIVE_DELAY) 1'b0;
          wb_offer_stray = 1'b0;
          wb_offer_loose = 1'b0;
        end
      end
      if (!holding) begin
        if (stray_pending > 0 && wb_ptr == wb_end && pred_ptr == pred_end && loose_pending == 0) begin
          wb_valid <= #(DRIVE_DELAY) 1'b1;
          wb_data <= #(DRIVE_DELAY) random_beat(rng_wb);
          wb_offer_stray = 1'b1;
        end else if (loose_pending > 0 && wb_ptr == wb_end && !loose_hold) begin
          wb_valid <= #(DRIVE_DELAY) 1'b1;
          wb_data <= #(DRIVE_DELAY) random_beat(rng_wb);
          wb_offer_loose = 1'b1;
        end else if (wb_ptr < wb_end) begin
          n = wb_ptr;
          if (wb_is_recon[n]) begin
            available = 1'b1;
            ready_cycle = blk_take_cycle[wb_blk[n]];
          end else begin
            available = wb_ref[n] < pred_ptr;
            ready_cycle = got_cycle[wb_ref[n]];
          end
          if (available) begin
            if (wb_due_for != n) begin
              wb_due_for = n;
              wb_due = ready_cycle + wb_latency(wb_blk[n]);
            end
            if (cycle >= wb_due && !chance(rng_wb, wb_gap_pct)) begin
              wb_valid <= #(DRIVE_DELAY) 1'b1;
              wb_data <= #(DRIVE_DELAY) wb_value(n);
              wb_offer_stray = 1'b0;
            end
          end
        end
      end
    end

    // stalled traffic
    if ((pred_ptr < pred_end || wb_ptr < wb_end || stray_pending > 0 || (loose_pending > 0 && !loose_hold)) &&
        cycle - last_progress > 20000) begin
      fail_now($sformatf("no transfer for 20000 cycles, %0d of %0d beats predicted, %0d of %0d returned, %0d strays",
                         pred_ptr, pred_end, wb_ptr, wb_end, stray_pending));
    end

    cycle = cycle + 1;
  end

  // AHB-Lite protocol outputs
  always @(posedge hclk) begin
    if (ahb_checks_on) begin
      if (hreadyout !== 1'b1) begin
        error("hreadyout low");
      end
      if (hresp !== 1'b0) begin
        error("hresp is not OKAY");
      end
    end
  end

  // AHB-Lite master: a list of transfers, pipelined back to back
  int n_ops = 0;
  bit op_write [32];
  bit op_select [32];
  logic [1:0] op_trans [32];
  logic [11:0] op_addr [32];
  logic [31:0] op_wdata [32];
  logic [31:0] op_rdata [32];

  function automatic void op_clear();
    n_ops = 0;
  endfunction

  function automatic void op_add(input bit write, input logic [11:0] addr, input logic [31:0] data);
    op_write[n_ops] = write;
    op_select[n_ops] = 1'b1;
    op_trans[n_ops] = HTRANS_NONSEQ;
    op_addr[n_ops] = addr;
    op_wdata[n_ops] = data;
    op_rdata[n_ops] = '0;
    n_ops++;
  endfunction

  task automatic ahb_acquire();
    while (ahb_busy) begin
      @(posedge hclk);
    end
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_busy = 1'b0;
  endtask

  // Starts at an hclk edge (on_edge) or waits for the next one; returns at
  // the edge that ends the last data phase
  task automatic ahb_run(input bit on_edge);
    logic [31:0] noise;
    if (!on_edge) begin
      @(posedge hclk);
    end
    for (int j = 0; j <= n_ops + 1; j++) begin
      if (j > 0) begin
        @(posedge hclk);
      end
      if (j >= 2 && !op_write[j-2]) begin
        op_rdata[j-2] = hrdata;
      end
      noise = next_rand(rng_ahb);
      if (j < n_ops) begin
        hsel <= #(DRIVE_DELAY) op_select[j];
        htrans <= #(DRIVE_DELAY) op_trans[j];
        haddr <= #(DRIVE_DELAY) op_addr[j];
        hwrite <= #(DRIVE_DELAY) op_write[j];
        hsize <= #(DRIVE_DELAY) noise[2:0];
      end else begin
        hsel <= #(DRIVE_DELAY) noise[3];
        htrans <= #(DRIVE_DELAY) HTRANS_IDLE;
        haddr <= #(DRIVE_DELAY) noise[15:4];
        hwrite <= #(DRIVE_DELAY) noise[16];
        hsize <= #(DRIVE_DELAY) noise[2:0];
      end
      if (j >= 1 && j - 1 < n_ops && op_write[j-1]) begin
        hwdata <= #(DRIVE_DELAY) op_wdata[j-1];
      end else begin
        hwdata <= #(DRIVE_DELAY) next_rand(rng_ahb);
      end
    end
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_acquire();
    op_clear();
    op_add(1'b0, addr, '0);
    ahb_run(1'b0);
    data = op_rdata[0];
    ahb_release();
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_acquire();
    op_clear();
    op_add(1'b1, addr, data);
    ahb_run(1'b0);
    ahb_release();
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] value;
    ahb_read(addr, value);
    if (value !== want) begin
      error($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, value, want));
    end
  endtask

  // Status registers lag the core, so they are polled
  task automatic poll_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] want,
                          input string what);
    logic [31:0] value;
    for (int i = 0; i < 200; i++) begin
      ahb_read(addr, value);
      if ((value & mask) === (want & mask)) begin
        return;
      end
    end
    error($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, value, want, mask));
  endtask

  task automatic expect_active(input logic [27:0] cfg, input string what);
    poll_reg(REG_ACTIVE_CONFIG, 32'hFFFF_FFFF, config_reg(cfg), {what, ", ACTIVE_CONFIG"});
    poll_reg(REG_ACTIVE_TILE, 32'hFFFF_FFFF, tile_reg(cfg), {what, ", ACTIVE_TILE"});
  endtask

  task automatic expect_errors(input string what);
    logic [31:0] mask;
    mask = ~{29'd0, err_unsure};
    poll_reg(REG_ERROR, mask, {29'd0, exp_err}, {what, ", ERROR"});
  endtask

  task automatic wait_not_busy(input string what);
    poll_reg(REG_COMMIT, 32'hFFFF_FFFF, 32'd0, {what, ", COMMIT busy"});
  endtask

  // Shadow registers and COMMIT in one pipelined burst
  task automatic commit_start(input logic [27:0] cfg);
    wait_not_busy("before a commit");
    ahb_acquire();
    op_clear();
    op_add(1'b1, REG_CONFIG, config_reg(cfg));
    op_add(1'b1, REG_TILE_WIDTH, {19'd0, cfg[14:2]});
    op_add(1'b1, REG_TILE_HEIGHT, {19'd0, cfg[27:15]});
    op_add(1'b1, REG_COMMIT, 32'd1);
    ahb_run(1'b0);
    ahb_release();
    last_commit = cfg;
  endtask

  task automatic commit(input logic [27:0] cfg);
    commit_start(cfg);
    wait_not_busy("after a commit");
    exp_pending = cfg;
    pending_valid = 1'b1;
  endtask

  // Descriptor source. With on_edge set, the caller has just returned from
  // clk_tick, so the descriptor is driven within the cycle that follows.
  task automatic offer_desc(input logic [63:0] d, input int b, input bit on_edge);
    int waited;
    int mark;
    if (!on_edge) begin
      clk_tick();
    end
    mark = desc_transfers;
    desc_valid <= #(DRIVE_DELAY) 1'b1;
    desc_data <= #(DRIVE_DELAY) d;
    desc_cur_blk <= #(DRIVE_DELAY) b;
    waited = 0;
    forever begin
      clk_tick();
      if (stream_abort) begin
        desc_valid <= #(DRIVE_DELAY) 1'b0;
        desc_cur_blk <= #(DRIVE_DELAY) -1;
        return;
      end
      if (desc_transfers != mark) begin
        desc_valid <= #(DRIVE_DELAY) 1'b0;
        desc_cur_blk <= #(DRIVE_DELAY) -1;
        return;
      end
      waited++;
      if (waited > 20000) begin
        fail_now($sformatf("descriptor %s not taken for 20000 cycles (%0d of %0d beats predicted, %0d returned)",
                           desc_text(d), pred_ptr, pred_end, wb_ptr));
      end
    end
  endtask

  task automatic apply_case_config(input int r);
    logic [27:0] cfg;
    cfg = config_of(mem[r][159:0]);
    expect_active(exp_active, "before a CONFIG record");
    commit(cfg);
    poll_reg(REG_STATUS, 32'd1 << STATUS_PENDING, 32'd1 << STATUS_PENDING, "commit waiting for a tile start");
  endtask

  task automatic run_stream(input int first_item, input int stop_block);
    bit on_edge;
    int b;
    logic [63:0] d;
    stream_done = 1'b0;
    on_edge = 1'b0;
    for (int it = first_item; it < n_items && !stream_abort; it++) begin
      if (item_is_config[it]) begin
        apply_case_config(item_ref[it]);
        on_edge = 1'b0;
        continue;
      end
      b = item_ref[it];
      if (stop_block >= 0 && b >= stop_block) begin
        break;
      end
      if (b == stream_pause_block) begin
        stream_paused = 1'b1;
        wait (!stream_paused || stream_abort);
        on_edge = 1'b0;
        if (stream_abort) begin
          break;
        end
      end
      while (chance(rng_desc, desc_gap_pct)) begin
        clk_tick();
        on_edge = 1'b1;
      end
      while (blk_drain[b] && (pred_ptr < pred_end || wb_ptr < wb_end) && !stream_abort) begin
        clk_tick();
        on_edge = 1'b1;
      end
      while (b > 0 && blk_pace[b] > 0 && cycle < blk_take_cycle[b-1] + blk_pace[b] && !stream_abort) begin
        clk_tick();
        on_edge = 1'b1;
      end
      d = blk_desc[b];
      if (b == 0 && first_without_tile_start) begin
        d[45] = 1'b0;
      end
      offer_desc(d, b, on_edge);
      on_edge = 1'b1;
    end
    stream_done = 1'b1;
  endtask

  task automatic start_stream(input int first_item, input int stop_block);
    stream_abort = 1'b0;
    stream_done = 1'b0;
    fork
      run_stream(first_item, stop_block);
    join_none
  endtask

  task automatic wait_stream();
    wait (stream_done);
  endtask

  task automatic wait_drain(input string what);
    int idle_since;
    forever begin
      clk_tick();
      if (pred_ptr == pred_end && wb_ptr == wb_end && stray_pending == 0 && loose_pending == 0 && !wb_valid) begin
        break;
      end
      if (cycle - last_progress > 5000) begin
        fail_now($sformatf("%s: no progress for 5000 cycles, %0d of %0d beats predicted, %0d of %0d returned",
                           what, pred_ptr, pred_end, wb_ptr, wb_end));
      end
    end
    poll_reg(REG_STATUS, 32'd1 << STATUS_IDLE, 32'd1 << STATUS_IDLE, {what, ", STATUS.IDLE"});
    if (pred_valid) begin
      error($sformatf("%s: pred_valid high with every beat of the case taken", what));
    end
  endtask

  task automatic run_case_whole(input string what);
    restart_case();
    start_stream(0, -1);
    wait_stream();
    wait_drain(what);
  endtask

  task automatic check_block_count(input string what);
    poll_reg(REG_BLOCK_COUNT, 32'hFFFF_FFFF, desc_since_rst, {what, ", BLOCK_COUNT"});
  endtask

  task automatic check_all_taken(input string what);
    if (taken_blocks != n_blocks || pred_ptr != n_pred || wb_ptr != n_wb) begin
      error($sformatf("%s: %0d of %0d blocks, %0d of %0d beats and %0d of %0d writebacks done", what,
                      taken_blocks, n_blocks, pred_ptr, n_pred, wb_ptr, n_wb));
    end
  endtask

  task automatic final_checks(input string what);
    check_block_count(what);
    expect_errors(what);
    expect_active(exp_active, what);
  endtask

  // A crafted descriptor that is not in the case
  task automatic offer_crafted(input logic [63:0] d);
    offer_desc(d, -1, 1'b0);
  endtask

  task automatic apply_pending_with_probe(input string what);
    offer_crafted(PROBE_DESC);
    expect_active(exp_active, what);
  endtask

  // Assert rst_n; the bench's reconstruction model is reset with it and the
  // case restarts. Transfers at the asserting edge still count, so the
  // bookkeeping is cleared one edge later.
  task automatic core_reset_assert();
    stream_abort = 1'b1;
    rst_n <= #(DRIVE_DELAY) 1'b0;
    fork
      begin
        clk_tick();
        restart_case();
        desc_since_rst = 0;
        pending_valid = 1'b0;
      end
    join_none
  endtask

  // Release rst_n at the first clk edge at least 6 cycles and 6 ns after
  // start; a garbage writeback offered during the reset is withdrawn first
  task automatic core_release_min(input realtime start);
    int edges;
    edges = 0;
    forever begin
      clk_tick();
      edges++;
      if (edges >= 5) begin
        wb_garbage_in_reset = 1'b0;
      end
      if (edges >= 7 && $realtime - start >= 6.0) begin
        break;
      end
    end
    rst_n <= #(DRIVE_DELAY) 1'b1;
  endtask

  // Release hresetn at the first hclk edge at least 3 cycles and 6 ns after
  // start, with a write during the reset that must be lost and reads of
  // the defaults in the first cycles after release
  task automatic host_reset_min(input realtime start, input logic [27:0] lost, input string what);
    ahb_acquire();
    op_clear();
    op_add(1'b1, REG_CONFIG, config_reg(lost));
    ahb_run(1'b0);
    while ($realtime - start < 6.0) begin
      @(posedge hclk);
    end
    hresetn <= #(DRIVE_DELAY) 1'b1;
    host_released = 1'b1;
    op_clear();
    op_add(1'b0, REG_CONFIG, '0);
    op_add(1'b0, REG_TILE_WIDTH, '0);
    op_add(1'b0, REG_TILE_HEIGHT, '0);
    ahb_run(1'b1);
    ahb_release();
    if (op_rdata[0] !== 32'h2 || op_rdata[1] !== 32'h1000 || op_rdata[2] !== 32'h1000) begin
      error($sformatf("%s: CONFIG %08h TILE_WIDTH %08h TILE_HEIGHT %08h after hresetn", what, op_rdata[0],
                      op_rdata[1], op_rdata[2]));
    end
  endtask

  task automatic host_reset_assert();
    hresetn <= #(DRIVE_DELAY) 1'b0;
    host_released = 1'b0;
    host_reset_expectations();
  endtask

  // Offer a descriptor from the first edge of the reset on
  task automatic offer_during_reset(input logic [63:0] d, input int b);
    while (rst_low_edges < 1) begin
      clk_tick();
    end
    wait (stream_done);
    offer_mark = desc_transfers;
    desc_valid <= #(DRIVE_DELAY) 1'b1;
    desc_data <= #(DRIVE_DELAY) d;
    desc_cur_blk <= #(DRIVE_DELAY) b;
  endtask

  task automatic wait_desc_ready(input string what);
    int waited;
    waited = 0;
    while (desc_ready !== 1'b1) begin
      clk_tick();
      waited++;
      if (waited > 20000) begin
        fail_now($sformatf("%s: desc_ready never rose", what));
      end
    end
  endtask

  task automatic wait_offer_taken();
    int waited;
    waited = 0;
    forever begin
      clk_tick();
      if (desc_transfers != offer_mark) begin
        desc_valid <= #(DRIVE_DELAY) 1'b0;
        desc_cur_blk <= #(DRIVE_DELAY) -1;
        return;
      end
      waited++;
      if (waited > 20000) begin
        fail_now("descriptor not taken after a reset: desc_ready never rose");
      end
    end
  endtask

  // rst_n alone in mid-traffic: block 0 is offered during the reset and
  // the case restarts from its beginning
  task automatic core_reset_mid_traffic(input bit stray_after);
    realtime start;
    clk_tick();
    start = $realtime;
    core_reset_assert();
    wb_garbage_in_reset = 1'b1;
    offer_during_reset(blk_desc[0], 0);
    if (stray_after) begin
      stray_pending = 1;
    end
    core_release_min(start);
    status_read_first_cycle("after rst_n");
    exp_active = last_commit;
    wait_offer_taken();
    start_stream(blk_item[0] + 1, -1);
  endtask

  task automatic status_read_first_cycle(input string what);
    logic [31:0] value;
    ahb_read(REG_STATUS, value);
    if (value[31:3] != 0) begin
      error($sformatf("%s: STATUS reserved bits set, %08h", what, value));
    end
  endtask

  // hresetn at an hclk edge with the AHB master busy: writes during the
  // reset, then a read in the first cycle after release
  task automatic host_reset(input int hclk_cycles);
    logic [31:0] value;
    ahb_acquire();
    @(posedge hclk);
    host_reset_assert();
    op_clear();
    op_add(1'b1, REG_CONFIG, 32'h1);
    op_add(1'b1, REG_TILE_WIDTH, 32'h40);
    op_add(1'b0, REG_ID, '0);
    ahb_run(1'b1);
    if (op_rdata[2] !== 32'd0) begin
      error($sformatf("read during hresetn returned %08h", op_rdata[2]));
    end
    for (int i = n_ops + 1; i < hclk_cycles; i++) begin
      @(posedge hclk);
    end
    @(posedge hclk);
    hresetn <= #(DRIVE_DELAY) 1'b1;
    host_released = 1'b1;
    op_clear();
    op_add(1'b0, REG_CONFIG, '0);
    op_add(1'b0, REG_TILE_WIDTH, '0);
    op_add(1'b0, REG_TILE_HEIGHT, '0);
    op_add(1'b0, REG_ID, '0);
    ahb_run(1'b1);
    ahb_release();
    if (op_rdata[0] !== 32'h2 || op_rdata[1] !== 32'h1000 || op_rdata[2] !== 32'h1000 || op_rdata[3] !== ID_VALUE) begin
      error($sformatf("after hresetn: CONFIG %08h, TILE_WIDTH %08h, TILE_HEIGHT %08h, ID %08h", op_rdata[0],
                      op_rdata[1], op_rdata[2], op_rdata[3]));
    end
    wait_not_busy("defaults committed after hresetn");
    exp_pending = CFG_DEFAULT;
    pending_valid = 1'b1;
  endtask

  // Both resets from time zero
  task automatic power_up(input bit first_cycle_write);
    repeat (12) clk_tick();
    ahb_acquire();
    @(posedge hclk);
    hresetn <= #(DRIVE_DELAY) 1'b1;
    op_clear();
    if (first_cycle_write) begin
      op_add(1'b1, REG_CONFIG, 32'h1);
      op_add(1'b0, REG_CONFIG, '0);
    end else begin
      op_add(1'b0, REG_ID, '0);
    end
    ahb_run(1'b1);
    ahb_release();
    ahb_checks_on = 1'b1;
    if (first_cycle_write && op_rdata[1] !== 32'h1) begin
      error($sformatf("CONFIG written in the first cycle after hresetn reads %08h, expected 00000001", op_rdata[1]));
    end
    if (!first_cycle_write && op_rdata[0] !== ID_VALUE) begin
      error($sformatf("ID read in the first cycle after hresetn is %08h", op_rdata[0]));
    end
    clk_tick();
    rst_n <= #(DRIVE_DELAY) 1'b1;
    exp_active = CFG_DEFAULT;
    last_commit = CFG_DEFAULT;
    pending_valid = 1'b0;
  endtask

  // Pause the stream before block b
  task automatic pause_before(input int b);
    stream_pause_block = b;
    wait (stream_paused || stream_done);
    if (!stream_paused) begin
      error($sformatf("stream ended before block %0d", b));
    end
  endtask

  task automatic resume_stream();
    stream_pause_block = -1;
    stream_paused = 1'b0;
  endtask

  // Runs
  // workload: R2, S2 (64x64 stream throughput, bottom-right beats on superblock bottom lines)
  task automatic test_workload();
    int first;
    int last;
    int count;
    desc_t f;
    power_up(1'b0);
    run_case_whole("workload");
    check_all_taken("workload");
    final_checks("workload");
    first = -1;
    last = -1;
    count = 0;
    for (int b = 0; b < n_blocks; b++) begin
      f = desc_t'(blk_desc[b]);
      if (blk_predicted[b] && f.wlog == 3'd4 && f.hlog == 3'd4) begin
        if (first < 0) begin
          first = blk_first_beat_cycle[b];
        end
        last = blk_last_beat_cycle[b];
        count++;
      end
    end
    if (count == 0) begin
      error("workload case has no predicted 64x64 block");
    end else begin
      $display("FIGURE block64_lane_cycles %0d", LANES * (last - first + 1) / count);
      if (LANES * (last - first + 1) > 4096 * count) begin
        error($sformatf("64x64 blocks take %0d lane cycles each, more than 4096", LANES * (last - first + 1) / count));
      end
    end
  endtask

  // loop: R4 (dependent 4x4 loop, figure loop_cycles, at most 13 cycles),
  // then blocks past x = 1024 offered at every distance from their left
  // neighbour
  task automatic test_loop();
    int worst;
    int count;
    int span;
    power_up(1'b0);
    run_case_whole("loop");
    check_all_taken("loop");
    final_checks("loop");
    worst = 0;
    count = 0;
    // 4x4 blocks that wait on the single beat of the 4x4 block before them
    for (int b = 0; b < n_blocks; b++) begin
      if (blk_predicted[b] && blk_need_wb[b] >= 0 && is_directional(blk_desc[b][9:6]) && blk_beats[b] == 1 &&
          blk_beats[blk_prev[b]] == 1) begin
        span = blk_present_cycle[b] - wb_accept_cycle[blk_need_wb[b]];
        if (span > worst) begin
          worst = span;
        end
        count++;
      end
    end
    if (count == 0) begin
      error("loop case has no directional block that waits for the block before it");
    end else begin
      $display("loop: %0d dependent blocks", count);
      $display("FIGURE loop_cycles %0d", worst);
      if (worst > 13) begin
        error($sformatf("a dependent block was presented %0d cycles after its writeback, more than 13", worst));
      end
    end
    load_case("pace1296");
    run_case_whole("pace1296");
    check_all_taken("pace1296");
    final_checks("pace1296");
  endtask

  // mixed: R3, S1, S3, S5 (extreme angles and upsampling, EXTERNAL blocks, stalls on every port)
  task automatic test_mixed();
    power_up(1'b0);
    run_case_whole("mixed");
    check_all_taken("mixed");
    final_checks("mixed");
  endtask

  // mixed10: S1, S4 (commits during traffic and while idle, applied only at the next tile start)
  task automatic test_mixed10();
    int second_tile;
    int tile_blocks;
    logic [27:0] tile1;
    logic [27:0] tile2;
    second_tile = -1;
    for (int it = 1; it < n_items; it++) begin
      if (item_is_config[it] && second_tile < 0) begin
        second_tile = it;
      end
    end
    if (second_tile < 0) begin
      fail_now("mixed10 needs a case with two tiles");
    end
    tile_blocks = 0;
    for (int it = 0; it < second_tile; it++) begin
      if (!item_is_config[it]) begin
        tile_blocks++;
      end
    end
    if (tile_blocks < 3) begin
      fail_now("mixed10 needs at least three blocks in the first tile");
    end
    tile1 = first_config;
    tile2 = config_of(mem[item_ref[second_tile]][159:0]);
    power_up(1'b0);
    restart_case();
    start_stream(0, -1);

    // a commit during traffic, replaced before the next tile start
    pause_before(tile_blocks / 3);
    commit(other_config(tile1));
    poll_reg(REG_STATUS, 32'd1 << STATUS_PENDING, 32'd1 << STATUS_PENDING, "commit during traffic");
    expect_active(tile1, "commit during traffic");
    stream_pause_block = 2 * tile_blocks / 3;
    stream_paused = 1'b0;

    // a commit while the core is idle inside the tile
    pause_before(2 * tile_blocks / 3);
    wait_drain("mixed10 before the idle commit");
    commit(tile2);
    repeat (200) clk_tick();
    expect_active(tile1, "commit while idle");
    resume_stream();

    wait_stream();
    wait_drain("mixed10");
    check_all_taken("mixed10");
    if (exp_active !== tile2) begin
      error("bench fault: second tile did not start");
    end
    final_checks("mixed10");
  endtask

  // edges: R1, R6, R7, S2, S3 (superblock corners, every reference line, width 856),
  // then whole 32-unit left edges of striped 10-bit samples at full speed
  task automatic test_edges();
    power_up(1'b0);
    run_case_whole("edges");
    check_all_taken("edges");
    final_checks("edges");
    desc_gap_pct = 0;
    pred_ready_pct = 100;
    wb_lat_max = 2;
    load_case("left384");
    run_case_whole("left384");
    check_all_taken("left384");
    final_checks("left384");
  endtask

  // narrow: R5 (one superblock wide, slow writebacks at superblock edges),
  // then a tile of the minimum width and the maximum height
  task automatic test_narrow();
    power_up(1'b0);
    run_case_whole("narrow");
    check_all_taken("narrow");
    final_checks("narrow");
    load_case("column8");
    run_case_whole("column8");
    check_all_taken("column8");
    final_checks("column8");
  endtask

  // cfl: CfL blocks waiting on their luma, with the prediction port stalled in bursts
  task automatic test_cfl();
    power_up(1'b0);
    run_case_whole("cfl");
    check_all_taken("cfl");
    final_checks("cfl");
  endtask

  // ahb: R8, S4 (first transfer after hresetn, shadow and commit rules, hresetn in traffic)
  task automatic test_ahb();
    logic [31:0] value;
    logic [27:0] cfg;
    logic [27:0] alt;
    logic [11:0] unused [7] = '{12'h02C, 12'h03C, 12'h104, 12'h204, 12'h404, 12'h804, 12'hFFC};
    logic [11:0] others [10] = '{REG_ID, REG_CONFIG, REG_TILE_WIDTH, REG_TILE_HEIGHT, REG_COMMIT, REG_STATUS,
                                 REG_ERROR, REG_BLOCK_COUNT, REG_ACTIVE_CONFIG, REG_ACTIVE_TILE};
    logic [31:0] others_before [10];
    bit saw_busy;
    cfg = first_config;
    alt = other_config(cfg);

    power_up(1'b1);

    // reset values
    expect_reg(REG_ID, ID_VALUE, "reset value");
    expect_reg(REG_REVISION, REVISION_VALUE, "reset value");
    expect_reg(REG_TILE_WIDTH, 32'h1000, "reset value");
    expect_reg(REG_TILE_HEIGHT, 32'h1000, "reset value");
    expect_reg(REG_ERROR, 32'h0, "reset value");
    expect_reg(REG_BLOCK_COUNT, 32'h0, "reset value");
    wait_not_busy("after reset");
    poll_reg(REG_STATUS, 32'hFFFF_FFFD, 32'd1 << STATUS_IDLE, "STATUS after reset");
    expect_active(CFG_DEFAULT, "after reset");

    // unused addresses read 0 and ignore writes
    for (int i = 0; i < 7; i++) begin
      ahb_write(unused[i], 32'hFFFF_FFFF);
      expect_reg(unused[i], 32'h0, "unused address");
    end
    expect_reg(REG_CONFIG, 32'h1, "CONFIG after writes to unused addresses");
    expect_reg(REG_TILE_WIDTH, 32'h1000, "TILE_WIDTH after writes to unused addresses");
    expect_reg(REG_TILE_HEIGHT, 32'h1000, "TILE_HEIGHT after writes to unused addresses");

    // reserved bits, byte offsets and hsize are ignored
    ahb_write(REG_CONFIG, 32'hFFFF_FFFC);
    expect_reg(REG_CONFIG, 32'h0, "CONFIG reserved bits");
    ahb_write(REG_CONFIG, 32'hFFFF_FFFF);
    expect_reg(REG_CONFIG, 32'h3, "CONFIG reserved bits");
    ahb_write(REG_TILE_WIDTH, 32'hFFFF_FFFF);
    expect_reg(REG_TILE_WIDTH, 32'h1FFF, "TILE_WIDTH reserved bits");
    ahb_write(REG_TILE_HEIGHT, 32'hFFFF_FFFF);
    expect_reg(REG_TILE_HEIGHT, 32'h1FFF, "TILE_HEIGHT reserved bits");
    ahb_write(REG_TILE_WIDTH + 12'h3, 32'h0000_0A58);
    expect_reg(REG_TILE_WIDTH + 12'h1, 32'h0A58, "byte offset ignored");
    ahb_write(REG_TILE_HEIGHT + 12'h2, 32'h0000_1555);
    expect_reg(REG_TILE_HEIGHT, 32'h1555, "byte offset ignored");

    // read-only registers ignore writes
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_BLOCK_COUNT, 32'hFFFF_FFFF);
    ahb_write(REG_ACTIVE_CONFIG, 32'hFFFF_FFFF);
    ahb_write(REG_ACTIVE_TILE, 32'hFFFF_FFFF);
    ahb_write(REG_ERROR, 32'hFFFF_FFFF);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after a write");
    expect_reg(REG_ERROR, 32'h0, "ERROR after a write");
    expect_active(CFG_DEFAULT, "ACTIVE after writes");
    poll_reg(REG_STATUS, 32'hFFFF_FFFD, 32'd1 << STATUS_IDLE, "STATUS after a write");

    // REVISION keeps its value through writes, read back to back, and the
    // writes change no other register
    for (int i = 0; i < 10; i++) begin
      ahb_read(others[i], others_before[i]);
    end
    ahb_acquire();
    op_clear();
    op_add(1'b1, REG_REVISION, 32'hFFFF_FFFF);
    op_add(1'b0, REG_REVISION, '0);
    op_add(1'b1, REG_REVISION, 32'h0000_0000);
    op_add(1'b0, REG_REVISION + 12'h2, '0);
    op_add(1'b1, REG_REVISION, ~REVISION_VALUE);
    op_add(1'b0, REG_REVISION, '0);
    ahb_run(1'b0);
    ahb_release();
    if (op_rdata[1] !== REVISION_VALUE || op_rdata[3] !== REVISION_VALUE || op_rdata[5] !== REVISION_VALUE) begin
      error($sformatf("REVISION after writes: %08h %08h %08h, expected %08h", op_rdata[1], op_rdata[3], op_rdata[5],
                      REVISION_VALUE));
    end
    ahb_write(REG_REVISION, 32'h0000_0001);
    expect_reg(REG_REVISION, REVISION_VALUE, "REVISION after a write");
    for (int i = 0; i < 10; i++) begin
      expect_reg(others[i], others_before[i], "after writes to REVISION");
    end

    // write and read of one register in consecutive transfers
    ahb_acquire();
    op_clear();
    op_add(1'b1, REG_CONFIG, 32'h2);
    op_add(1'b0, REG_CONFIG, '0);
    op_add(1'b1, REG_TILE_WIDTH, 32'h0358);
    op_add(1'b0, REG_TILE_WIDTH, '0);
    op_add(1'b0, REG_CONFIG, '0);
    op_add(1'b1, REG_TILE_HEIGHT, 32'h0100);
    op_trans[5] = HTRANS_SEQ;
    op_add(1'b0, REG_TILE_HEIGHT, '0);
    op_trans[6] = HTRANS_SEQ;
    ahb_run(1'b0);
    ahb_release();
    if (op_rdata[1] !== 32'h2 || op_rdata[3] !== 32'h358 || op_rdata[4] !== 32'h2 || op_rdata[6] !== 32'h100) begin
      error($sformatf("back-to-back write and read: %08h %08h %08h %08h", op_rdata[1], op_rdata[3], op_rdata[4],
                      op_rdata[6]));
    end

    // IDLE and BUSY transfers, and transfers to another slave, do nothing
    ahb_acquire();
    op_clear();
    op_add(1'b1, REG_CONFIG, 32'h1);
    op_trans[0] = HTRANS_IDLE;
    op_add(1'b1, REG_CONFIG, 32'h1);
    op_trans[1] = HTRANS_BUSY;
    op_add(1'b1, REG_CONFIG, 32'h1);
    op_select[2] = 1'b0;
    op_add(1'b1, REG_TILE_WIDTH, 32'h8);
    op_select[3] = 1'b0;
    ahb_run(1'b0);
    ahb_release();
    expect_reg(REG_CONFIG, 32'h2, "CONFIG after IDLE, BUSY and unselected transfers");
    expect_reg(REG_TILE_WIDTH, 32'h358, "TILE_WIDTH after an unselected transfer");

    // shadow registers reach the core only through COMMIT and a tile start
    ahb_write(REG_CONFIG, config_reg(cfg));
    ahb_write(REG_TILE_WIDTH, {19'd0, cfg[14:2]});
    ahb_write(REG_TILE_HEIGHT, {19'd0, cfg[27:15]});
    apply_pending_with_probe("shadow written without COMMIT");
    commit(cfg);
    poll_reg(REG_STATUS, 32'hFFFF_FFFF, (32'd1 << STATUS_IDLE) | (32'd1 << STATUS_PENDING),
             "STATUS with a commit pending");
    repeat (100) clk_tick();
    expect_active(CFG_DEFAULT, "commit before its tile start");
    apply_pending_with_probe("commit applied by a tile start");
    poll_reg(REG_STATUS, 32'hFFFF_FFFF, 32'd1 << STATUS_IDLE, "STATUS after the tile start");

    // COMMIT while BUSY is ignored
    wait_not_busy("before two commits");
    ahb_acquire();
    op_clear();
    op_add(1'b1, REG_CONFIG, config_reg(alt));
    op_add(1'b1, REG_TILE_WIDTH, {19'd0, alt[14:2]});
    op_add(1'b1, REG_TILE_HEIGHT, {19'd0, alt[27:15]});
    op_add(1'b1, REG_COMMIT, 32'd1);
    op_add(1'b1, REG_CONFIG, config_reg(cfg));
    op_add(1'b1, REG_COMMIT, 32'd1);
    op_add(1'b0, REG_COMMIT, '0);
    ahb_run(1'b0);
    ahb_release();
    last_commit = alt;
    if (op_rdata[6] !== 32'd1) begin
      error($sformatf("COMMIT reads %08h right after a commit, expected BUSY", op_rdata[6]));
    end
    wait_not_busy("commit while busy");
    exp_pending = alt;
    pending_valid = 1'b1;
    apply_pending_with_probe("COMMIT written while BUSY");
    expect_reg(REG_CONFIG, config_reg(cfg), "shadow CONFIG written while BUSY");

    // a second commit before a tile start replaces the first
    commit(other_config(alt));
    commit(cfg);
    apply_pending_with_probe("second commit before a tile start");

    // ERROR is sticky and write-one-to-clear
    stray_pending = 2;
    wait (stray_pending == 0);
    expect_errors("stray writebacks while idle");
    ahb_write(REG_ERROR, 32'h0);
    ahb_write(REG_ERROR, 32'hFFFF_FFF8);
    expect_errors("ERROR after writes of 0");

    // an address phase counts only with hready high: the stretched cycles
    // carry write data that would clear every flag
    ahb_acquire();
    @(posedge hclk);
    hsel <= #(DRIVE_DELAY) 1'b1;
    htrans <= #(DRIVE_DELAY) HTRANS_NONSEQ;
    haddr <= #(DRIVE_DELAY) REG_ERROR;
    hwrite <= #(DRIVE_DELAY) 1'b1;
    hready <= #(DRIVE_DELAY) 1'b0;
    hwdata <= #(DRIVE_DELAY) 32'hFFFF_FFFF;
    @(posedge hclk);
    hwdata <= #(DRIVE_DELAY) 32'hFFFF_FFFF;
    @(posedge hclk);
    hready <= #(DRIVE_DELAY) 1'b1;
    hwdata <= #(DRIVE_DELAY) 32'hFFFF_FFFF;
    @(posedge hclk);
    hsel <= #(DRIVE_DELAY) 1'b0;
    htrans <= #(DRIVE_DELAY) HTRANS_IDLE;
    hwdata <= #(DRIVE_DELAY) 32'h0;
    @(posedge hclk);
    hwdata <= #(DRIVE_DELAY) 32'hFFFF_FFFF;
    ahb_release();
    expect_errors("ERROR after a write held by hready low");

    ahb_write(REG_ERROR, 32'h1);
    expect_errors_cleared(3'b001);
    expect_errors("STRAY_WB cleared alone");
    ahb_write(REG_ERROR, 32'h4);
    expect_errors_cleared(3'b100);
    expect_errors("BAD_DESC cleared");

    // clears while stray beats keep arriving: the later events stay set
    stray_pending = 1000000;
    for (int i = 0; i < 8; i++) begin
      repeat (i + 1) @(posedge hclk);
      ahb_write(REG_ERROR, 32'h1);
    end
    stray_pending = 5;
    wait (stray_pending == 0);
    // The last event reaches ERROR through the status crossing some 10 hclk
    // cycles later. It is waited for, or it would set STRAY_WB again after
    // the clear below.
    repeat (50) @(posedge hclk);
    expect_errors("STRAY_WB after clears during stray beats");
    ahb_write(REG_ERROR, 32'h1);
    expect_errors_cleared(3'b001);
    expect_errors("STRAY_WB cleared");

    // traffic with hresetn alone in the middle; IDLE falls while busy
    wb_lat_min = 20;
    wb_lat_max = 40;
    restart_case();
    start_stream(0, -1);
    wait (pred_ptr > 0 || stream_done);
    saw_busy = 1'b0;
    for (int i = 0; i < 50 && !saw_busy; i++) begin
      ahb_read(REG_STATUS, value);
      saw_busy = !value[STATUS_IDLE];
    end
    if (!saw_busy) begin
      error("STATUS.IDLE never fell during traffic");
    end
    wait (pred_ptr >= n_pred / 2 || stream_done);
    host_reset(5);
    expect_errors("ERROR after hresetn");
    wait_stream();
    wait_drain("ahb traffic after hresetn");
    check_all_taken("ahb");
    expect_active(exp_active, "configuration kept through hresetn");
    poll_reg(REG_STATUS, 32'd1 << STATUS_PENDING, 32'd1 << STATUS_PENDING, "defaults pending after hresetn");
    check_block_count("after hresetn");
    expect_errors("after hresetn");
    apply_pending_with_probe("defaults applied by the next tile start");
    check_block_count("ahb");
    expect_errors("ahb");
  endtask

  // errors: R10 (stray beats when idle and after rst_n, dropped descriptor, bad descriptors), then
  // stray beats and EXTERNAL descriptors taken close together
  task automatic test_errors();
    logic [27:0] cfg;
    logic [63:0] crafted [11];
    int strays;
    int half;
    int width;
    int height;
    cfg = first_config;
    width = int'(cfg[14:2]);
    height = int'(cfg[27:15]);
    if (!case_has_missing) begin
      fail_now("errors needs a case where a block borders a dropped one");
    end
    if (width >= 4096 && height >= 4096) begin
      fail_now("errors needs a tile smaller than 4096 in one direction");
    end

    // wlog, hlog, mode, delta, line, filter, alpha, plane, x4, y4
    crafted[0] = craft(5, 3, MODE_DC, 0, 0, 0, 0, PLANE_Y, 0, 0);
    crafted[1] = craft(4, 1, MODE_DC, 0, 0, 0, 0, PLANE_Y, 0, 0);
    crafted[2] = craft(0, 0, 4'd15, 0, 0, 0, 0, PLANE_Y, 0, 0);
    crafted[3] = craft(1, 1, MODE_D45, 3'b100, 0, 0, 0, PLANE_Y, 0, 0);
    crafted[4] = craft(1, 1, MODE_DC, 0, 0, 0, 0, 2'd3, 0, 0);
    crafted[5] = craft(1, 1, MODE_CFL, 0, 0, 0, 0, PLANE_Y, 0, 0);
    crafted[6] = craft(1, 1, MODE_CFL, 0, 0, 3, 0, PLANE_CB, 0, 0);
    crafted[7] = craft(4, 3, MODE_CFL, 0, 0, 0, 0, PLANE_CR, 0, 0);
    crafted[8] = craft(1, 1, MODE_DC, 0, 0, 0, 0, PLANE_Y, 31, 0);
    if (width < 4096) begin
      crafted[9] = craft(0, 0, MODE_DC, 0, 0, 0, 0, PLANE_Y, width / 4, 0);
      crafted[10] = craft(0, 0, MODE_V, 0, 0, 0, 0, PLANE_CB, width / 8, 0);
    end else begin
      crafted[9] = craft(0, 0, MODE_DC, 0, 0, 0, 0, PLANE_Y, 0, height / 4);
      crafted[10] = craft(0, 0, MODE_V, 0, 0, 0, 0, PLANE_CB, 0, height / 8);
    end

    power_up(1'b0);
    wb_lat_min = 0;
    wb_lat_max = 6;
    half = n_blocks / 2;
    restart_case();
    start_stream(0, -1);
    pause_before(half);
    wait_drain("errors, first half");
    ahb_write(REG_ERROR, 32'h7);
    expect_errors_cleared(3'b111);
    expect_errors("ERROR cleared");

    // each bad descriptor alone: no beat, BAD_DESC
    for (int i = 0; i < 11; i++) begin
      if (!descriptor_is_bad(crafted[i], cfg)) begin
        error($sformatf("bench fault: crafted descriptor %0d is legal", i));
      end
      offer_crafted(crafted[i]);
      repeat (30) clk_tick();
      expect_errors($sformatf("bad descriptor %0d (%s)", i, desc_text(crafted[i])));
      ahb_write(REG_ERROR, 32'h4);
      expect_errors_cleared(3'b100);
      expect_errors("BAD_DESC cleared");
    end

    // stray beats while nothing is outstanding
    stray_pending = 2;
    wait (stray_pending == 0);
    expect_errors("stray writebacks while idle");
    ahb_write(REG_ERROR, 32'h1);
    expect_errors_cleared(3'b001);

    // the rest of the case still matches
    resume_stream();
    wait_stream();
    wait_drain("errors, second half");
    check_all_taken("errors");
    final_checks("errors after stray beats");

    // rst_n with beats outstanding, then a stray beat right after release
    ahb_write(REG_ERROR, 32'h7);
    expect_errors_cleared(3'b111);
    wb_lat_min = 30;
    wb_lat_max = 60;
    restart_case();
    start_stream(0, -1);
    wait ((pred_ptr >= 8 && pred_ptr > wb_ptr) || stream_done);
    if (pred_ptr <= wb_ptr) begin
      error("no beat outstanding at the core reset");
    end
    wb_lat_min = 0;
    wb_lat_max = 6;
    strays = strays_taken;
    core_reset_mid_traffic(1'b1);
    wait_stream();
    wait_drain("errors after rst_n");
    check_all_taken("errors after rst_n");
    if (strays_taken != strays + 1) begin
      error($sformatf("%0d stray beats taken after rst_n, expected 1", strays_taken - strays));
    end
    final_checks("errors after rst_n");

    // stray beats and EXTERNAL descriptors close together while idle
    ahb_write(REG_ERROR, 32'h7);
    expect_errors_cleared(3'b111);
    expect_errors("ERROR cleared before the EXTERNAL tests");
    stray_then_external(39);
    stray_then_external(11);
    stray_then_external(0);
    external_beats_at_once();
    for (int gap = 0; gap < 6; gap++) begin
      bad_external_between(gap);
    end
    if (width < 4096) begin
      stray_behind_bad_external(craft(1, 1, MODE_EXTERNAL, 0, 0, 0, 0, PLANE_Y, width / 4, 0));
    end else begin
      stray_behind_bad_external(craft(1, 1, MODE_EXTERNAL, 0, 0, 0, 0, PLANE_Y, 0, height / 4));
    end
    final_checks("errors after the EXTERNAL tests");
  endtask

  // A crafted EXTERNAL block of luma in the first superblock row
  task automatic offer_external(input int wlog, input int hlog, input int x4, input bit tile_start);
    logic [63:0] d;
    d = craft(wlog, hlog, MODE_EXTERNAL, 0, 0, 0, 0, PLANE_Y, x4, 0);
    d[45] = tile_start;
    crafted_beats = (1 << wlog) * (1 << hlog);
    offer_desc(d, -2, 1'b1);
  endtask

  // A stray beat, then an EXTERNAL tile start taken gap + 1 cycles later.
  // The block's beats are held back until STRAY_WB has been seen and
  // cleared, so a stray beat booked to the block, or a beat of the block
  // taken as stray, shows in ERROR.
  task automatic stray_then_external(input int gap);
    int mark;
    string what;
    what = $sformatf("stray beat %0d cycles before an EXTERNAL descriptor", gap + 1);
    mark = strays_taken;
    stray_pending = 1;
    wait (strays_taken != mark);
    repeat (gap) clk_tick();
    loose_hold = 1'b1;
    offer_external(2, 2, 0, 1'b1);
    expect_errors({what, ", STRAY_WB set"});
    ahb_write(REG_ERROR, 32'h1);
    expect_errors_cleared(3'b001);
    expect_errors({what, ", STRAY_WB cleared"});
    loose_hold = 1'b0;
    wait_drain(what);
    repeat (60) clk_tick();
    expect_errors({what, ", after the block's own beats"});
  endtask

  // Beats returned from the cycle after each EXTERNAL descriptor is taken,
  // before the core can have issued the block, are the block's own
  task automatic external_beats_at_once();
    string what;
    what = "EXTERNAL beats offered as soon as the descriptor is taken";
    clk_tick();
    offer_external(2, 2, 0, 1'b1);
    offer_external(1, 1, 4, 1'b0);
    wait_drain(what);
    repeat (60) clk_tick();
    expect_errors(what);
  endtask

  // A bad EXTERNAL descriptor taken a few cycles after an EXTERNAL tile
  // start, and another EXTERNAL block behind it. Both blocks' beats return
  // as soon as their descriptors are taken, and every one is kept.
  task automatic bad_external_between(input int gap);
    string what;
    what = $sformatf("bad EXTERNAL descriptor taken %0d cycles after an EXTERNAL tile start", gap + 2);
    clk_tick();
    offer_external(1, 1, 0, 1'b1);
    repeat (gap) clk_tick();
    offer_crafted(craft(1, 1, MODE_EXTERNAL, 0, 0, 0, 0, 2'd3, 0, 0));
    offer_external(1, 1, 2, 1'b0);
    wait_drain(what);
    repeat (60) clk_tick();
    expect_errors(what);
    ahb_write(REG_ERROR, 32'h4);
    expect_errors_cleared(3'b100);
    expect_errors({what, ", cleared"});
  endtask

  // A bad EXTERNAL descriptor expects no beat, so a beat offered right
  // behind it is stray
  task automatic stray_behind_bad_external(input logic [63:0] d);
    string what;
    what = "stray beat right behind a bad EXTERNAL descriptor";
    if (!descriptor_is_bad(d, exp_active)) begin
      error("bench fault: the EXTERNAL descriptor for the stray test is legal");
    end
    stray_after_desc = 1'b1;
    offer_crafted(d);
    wait (stray_pending == 0);
    expect_errors(what);
    ahb_write(REG_ERROR, 32'h5);
    expect_errors_cleared(3'b101);
    expect_errors({what, ", cleared"});
  endtask

  function automatic logic [63:0] craft(input int wlog, input int hlog, input logic [3:0] mode,
                                        input logic [2:0] delta, input int line, input int filter,
                                        input int alpha, input logic [1:0] plane, input int x4, input int y4);
    desc_t f;
    f = '0;
    f.wlog = 3'(wlog);
    f.hlog = 3'(hlog);
    f.mode = mode;
    f.delta = delta;
    f.line = 2'(line);
    f.cfl_filter = 2'(filter);
    f.alpha = 6'(alpha);
    f.plane = plane;
    f.x4 = 10'(x4);
    f.y4 = 10'(y4);
    return 64'(f);
  endfunction

  // Sweep step: one reset kind started a given number of clk cycles after
  // the COMMIT write, held for the minimum length (kind 0 rst_n, 1 hresetn,
  // 2 both)
  task automatic reset_in_commit(input int kind, input int offset, input int prefix);
    logic [27:0] cfg;
    logic [27:0] alt;
    logic [27:0] seen;
    logic [31:0] active_config;
    logic [31:0] active_tile;
    realtime start;
    string what;
    bit found;
    cfg = first_config;
    alt = other_config(cfg);
    what = $sformatf("reset kind %0d at commit cycle %0d", kind, offset);
    commit_start(alt);
    repeat (offset) clk_tick();
    start = $realtime;
    if (kind != 1) begin
      core_reset_assert();
      wb_garbage_in_reset = 1'b1;
    end
    if (kind != 0) begin
      host_reset_assert();
    end
    fork
      begin
        if (kind != 1) begin
          offer_during_reset(PROBE_DESC, -1);
          core_release_min(start);
          if (kind == 0) begin
            status_read_first_cycle(what);
          end
          wait_offer_taken();
        end
      end
      begin
        if (kind != 0) begin
          host_reset_min(start, alt, what);
        end
      end
      begin
        if (kind == 1) begin
          wait (host_released);
          offer_desc(PROBE_DESC, -1, 1'b0);
        end
      end
    join

    case (kind)
      0: begin
        exp_active = alt;
        expect_active(alt, {what, ", reload"});
        expect_reg(REG_CONFIG, config_reg(alt), {what, ", CONFIG kept"});
        expect_reg(REG_TILE_WIDTH, {19'd0, alt[14:2]}, {what, ", TILE_WIDTH kept"});
      end
      1: begin
        // the cut commit reaches the core whole or not at all
        found = 1'b0;
        for (int i = 0; i < 200 && !found; i++) begin
          ahb_read(REG_ACTIVE_CONFIG, active_config);
          ahb_read(REG_ACTIVE_TILE, active_tile);
          for (int j = 0; j < 3; j++) begin
            seen = (j == 0) ? cfg : ((j == 1) ? alt : CFG_DEFAULT);
            if (active_config == config_reg(seen) && active_tile == tile_reg(seen)) begin
              found = 1'b1;
            end
          end
        end
        if (!found) begin
          error($sformatf("%s: ACTIVE_CONFIG %08h ACTIVE_TILE %08h match no committed configuration", what,
                          active_config, active_tile));
        end
        wait_not_busy({what, ", defaults committed"});
        exp_pending = CFG_DEFAULT;
        pending_valid = 1'b1;
        apply_pending_with_probe({what, ", defaults applied"});
      end
      default: begin
        exp_active = CFG_DEFAULT;
        expect_active(CFG_DEFAULT, {what, ", reload of the defaults"});
      end
    endcase

    // the case prefix runs with the case's own configuration
    restart_case();
    start_stream(0, prefix);
    wait_stream();
    wait_drain(what);
  endtask

  // reset: R9, S6 (each reset alone and both, in traffic and at every cycle of a commit, and the first
  // descriptor after rst_n taken as a tile start)
  task automatic test_reset();
    logic [27:0] cfg;
    logic [27:0] alt;
    realtime start;
    int first;
    int span;
    int prefix;
    cfg = first_config;
    alt = other_config(cfg);
    prefix = (n_blocks < 4) ? n_blocks : 4;
    power_up(1'b0);
    wb_lat_min = 8;
    wb_lat_max = 24;

    // rst_n alone in traffic: the reload brings back the last commit
    restart_case();
    start_stream(0, -1);
    wait (pred_ptr >= n_pred / 2 || stream_done);
    core_reset_mid_traffic(1'b0);
    expect_active(cfg, "reload after rst_n");
    wait_stream();
    wait_drain("reset, after rst_n");
    check_all_taken("reset, after rst_n");
    final_checks("reset, after rst_n");

    // hresetn alone in traffic
    restart_case();
    start_stream(0, -1);
    wait (pred_ptr >= n_pred / 2 || stream_done);
    host_reset(3);
    wait_stream();
    wait_drain("reset, after hresetn");
    check_all_taken("reset, after hresetn");
    expect_active(exp_active, "configuration kept through hresetn");
    apply_pending_with_probe("defaults after hresetn");
    final_checks("reset, after hresetn");

    // both together in traffic; a write and read-back first after release
    restart_case();
    start_stream(0, -1);
    wait (pred_ptr >= n_pred / 2 || stream_done);
    clk_tick();
    start = $realtime;
    core_reset_assert();
    host_reset_assert();
    wb_garbage_in_reset = 1'b1;
    fork
      begin
        offer_during_reset(PROBE_DESC, -1);
        core_release_min(start);
      end
      begin
        ahb_acquire();
        hold_host_reset(start);
        hresetn <= #(DRIVE_DELAY) 1'b1;
        host_released = 1'b1;
        op_clear();
        op_add(1'b1, REG_TILE_WIDTH, 32'h0808);
        op_add(1'b0, REG_TILE_WIDTH, '0);
        op_add(1'b0, REG_CONFIG, '0);
        ahb_run(1'b1);
        ahb_release();
        if (op_rdata[1] !== 32'h0808 || op_rdata[2] !== 32'h2) begin
          error($sformatf("first transfers after both resets: TILE_WIDTH %08h CONFIG %08h", op_rdata[1],
                          op_rdata[2]));
        end
      end
    join
    wait_offer_taken();
    exp_active = CFG_DEFAULT;
    expect_active(CFG_DEFAULT, "reload after both resets");
    run_case_whole("reset, after both resets");
    check_all_taken("reset, after both resets");
    final_checks("reset, after both resets");

    // length of one commit transfer in clk cycles
    commit_start(cfg);
    first = cycle;
    wait_not_busy("measuring a commit");
    span = cycle - first;
    if (span > 80) begin
      error($sformatf("commit transfer took %0d cycles", span));
      span = 80;
    end
    $display("reset: one commit transfer takes at most %0d clk cycles", span);
    exp_pending = cfg;
    pending_valid = 1'b1;
    apply_pending_with_probe("measured commit");

    // every reset kind at every cycle of a commit transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= span + 2; offset++) begin
        reset_in_commit(kind, offset, prefix);
      end
    end

    // the first descriptor after rst_n is a tile start even without its bit,
    // so it applies a commit that arrived after the reload
    commit(alt);
    clk_tick();
    start = $realtime;
    core_reset_assert();
    core_release_min(start);
    wait_desc_ready("reload after rst_n");
    exp_active = alt;
    expect_active(alt, "reload of a commit that no tile start applied");
    commit(cfg);
    poll_reg(REG_STATUS, 32'd1 << STATUS_PENDING, 32'd1 << STATUS_PENDING, "commit after the reload");
    first_without_tile_start = 1'b1;
    restart_case();
    start_stream(0, prefix);
    wait_stream();
    first_without_tile_start = 1'b0;
    wait_drain("prefix without a tile-start bit after rst_n");
    expect_active(cfg, "commit applied by the first descriptor after rst_n");

    // in test mode rst_n bypasses the synchronizer; scan_mode changes only
    // while both reset paths agree
    clk_tick();
    scan_mode <= #(DRIVE_DELAY) 1'b1;
    clk_tick();
    start = $realtime;
    core_reset_assert();
    fork
      offer_during_reset(PROBE_DESC, -1);
      core_release_min(start);
    join
    repeat (4) clk_tick();
    scan_mode <= #(DRIVE_DELAY) 1'b0;
    wait_offer_taken();
    exp_active = last_commit;
    expect_active(last_commit, "reload after rst_n in test mode");
    restart_case();
    start_stream(0, prefix);
    wait_stream();
    wait_drain("prefix after rst_n in test mode");
    final_checks("reset");
  endtask

  task automatic hold_host_reset(input realtime start);
    int edges;
    edges = 0;
    while (edges < 3 || $realtime - start < 6.0) begin
      @(posedge hclk);
      edges++;
    end
  endtask

  // Watchdog
  realtime watchdog_ns = 0.0;

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail_now($sformatf("watchdog: run %s still going after %0.0f ns, %0d of %0d blocks taken, %0d of %0d beats %s",
                       test_name, watchdog_ns, taken_blocks, n_blocks, pred_ptr, n_pred,
                       $sformatf("predicted, %0d of %0d returned", wb_ptr, n_wb)));
  end

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      fail_now("no +test=NAME given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = (test_name == "mixed10") ? 2 : 1;
    end
    rng_desc = 32'h9E37_79B9 ^ (seed * 32'd2654435761);
    rng_pred = 32'h85EB_CA6B ^ (seed * 32'd40503);
    rng_wb = 32'hC2B2_AE35 ^ (seed * 32'd69069);
    rng_ahb = 32'h27D4_EB2F ^ (seed * 32'd1103515245);
    rng_desc |= 32'd1;
    rng_pred |= 32'd1;
    rng_wb |= 32'd1;
    rng_ahb |= 32'd1;

    case (test_name)
      "workload": case_name = "workload64";
      "loop": case_name = "loop4x4";
      "mixed": case_name = "mixed8";
      "mixed10": case_name = "mixed10";
      "edges": case_name = "edges856";
      "narrow": case_name = "narrow128";
      "cfl": case_name = "cfl";
      "ahb": case_name = "small";
      "errors": case_name = "dropped";
      "reset": case_name = "small";
      default: fail_now($sformatf("unknown run +test=%s", test_name));
    endcase
    void'($value$plusargs("case=%s", case_name));

    case (test_name)
      "loop": begin
        wb_lat_min = 3;
        wb_lat_max = 3;
      end
      "mixed", "mixed10": begin
        desc_gap_pct = 25;
        pred_ready_pct = 70;
        wb_lat_min = 0;
        wb_lat_max = 24;
        wb_gap_pct = 25;
      end
      "edges": begin
        desc_gap_pct = 10;
        pred_ready_pct = 85;
        wb_lat_min = 0;
        wb_lat_max = 8;
      end
      "narrow": begin
        wb_lat_min = 0;
        wb_lat_max = 4;
        slow_at_sb_edges = 1'b1;
        slow_lat_min = 60;
        slow_lat_max = 120;
      end
      "cfl": begin
        pred_ready_pct = 90;
        pred_burst_pct = 2;
        wb_lat_min = 0;
        wb_lat_max = 16;
      end
      default: begin
      end
    endcase

    load_case(case_name);
    // a few times the expected length of the run, in clk periods
    watchdog_ns = 20000.0 + 5.0 * real'(n_pred + n_wb) + 50.0 * real'(n_blocks);
    if (test_name == "ahb" || test_name == "errors" || test_name == "reset") begin
      watchdog_ns = 5.0 * watchdog_ns + 200000.0;
    end
    if (test_name == "narrow") begin
      watchdog_ns = 2.0 * watchdog_ns;
    end
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      watchdog_ns = watchdog_ns * clk_period_ns / 0.941;
    end
    $display("run %s: case %s, seed %0d, clk %0.3f ns", test_name, case_name, seed, clk_period_ns);

    case (test_name)
      "workload": test_workload();
      "loop": test_loop();
      "mixed": test_mixed();
      "mixed10": test_mixed10();
      "edges": test_edges();
      "narrow": test_narrow();
      "cfl": test_cfl();
      "ahb": test_ahb();
      "errors": test_errors();
      "reset": test_reset();
      default: begin
      end
    endcase
    finish_run();
  end

endmodule
