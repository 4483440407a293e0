`timescale 1ns/1ps

// Four-state check of ipred's outputs with X on every data input that is not in use
module ipred_xcheck_tb;
  import ipred_pkg::*;

  // Inputs change shortly after the clock edge, as in the main bench
  localparam realtime DRIVE_DELAY = 0.05;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_TILE_WIDTH = 12'h008;
  localparam logic [11:0] REG_TILE_HEIGHT = 12'h00C;
  localparam logic [11:0] REG_COMMIT = 12'h010;
  localparam logic [11:0] REG_ERROR = 12'h018;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = 'x;
  logic         pred_valid;
  logic         pred_ready = 1'b0;
  logic [159:0] pred_data;
  logic         wb_valid = 1'b0;
  logic         wb_ready;
  logic [159:0] wb_data = 'x;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = 'x;
  logic [1:0]   htrans = HTRANS_IDLE;
  logic         hwrite = 'x;
  logic [2:0]   hsize = 'x;
  logic [31:0]  hwdata = 'x;
  logic         hready = 1'b1;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = 'x;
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

  initial begin
    forever begin
      #0.4705;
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

  int errors = 0;

  // Resets from power-up, each held for the specified 6 ns unless a plusarg shortens it
  localparam realtime RESET_NS = 6.0;
  localparam realtime WATCHDOG_NS = 100000.0;

  realtime rst_n_ns = RESET_NS;
  realtime hresetn_ns = RESET_NS;
  int clk_samples = 0;
  int hclk_samples = 0;

  // Control outputs of each clock. ERROR and its events are register fields, so the
  // ports carry no error or interrupt line. scan_out is left out: in functional mode
  // it shows the last flop of each chain, and most of those hold data with no reset.
  wire [2:0] clk_controls = {desc_ready, pred_valid, wb_ready};
  wire [1:0] hclk_controls = {hreadyout, hresp};

  // Sampled mid-cycle, from the end of the specified reset length on
  always @(negedge clk) begin
    if ($realtime >= RESET_NS) begin
      clk_samples++;
      if ($isunknown(clk_controls)) begin
        $error("control output unknown at %0.3f ns: desc_ready %b pred_valid %b wb_ready %b", $realtime,
               desc_ready, pred_valid, wb_ready);
        errors++;
      end
      if (pred_valid === 1'b1 && $isunknown(pred_data)) begin
        $error("pred_data unknown while pred_valid: %h", pred_data);
        errors++;
      end
    end
  end

  always @(negedge hclk) begin
    if ($realtime >= RESET_NS) begin
      hclk_samples++;
      if ($isunknown(hclk_controls)) begin
        $error("control output unknown at %0.3f ns: hreadyout %b hresp %b", $realtime, hreadyout, hresp);
        errors++;
      end
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog: still running after %0.0f ns", WATCHDOG_NS);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Writeback queue: every taken beat comes back two cycles later, in order
  logic [159:0] wb_beat [64];
  int wb_due [64];
  int wb_head = 0;
  int wb_tail = 0;
  int cycle = 0;
  int beats_taken = 0;

  // Reconstruction model: prediction returned unchanged
  always @(posedge clk) begin
    if (rst_n && pred_valid === 1'b1 && pred_ready) begin
      wb_beat[wb_tail % 64] = pred_data;
      wb_due[wb_tail % 64] = cycle + 2;
      wb_tail++;
      beats_taken++;
    end
    if (wb_valid && wb_ready === 1'b1) begin
      wb_head++;
      wb_valid <= #(DRIVE_DELAY) 1'b0;
      wb_data <= #(DRIVE_DELAY) 'x;
    end
    if ((!wb_valid || wb_ready === 1'b1) && wb_head < wb_tail && cycle >= wb_due[wb_head % 64]) begin
      wb_valid <= #(DRIVE_DELAY) 1'b1;
      wb_data <= #(DRIVE_DELAY) wb_beat[wb_head % 64];
    end
    cycle++;
  end

  // AHB-Lite transfers with X on the address and data buses outside their phases
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(posedge hclk);
    hsel <= #(DRIVE_DELAY) 1'b1;
    htrans <= #(DRIVE_DELAY) HTRANS_NONSEQ;
    haddr <= #(DRIVE_DELAY) addr;
    hwrite <= #(DRIVE_DELAY) write;
    @(posedge hclk);
    hsel <= #(DRIVE_DELAY) 1'b0;
    htrans <= #(DRIVE_DELAY) HTRANS_IDLE;
    haddr <= #(DRIVE_DELAY) 'x;
    hwrite <= #(DRIVE_DELAY) 'x;
    hwdata <= #(DRIVE_DELAY) write ? wdata : 'x;
    @(posedge hclk);
    rdata = hrdata;
    hwdata <= #(DRIVE_DELAY) 'x;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, addr, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_transfer(1'b0, addr, 'x, data);
  endtask

  task automatic offer(input logic [63:0] d);
    @(posedge clk);
    desc_valid <= #(DRIVE_DELAY) 1'b1;
    desc_data <= #(DRIVE_DELAY) d;
    for (int waited = 1; ; waited++) begin
      @(posedge clk);
      if (desc_ready === 1'b1) begin
        break;
      end
      if (waited == 5000) begin
        $error("descriptor %h not taken", d);
        errors++;
        break;
      end
    end
    desc_valid <= #(DRIVE_DELAY) 1'b0;
    desc_data <= #(DRIVE_DELAY) 'x;
  endtask

  function automatic logic [63:0] block(input int wlog, input int hlog, input logic [3:0] mode, input int x4,
                                        input int y4, input bit tile_start);
    desc_t f;
    f = '0;
    f.wlog = 3'(wlog);
    f.hlog = 3'(hlog);
    f.mode = mode;
    f.x4 = 10'(x4);
    f.y4 = 10'(y4);
    f.tile_start = tile_start;
    return 64'(f);
  endfunction

  task automatic wait_beats(input int count);
    int waited;
    waited = 0;
    while (beats_taken < count || wb_head < wb_tail) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        $error("only %0d of %0d beats came back", beats_taken, count);
        errors++;
        break;
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    pred_ready = 1'b1;

    // both resets from power-up: rst_n released between clk edges, hresetn just after an hclk edge
    void'($value$plusargs("rst_n_ns=%f", rst_n_ns));
    void'($value$plusargs("hresetn_ns=%f", hresetn_ns));
    fork
      begin
        while ($realtime < hresetn_ns) @(posedge hclk);
        hresetn <= #(DRIVE_DELAY) 1'b1;
      end
      begin
        #(rst_n_ns);
        rst_n = 1'b1;
      end
    join
    @(posedge hclk);

    // configuration: 64x64 tile, 8-bit, filter on
    ahb_read(REG_ID, value);
    if ($isunknown(value) || value !== 32'h4950_5244) begin
      $error("ID reads %h", value);
      errors++;
    end
    ahb_write(REG_CONFIG, 32'h2);
    ahb_write(REG_TILE_WIDTH, 32'd64);
    ahb_write(REG_TILE_HEIGHT, 32'd64);
    for (int i = 0; i < 50; i++) begin
      ahb_read(REG_COMMIT, value);
      if (value === 32'd0) begin
        break;
      end
    end
    ahb_write(REG_COMMIT, 32'h1);
    for (int i = 0; i < 50; i++) begin
      ahb_read(REG_COMMIT, value);
      if (value === 32'd0) begin
        break;
      end
    end

    // a few blocks that read their neighbours, a bad one and an EXTERNAL one
    offer(block(0, 0, MODE_DC, 0, 0, 1'b1));
    offer(block(0, 0, MODE_V, 1, 0, 1'b0));
    offer(block(0, 0, MODE_H, 0, 1, 1'b0));
    offer(block(0, 0, MODE_D45, 1, 1, 1'b0));
    offer(block(1, 1, MODE_PAETH, 2, 0, 1'b0));
    offer(block(1, 1, MODE_D113, 0, 2, 1'b0));
    offer(block(1, 1, MODE_SMOOTH, 2, 2, 1'b0));
    offer(block(0, 0, 4'd15, 0, 4, 1'b0));
    wait_beats(16);
    offer(block(0, 0, MODE_EXTERNAL, 0, 4, 1'b0));
    wb_beat[wb_tail % 64] = {16{10'd100}};
    wb_due[wb_tail % 64] = cycle + 2;
    wb_tail++;
    offer(block(0, 0, MODE_D203, 1, 4, 1'b0));
    wait_beats(17);

    // every word of the register map reads a known value
    for (int addr = 0; addr < 4096; addr += 4) begin
      ahb_read(12'(addr), value);
      if ($isunknown(value)) begin
        $error("register %h reads %h", addr, value);
        errors++;
      end
    end
    ahb_read(REG_ERROR, value);
    if (value !== 32'h4) begin
      $error("ERROR reads %h, expected BAD_DESC alone", value);
      errors++;
    end

    repeat (10) @(posedge clk);
    $display("XCHECK samples clk %0d hclk %0d from %0.1f ns, resets rst_n %0.1f ns hresetn %0.1f ns",
             clk_samples, hclk_samples, RESET_NS, rst_n_ns, hresetn_ns);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
