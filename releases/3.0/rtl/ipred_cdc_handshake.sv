// Four-phase request and acknowledge crossing with held data.
// A transfer loads the held register and raises the request. The destination
// takes the held word when it sees the request, then acknowledges, and the
// source drops the request and waits for the acknowledge to fall before the
// held register may change again.
module ipred_cdc_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data,
  input  logic             scan_en
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             launch;
  logic             take;
  logic             draining;
  logic [WIDTH-1:0] held;
  logic             held_clk;
  logic             dst_data_clk;

  // Source side
  assign src_ready = !request & !acknowledge_sync;
  assign launch    = src_valid & src_ready & !src_rst;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  ipred_clock_gate u_held_gate (
    .clk     (src_clk),
    .enable  (launch),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= src_data;
  end

  // Both synchronizers run through either reset, so that a side leaving
  // reset sees the other side's real level and never a reset value.
  ipred_sync u_acknowledge_sync (
    .clk (src_clk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  ipred_sync u_request_sync (
    .clk (dst_clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_sync)
  );

  // Destination side
  // After its reset the destination acknowledges a request it finds high
  // without taking the word, because the source may already be past it.
  // Normal transfers resume once the request has been seen low.
  assign take = request_sync & !acknowledge & !draining;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      acknowledge <= 1'b0;
      draining    <= 1'b1;
      dst_valid   <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      dst_valid   <= take;
      if (!request_sync) begin
        draining <= 1'b0;
      end
    end
  end

  ipred_clock_gate u_dst_data_gate (
    .clk     (dst_clk),
    .enable  (take | dst_rst),
    .scan_en (scan_en),
    .gclk    (dst_data_clk)
  );

  always_ff @(posedge dst_data_clk) begin
    if (dst_rst) begin
      dst_data <= '0;
    end else begin
      dst_data <= held;
    end
  end

endmodule
