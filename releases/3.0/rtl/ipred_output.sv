// Output stage: gathers the lanes' samples into beats and queues them for the
// prediction port. The queue's head is the port register itself. It never
// overflows because the window select keeps no more beats in flight or queued
// than the queue holds.
module ipred_output #(
  parameter  int LANES       = 8,
  localparam int SAMPLES     = 16 / LANES,
  localparam int SAMPLE_BITS = (SAMPLES > 1) ? $clog2(SAMPLES) : 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Lane results
  input  logic                   lane_valid,
  input  logic [SAMPLE_BITS-1:0] lane_sample,
  input  logic [LANES-1:0][9:0]  lane_data,

  // Prediction port
  output logic                   pred_valid,
  input  logic                   pred_ready,
  output logic [159:0]           pred_data,
  output logic                   beat_sent
);

  // Four beats, or seven at 16 lanes, where four cannot cover the beats in flight at one a cycle
  localparam int QUEUE  = (SAMPLES == 1) ? 7 : 4;
  localparam int BUFFER = QUEUE - 1;

  // Gather
  logic [15:0][9:0] beat;
  logic             push;

  assign push = lane_valid && (lane_sample == SAMPLE_BITS'(SAMPLES - 1));

  for (genvar slot = 0; slot < SAMPLES - 1; slot++) begin : g_gather
    logic [LANES-1:0][9:0] held;
    logic                  gather_clk;

    ipred_clock_gate u_gather_gate (
      .clk     (clk),
      .enable  ((lane_valid && lane_sample == SAMPLE_BITS'(slot)) | rst),
      .scan_en (scan_en),
      .gclk    (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      held <= lane_data;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign beat[lane * SAMPLES + slot] = held[lane];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_last
    assign beat[lane * SAMPLES + SAMPLES - 1] = lane_data[lane];
  end

  // Queue control
  logic                      pop;
  logic                      head_load;
  logic                      from_buffer;
  logic                      buffer_push;
  logic [2:0]                write_ptr;
  logic [2:0]                read_ptr;
  logic [2:0]                count;
  logic [BUFFER-1:0][159:0]  entry;

  assign pop         = pred_valid && pred_ready;
  assign from_buffer = (count != 3'd0);
  assign head_load   = (!pred_valid || pop) && (from_buffer || push);
  assign buffer_push = push && (from_buffer || (pred_valid && !pop));
  assign beat_sent   = pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_valid <= 1'b0;
      write_ptr  <= '0;
      read_ptr   <= '0;
      count      <= '0;
    end else begin
      pred_valid <= head_load || (pred_valid && !pop);
      if (buffer_push) begin
        write_ptr <= (write_ptr == 3'(BUFFER - 1)) ? 3'd0 : write_ptr + 3'd1;
      end
      if (head_load && from_buffer) begin
        read_ptr <= (read_ptr == 3'(BUFFER - 1)) ? 3'd0 : read_ptr + 3'd1;
      end
      count <= count + 3'(buffer_push) - 3'(head_load && from_buffer);
    end
  end

  // pred_ready arrives late in the cycle and the gates' clock early, so each gate's enable is a select by
  // pred_ready between two terms of registered state
  logic push_ready;
  logic push_waiting;
  logic head_enable;

  assign push_ready   = push && from_buffer;
  assign push_waiting = push && (from_buffer || pred_valid);
  assign head_enable  = pred_ready ? ((from_buffer || push) | rst) : ((!pred_valid && (from_buffer || push)) | rst);

  // Buffer entries
  for (genvar slot = 0; slot < BUFFER; slot++) begin : g_entry
    logic entry_clk;
    logic entry_enable;

    assign entry_enable = pred_ready ? ((push_ready && write_ptr == 3'(slot)) | rst)
                                     : ((push_waiting && write_ptr == 3'(slot)) | rst);

    ipred_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_enable),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [159:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= beat;
    end

    assign entry[slot] = stored;
  end

  // Port register
  logic head_clk;

  ipred_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_enable),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  logic [159:0] oldest;

  always_comb begin
    oldest = '0;
    for (int slot = 0; slot < BUFFER; slot++) begin
      oldest = oldest | ({160{read_ptr == 3'(slot)}} & entry[slot]);
    end
  end

  always_ff @(posedge head_clk) begin
    pred_data <= from_buffer ? oldest : beat;
  end

endmodule
