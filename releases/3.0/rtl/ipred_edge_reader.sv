// Issues one store read per grant from a registered request, lowest slot first
module ipred_edge_reader #(
  parameter int SLOTS        = 32,
  parameter int INDEX_BITS   = 5,
  parameter int ADDRESS_BITS = 6
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    load,
  input  logic [SLOTS-1:0]        load_mask,
  output logic [INDEX_BITS-1:0]   next_index,
  input  logic [ADDRESS_BITS-1:0] next_address,
  output logic                    rd_req,
  output logic [ADDRESS_BITS-1:0] rd_addr,
  input  logic                    rd_gnt,
  input  logic                    rd_rvalid,
  output logic                    ret_valid,
  output logic [INDEX_BITS-1:0]   ret_index,
  output logic                    busy
);

  logic [SLOTS-1:0]      waiting;
  logic [SLOTS-1:0]      waiting_next;
  logic                  waiting_any;
  logic [SLOTS-1:0]      lowest;
  logic                  advance;
  logic                  granted;
  logic                  request_clk;
  logic [INDEX_BITS-1:0] request_index;
  logic                  stage1_valid;
  logic                  stage2_valid;
  logic [INDEX_BITS-1:0] stage1_index;
  logic [INDEX_BITS-1:0] stage2_index;

  // Lowest waiting slot
  always_comb begin
    next_index = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (waiting[slot]) begin
        next_index = INDEX_BITS'(slot);
      end
    end
  end

  assign lowest  = waiting & (~waiting + SLOTS'(1));
  assign granted = rd_req & rd_gnt;
  assign advance = !rd_req | rd_gnt;

  always_comb begin
    if (load) begin
      waiting_next = load_mask;
    end else if (advance) begin
      waiting_next = waiting & ~lowest;
    end else begin
      waiting_next = waiting;
    end
  end

  // Waiting mask, clocked at a load and when a waiting slot is taken
  logic waiting_clk;

  ipred_clock_gate u_waiting_gate (
    .clk     (clk),
    .enable  (load | (advance & (waiting != '0)) | rst),
    .scan_en (scan_en),
    .gclk    (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      waiting <= waiting_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_any <= 1'b0;
      rd_req      <= 1'b0;
    end else begin
      waiting_any <= waiting_next != '0;
      if (load) begin
        rd_req <= 1'b0;
      end else if (advance) begin
        rd_req <= waiting_any;
      end
    end
  end

  ipred_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (advance | rst),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_index <= next_index;
    rd_addr       <= next_address;
  end

  // Data returns two cycles after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= granted;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_index <= request_index;
    stage2_index <= stage1_index;
  end

  assign ret_valid = rd_rvalid;
  assign ret_index = stage2_index;
  assign busy      = rd_req | waiting_any | stage1_valid | stage2_valid;

endmodule
