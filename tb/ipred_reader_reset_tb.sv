`timescale 1ns/1ps

// Core reset while the line-0 reader of reference assembly still has words to read
module ipred_reader_reset_tb;
  import ipred_pkg::*;

  localparam int BLOCKS = 9;
  localparam int BEATS = 256;

  // Inputs change shortly after the clock edge, as in the project's bench
  localparam realtime DRIVE_DELAY = 0.05;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = '0;
  logic         pred_valid;
  logic         pred_ready = 1'b1;
  logic [159:0] pred_data;
  logic         wb_valid = 1'b0;
  logic         wb_ready;
  logic [159:0] wb_data = '0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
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
    .hsel       (1'b0),
    .haddr      (12'h000),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'h0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  // Clocks
  real clk_period_ns = 0.941;

  // Edges from the mask's load to the fall of rst_n. At 4 the reset's first core edge meets a read that the store
  // refused, found by trying 0 to 12.
  int reset_delay = 4;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("reset_delay=%d", reset_delay));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.613;
    forever begin
      hclk = ~hclk;
      #1.0;
    end
  end

  // Superblocks 0 and 1 in coding order, then the top-left block of superblock row 1, which needs line-0 words 0 to 7.
  // Superblock 1 writes words 8 to 15 from its bottom row.
  logic [63:0] stream [BLOCKS];

  function automatic logic [63:0] luma_block(input int x, input int y, input logic [3:0] mode, input bit tile_start);
    desc_t d;
    d = '0;
    d.tile_start = tile_start;
    d.x4 = 10'(x / 4);
    d.y4 = 10'(y / 4);
    d.plane = 2'd0;
    d.mode = mode;
    d.wlog = 3'd4;
    d.hlog = 3'd4;
    return 64'(d);
  endfunction

  initial begin
    stream[0] = luma_block(0, 0, MODE_DC, 1'b1);
    stream[1] = luma_block(64, 0, MODE_DC, 1'b0);
    stream[2] = luma_block(0, 64, MODE_DC, 1'b0);
    stream[3] = luma_block(64, 64, MODE_DC, 1'b0);
    stream[4] = luma_block(128, 0, MODE_DC, 1'b0);
    stream[5] = luma_block(192, 0, MODE_DC, 1'b0);
    stream[6] = luma_block(128, 64, MODE_DC, 1'b0);
    stream[7] = luma_block(192, 64, MODE_DC, 1'b0);
    stream[8] = luma_block(0, 128, MODE_V, 1'b0);
  end

  // Run state
  int trace = 0;
  int cycle = 0;
  int beats_taken = 0;
  int failures = 0;

  // A run that hangs ends here
  initial begin
    #(100000.0 * clk_period_ns);
    $display("BENCH FAIL: still running after 100000 cycles, %0d beats taken", beats_taken);
    $finish;
  end

  // Port trace, compared between two designs
  initial begin
    string path;
    if ($value$plusargs("trace=%s", path)) begin
      trace = $fopen(path, "w");
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (trace != 0) begin
      $fwrite(trace, "%0d %b %b %b %h\n", cycle, desc_ready, pred_valid, wb_ready, pred_valid ? pred_data : 160'h0);
    end
  end

  // Reconstruction block: each beat returns once taken, as a ramp of 8-bit samples that differs from beat to beat, so
  // that the line-0 words differ from word to word. Beats from hold_from on wait until it is cleared, and a reset drops
  // the beats not yet returned.
  logic [159:0] returns [$];
  int           returned = 0;
  int           sent = 0;
  int           hold_from = -1;

  function automatic logic [159:0] reconstruction(input int beat);
    logic [159:0] samples;
    for (int s = 0; s < 16; s++) begin
      samples[10*s +: 10] = {2'b00, 8'(beat * 7 + s * 13)};
    end
    return samples;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      returns.delete();
      sent = 0;
      wb_valid <= #(DRIVE_DELAY) 1'b0;
    end else begin
      if (pred_valid && pred_ready) begin
        returns.push_back(reconstruction(returned));
        returned++;
        beats_taken++;
      end
      if (!wb_valid || wb_ready) begin
        if (returns.size() > 0 && (hold_from < 0 || sent < hold_from)) begin
          wb_valid <= #(DRIVE_DELAY) 1'b1;
          wb_data <= #(DRIVE_DELAY) returns.pop_front();
          sent++;
        end else begin
          wb_valid <= #(DRIVE_DELAY) 1'b0;
        end
      end
    end
  end

  // Line-0 reader at the edges of the reset
  int reset_edges = 0;
  int busy_at_reset = 0;
  int refused_at_reset = 0;

  always @(posedge clk) begin
    if (dut.rst === 1'b1) begin
      reset_edges++;
      if (dut.u_assembly.u_gather.u_l0_reader.waiting != '0) begin
        busy_at_reset++;
        refused_at_reset += int'(dut.u_assembly.u_gather.u_l0_reader.advance === 1'b0);
      end
    end
  end

  task automatic send_stream();
    for (int b = 0; b < BLOCKS; b++) begin
      desc_valid <= #(DRIVE_DELAY) 1'b1;
      desc_data <= #(DRIVE_DELAY) stream[b];
      do @(posedge clk); while (!(desc_valid && desc_ready));
      desc_valid <= #(DRIVE_DELAY) 1'b0;
    end
  endtask

  task automatic wait_drained(input int beats, input string what);
    int start;
    start = cycle;
    while (beats_taken < beats || returns.size() > 0 || wb_valid) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        $display("BENCH FAIL: %s: %0d of %0d beats after 20000 cycles", what, beats_taken, beats);
        failures++;
        return;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  initial begin
    // Power-up with both resets, hresetn released first
    repeat (12) @(posedge clk);
    @(posedge hclk);
    hresetn <= #(DRIVE_DELAY) 1'b1;
    @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b1;
    wait (desc_ready === 1'b1);

    // The bottom row of block 6 and all after it are held back until the reader loads its mask, so that their line-0
    // writes meet its reads. rst_n falls reset_delay edges later and reaches the core two edges after that.
    hold_from = 6 * BEATS + 16;
    fork
      send_stream();
    join_none
    do @(posedge clk); while (dut.u_assembly.u_gather.u_l0_reader.waiting == '0);
    hold_from = -1;
    repeat (reset_delay) @(posedge clk);
    reset_edges = 0;
    busy_at_reset = 0;
    refused_at_reset = 0;
    rst_n <= #(DRIVE_DELAY) 1'b0;
    disable fork;
    desc_valid <= #(DRIVE_DELAY) 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b1;
    beats_taken = 0;
    wait (desc_ready === 1'b1);
    $display("reset over by cycle %0d: %0d core edges, line-0 reader busy at %0d of them, its read refused at %0d",
             cycle, reset_edges, busy_at_reset, refused_at_reset);
    if (refused_at_reset == 0) begin
      $display("BENCH FAIL: the reset met no refused read of a busy line-0 reader");
      failures++;
    end

    // The whole stream again after the reset
    send_stream();
    wait_drained(BLOCKS * BEATS, "stream after the reset");
    $display("stream after the reset: %0d beats predicted and returned by cycle %0d", beats_taken, cycle);

    if (trace != 0) begin
      $fclose(trace);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
