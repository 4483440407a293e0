// Four-phase request and acknowledge crossing with held data.
// A transfer loads the held register and raises the request. The destination
// takes the held word when it sees the request, then acknowledges, and the
// source drops the request and waits for the acknowledge to fall before the
// held register may change again. After its own reset the source first runs a
// restart handshake, which tells it when no acknowledge of a cut request can
// still reach it.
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
  logic             restart;
  logic             restart_sync;
  logic             restart_acknowledge;
  logic             restart_acknowledge_sync;
  logic             launch;
  logic             take;
  logic             draining;
  logic [WIDTH-1:0] held;
  logic             held_clk;
  logic             dst_data_clk;

  // Source side
  assign src_ready = !request & !acknowledge_sync & !restart & !restart_acknowledge_sync;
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

  // Restart after the source reset
  // A request cut by the reset may still be taken and acknowledged, and that
  // acknowledge can reach us several cycles after the reset, where it would be
  // taken for the next request. So we hold the request low until the
  // destination has answered restart at a point where it saw the request low,
  // and until that answer has fallen again.
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      restart <= 1'b1;
    end else if (restart_acknowledge_sync) begin
      restart <= 1'b0;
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

  // The synchronizers run through either reset, so that a side leaving
  // reset sees the other side's real level and never a reset value.
  ipred_sync u_acknowledge_sync (
    .clk (src_clk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  ipred_sync u_restart_acknowledge_sync (
    .clk (src_clk),
    .rst (1'b0),
    .d   (restart_acknowledge),
    .q   (restart_acknowledge_sync)
  );

  ipred_sync u_request_sync (
    .clk (dst_clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_sync)
  );

  ipred_sync u_restart_sync (
    .clk (dst_clk),
    .rst (1'b0),
    .d   (restart),
    .q   (restart_sync)
  );

  // Destination side
  // The acknowledge follows the request through our own reset, so that the
  // source never sees it fall before the request has. After the reset we
  // take nothing until the request has been seen low, because a request
  // still high may have been taken before.
  assign take = request_sync & !acknowledge & !draining;

  always_ff @(posedge dst_clk) begin
    acknowledge <= request_sync;
  end

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      draining  <= 1'b1;
      dst_valid <= 1'b0;
    end else begin
      dst_valid <= take;
      if (!request_sync) begin
        draining <= 1'b0;
      end
    end
  end

  // Restart answer
  // Raised only at an edge that sees the request low, the same edge at which
  // the acknowledge falls. The request stays low until this answer has come
  // and gone, so no acknowledge can rise behind it.
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      restart_acknowledge <= 1'b0;
    end else if (!restart_sync) begin
      restart_acknowledge <= 1'b0;
    end else if (!request_sync) begin
      restart_acknowledge <= 1'b1;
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
