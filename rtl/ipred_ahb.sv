// AHB-Lite register slave with the configuration and status crossings.
// A COMMIT write copies the shadow registers into the committed set and sends
// it to the core, which returns its status and error events continuously.
// After its own reset the core asks for a reload, and we answer with the
// committed set.
module ipred_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        cfg_valid,
  output logic [27:0] cfg_data,
  input  logic        st_idle,
  input  logic        st_pending,
  input  logic        st_reload,
  input  logic        st_err_stray,
  input  logic        st_err_missing,
  input  logic        st_err_bad,
  input  logic [31:0] st_block_count,
  input  logic [27:0] st_active
);

  localparam logic [31:0] ID_VALUE     = 32'h4950_5244;
  localparam logic [1:0]  CONFIG_RESET = 2'b10;
  localparam logic [12:0] TILE_RESET   = 13'd4096;

  // Release 4.0: base layers 4, metal 0
  localparam logic [7:0]  BASE_REVISION  = 8'h04;
  localparam logic [7:0]  METAL_REVISION = 8'h00;

  // Word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CONFIG        = 10'h001;
  localparam logic [9:0] ADDR_TILE_WIDTH    = 10'h002;
  localparam logic [9:0] ADDR_TILE_HEIGHT   = 10'h003;
  localparam logic [9:0] ADDR_COMMIT        = 10'h004;
  localparam logic [9:0] ADDR_STATUS        = 10'h005;
  localparam logic [9:0] ADDR_ERROR         = 10'h006;
  localparam logic [9:0] ADDR_BLOCK_COUNT   = 10'h007;
  localparam logic [9:0] ADDR_ACTIVE_CONFIG = 10'h008;
  localparam logic [9:0] ADDR_ACTIVE_TILE   = 10'h009;
  localparam logic [9:0] ADDR_REVISION      = 10'h00A;

  localparam int STATUS_WIDTH = 66;

  logic hreset;
  logic bank_reset;

  assign hreset = !hresetn;

  // The bus interface takes hresetn directly, so the first transfer after
  // release is served. The register bank, the commit logic and our side of
  // both crossings take it through one flop, because their clock gates open
  // on reset and must see it at the same edge as the flops behind them.
  always_ff @(posedge hclk) begin
    bank_reset <= hreset;
  end

  // Address phase
  logic       start;
  logic       read_start;
  logic [9:0] word;

  assign start      = hsel & htrans[1] & hready;
  assign read_start = start & !hwrite;
  assign word       = haddr[11:2];

  // Data phase write strobes
  logic write_config;
  logic write_tile_width;
  logic write_tile_height;
  logic write_commit;
  logic write_error;

  always_ff @(posedge hclk) begin
    if (hreset) begin
      write_config      <= 1'b0;
      write_tile_width  <= 1'b0;
      write_tile_height <= 1'b0;
      write_commit      <= 1'b0;
      write_error       <= 1'b0;
    end else begin
      write_config      <= start & hwrite & (word == ADDR_CONFIG);
      write_tile_width  <= start & hwrite & (word == ADDR_TILE_WIDTH);
      write_tile_height <= start & hwrite & (word == ADDR_TILE_HEIGHT);
      write_commit      <= start & hwrite & (word == ADDR_COMMIT);
      write_error       <= start & hwrite & (word == ADDR_ERROR);
    end
  end

  // Write buffer
  // Writes reach the register bank from plain flops one cycle after their
  // data phase, so no gated register or gate enable depends on a port. A port
  // that changes right at the clock edge, as it can in simulation, could
  // otherwise be seen by a gate and by its register at different edges.
  logic        apply_config;
  logic        apply_tile_width;
  logic        apply_tile_height;
  logic        apply_commit;
  logic        apply_error;
  logic [12:0] apply_data;

  always_ff @(posedge hclk) begin
    if (hreset) begin
      apply_config      <= 1'b0;
      apply_tile_width  <= 1'b0;
      apply_tile_height <= 1'b0;
      apply_commit      <= 1'b0;
      apply_error       <= 1'b0;
    end else begin
      apply_config      <= write_config;
      apply_tile_width  <= write_tile_width;
      apply_tile_height <= write_tile_height;
      apply_commit      <= write_commit;
      apply_error       <= write_error;
    end
  end

  always_ff @(posedge hclk) begin
    apply_data <= hwdata[12:0];
  end

  // Shadow registers
  logic [1:0]  shadow_config;
  logic [12:0] shadow_tile_width;
  logic [12:0] shadow_tile_height;
  logic        config_clk;
  logic        tile_width_clk;
  logic        tile_height_clk;

  ipred_clock_gate u_config_gate (
    .clk     (hclk),
    .enable  (apply_config | bank_reset),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (bank_reset) begin
      shadow_config <= CONFIG_RESET;
    end else begin
      shadow_config <= apply_data[1:0];
    end
  end

  ipred_clock_gate u_tile_width_gate (
    .clk     (hclk),
    .enable  (apply_tile_width | bank_reset),
    .scan_en (scan_en),
    .gclk    (tile_width_clk)
  );

  always_ff @(posedge tile_width_clk) begin
    if (bank_reset) begin
      shadow_tile_width <= TILE_RESET;
    end else begin
      shadow_tile_width <= apply_data;
    end
  end

  ipred_clock_gate u_tile_height_gate (
    .clk     (hclk),
    .enable  (apply_tile_height | bank_reset),
    .scan_en (scan_en),
    .gclk    (tile_height_clk)
  );

  always_ff @(posedge tile_height_clk) begin
    if (bank_reset) begin
      shadow_tile_height <= TILE_RESET;
    end else begin
      shadow_tile_height <= apply_data;
    end
  end

  // Commit and reload
  logic        cfg_send;
  logic        cfg_ready;
  logic        busy;
  logic        commit_accept;
  logic        reload_answer;
  logic [27:0] committed;
  logic        committed_clk;
  logic [1:0]  status_since_cfg;
  logic        status_valid;
  logic [STATUS_WIDTH-1:0] status;
  logic        status_reload;

  assign busy          = cfg_send | !cfg_ready;
  assign commit_accept = apply_commit & apply_data[0] & !busy;
  assign reload_answer = status_reload & (status_since_cfg == 2'd2) & !busy;

  ipred_clock_gate u_committed_gate (
    .clk     (hclk),
    .enable  (commit_accept | bank_reset),
    .scan_en (scan_en),
    .gclk    (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (bank_reset) begin
      committed <= {TILE_RESET, TILE_RESET, CONFIG_RESET};
    end else begin
      committed <= {shadow_tile_height, shadow_tile_width, shadow_config};
    end
  end

  // The reset value of cfg_send commits the defaults after hresetn
  always_ff @(posedge hclk) begin
    if (bank_reset) begin
      cfg_send <= 1'b1;
    end else if (commit_accept | reload_answer) begin
      cfg_send <= 1'b1;
    end else if (cfg_ready) begin
      cfg_send <= 1'b0;
    end
  end

  // A reload request is believed only from the second status word that
  // arrives after a configuration transfer has completed. The first one may
  // have left the core before the core applied that transfer, and answering
  // it would send a second copy that then shows up as a pending commit.
  always_ff @(posedge hclk) begin
    if (bank_reset) begin
      status_since_cfg <= 2'd0;
    end else if (busy) begin
      status_since_cfg <= 2'd0;
    end else if (status_valid & (status_since_cfg != 2'd2)) begin
      status_since_cfg <= status_since_cfg + 2'd1;
    end
  end

  ipred_cdc_handshake #(
    .WIDTH (28)
  ) u_cfg_cdc (
    .src_clk   (hclk),
    .src_rst   (bank_reset),
    .src_valid (cfg_send),
    .src_ready (cfg_ready),
    .src_data  (committed),
    .dst_clk   (clk),
    .dst_rst   (rst),
    .dst_valid (cfg_valid),
    .dst_data  (cfg_data),
    .scan_en   (scan_en)
  );

  // Status events collected between status words
  logic [2:0]              event_now;
  logic [2:0]              event_held;
  logic                    status_ready;
  logic [STATUS_WIDTH-1:0] status_word;

  assign event_now   = {st_err_bad, st_err_missing, st_err_stray};
  assign status_word = {st_active, st_block_count, event_held | event_now, st_reload, st_pending, st_idle};

  always_ff @(posedge clk) begin
    if (rst) begin
      event_held <= 3'b000;
    end else if (status_ready) begin
      event_held <= 3'b000;
    end else begin
      event_held <= event_held | event_now;
    end
  end

  ipred_cdc_handshake #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_cdc (
    .src_clk   (clk),
    .src_rst   (rst),
    .src_valid (1'b1),
    .src_ready (status_ready),
    .src_data  (status_word),
    .dst_clk   (hclk),
    .dst_rst   (bank_reset),
    .dst_valid (status_valid),
    .dst_data  (status),
    .scan_en   (scan_en)
  );

  // Status fields
  logic        status_idle;
  logic        status_pending;
  logic [2:0]  status_events;
  logic [31:0] status_block_count;
  logic [1:0]  status_active_config;
  logic [12:0] status_active_width;
  logic [12:0] status_active_height;

  assign status_idle          = status[0];
  assign status_pending       = status[1];
  assign status_reload        = status[2];
  assign status_events        = status[5:3];
  assign status_block_count   = status[37:6];
  assign status_active_config = status[39:38];
  assign status_active_width  = status[52:40];
  assign status_active_height = status[65:53];

  // Error flags, sticky, write 1 to clear
  // An event that arrives with a clearing write stays set.
  logic [2:0] error;
  logic [2:0] error_next;
  logic       error_clk;

  assign error_next = (error & ~(apply_error ? apply_data[2:0] : 3'b000))
                    | (status_valid ? status_events : 3'b000);

  ipred_clock_gate u_error_gate (
    .clk     (hclk),
    .enable  (apply_error | status_valid | bank_reset),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (bank_reset) begin
      error <= 3'b000;
    end else begin
      error <= error_next;
    end
  end

  // Revision from tie cells
  logic [15:0] revision;

  ipred_revision #(
    .VALUE ({BASE_REVISION, METAL_REVISION})
  ) u_revision (
    .revision (revision)
  );

  // Read data
  // A read returns the bank as it stands after every earlier write, so the
  // writes still in the data phase or in the write buffer are forwarded.
  logic [1:0]  config_next;
  logic [12:0] tile_width_next;
  logic [12:0] tile_height_next;
  logic        busy_next;
  logic [2:0]  error_read;
  logic [31:0] read_value;

  assign config_next      = write_config ? hwdata[1:0]
                          : apply_config ? apply_data[1:0]
                          : shadow_config;
  assign tile_width_next  = write_tile_width ? hwdata[12:0]
                          : apply_tile_width ? apply_data
                          : shadow_tile_width;
  assign tile_height_next = write_tile_height ? hwdata[12:0]
                          : apply_tile_height ? apply_data
                          : shadow_tile_height;
  assign busy_next        = busy | commit_accept | reload_answer | (write_commit & hwdata[0]);
  assign error_read       = error_next & ~(write_error ? hwdata[2:0] : 3'b000);

  always_comb begin
    case (word)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CONFIG:        read_value = {30'd0, config_next};
      ADDR_TILE_WIDTH:    read_value = {19'd0, tile_width_next};
      ADDR_TILE_HEIGHT:   read_value = {19'd0, tile_height_next};
      ADDR_COMMIT:        read_value = {31'd0, busy_next};
      ADDR_STATUS:        read_value = {29'd0, status_reload, status_pending, status_idle};
      ADDR_ERROR:         read_value = {29'd0, error_read};
      ADDR_BLOCK_COUNT:   read_value = status_block_count;
      ADDR_ACTIVE_CONFIG: read_value = {30'd0, status_active_config};
      ADDR_ACTIVE_TILE:   read_value = {3'd0, status_active_height, 3'd0, status_active_width};
      ADDR_REVISION:      read_value = {16'd0, revision};
      default:            read_value = 32'd0;
    endcase
  end

  // hrdata samples the address phase, so it stays on the plain clock too
  always_ff @(posedge hclk) begin
    if (hreset) begin
      hrdata <= 32'd0;
    end else if (read_start) begin
      hrdata <= read_value;
    end else begin
      hrdata <= 32'd0;
    end
  end

  // No wait states and no errors
  always_ff @(posedge hclk) begin
    hreadyout <= 1'b1;
    hresp     <= 1'b0;
  end

endmodule
