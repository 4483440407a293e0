// Prediction datapath: register file, window select, lanes and output stage
module ipred_datapath
  import ipred_pkg::*;
#(
  parameter  int LANES       = 8,
  localparam int SAMPLES     = 16 / LANES,
  localparam int SAMPLE_BITS = (SAMPLES > 1) ? $clog2(SAMPLES) : 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Prepared block from reference assembly
  input  logic         edge_valid,
  output logic         edge_load,
  input  eparam_t      edge_param,
  input  logic [9:0]   edge_above [EDGE_ENTRIES],
  input  logic [9:0]   edge_left  [EDGE_ENTRIES],

  // CfL ac beats
  input  logic         ac_valid,
  output logic         ac_ready,
  input  logic [239:0] ac_data,

  // Prediction port
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [159:0] pred_data,

  output logic         beat_sent,
  output logic         dp_idle
);

  // Register file
  logic       rf_load;
  eparam_t    rf_param;
  logic [9:0] rf_above [EDGE_ENTRIES];
  logic [9:0] rf_left  [EDGE_ENTRIES];

  ipred_ref_regfile u_regfile (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .load       (rf_load),
    .edge_param (edge_param),
    .edge_above (edge_above),
    .edge_left  (edge_left),
    .rf_param   (rf_param),
    .rf_above   (rf_above),
    .rf_left    (rf_left)
  );

  // Window select and lane operands
  logic                              lane_in_valid;
  logic [SAMPLE_BITS-1:0]            lane_in_sample;
  logic [LANES-1:0][9:0]             p_base;
  logic [LANES-1:0][10:0]            p_step;
  logic [LANES-1:0][4:0]             p_frac;
  logic [LANES-1:0][9:0]             q_base;
  logic [LANES-1:0][10:0]            q_step;
  logic [LANES-1:0][4:0]             q_frac;
  logic [LANES-1:0][14:0]            value;
  logic [LANES-1:0][6:0]             scale;
  logic [LANES-1:0][6:0]             weight;
  logic                              paeth;
  logic                              bit10;

  ipred_window_select #(
    .LANES (LANES)
  ) u_window (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .edge_valid  (edge_valid),
    .edge_load   (edge_load),
    .edge_param  (edge_param),
    .rf_load     (rf_load),
    .rf_param    (rf_param),
    .rf_above    (rf_above),
    .rf_left     (rf_left),
    .ac_valid    (ac_valid),
    .ac_ready    (ac_ready),
    .ac_data     (ac_data),
    .beat_sent   (beat_sent),
    .idle        (dp_idle),
    .lane_valid  (lane_in_valid),
    .lane_sample (lane_in_sample),
    .p_base      (p_base),
    .p_step      (p_step),
    .p_frac      (p_frac),
    .q_base      (q_base),
    .q_step      (q_step),
    .q_frac      (q_frac),
    .value       (value),
    .scale       (scale),
    .weight      (weight),
    .paeth       (paeth),
    .bit10       (bit10)
  );

  // Lanes: lane L takes samples L*S to L*S+S-1 of each beat
  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0][SAMPLE_BITS-1:0] lane_sample;
  logic [LANES-1:0][9:0]             lane_data;

  ipred_lane #(
    .LANES (LANES)
  ) u_lane [LANES-1:0] (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (lane_in_valid),
    .in_sample  (lane_in_sample),
    .p_base     (p_base),
    .p_step     (p_step),
    .p_frac     (p_frac),
    .q_base     (q_base),
    .q_step     (q_step),
    .q_frac     (q_frac),
    .value      (value),
    .scale      (scale),
    .weight     (weight),
    .paeth      (paeth),
    .bit10      (bit10),
    .out_valid  (lane_valid),
    .out_sample (lane_sample),
    .out_data   (lane_data)
  );

  // Output stage
  ipred_output #(
    .LANES (LANES)
  ) u_output (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .lane_valid  (lane_valid[0]),
    .lane_sample (lane_sample[0]),
    .lane_data   (lane_data),
    .pred_valid  (pred_valid),
    .pred_ready  (pred_ready),
    .pred_data   (pred_data),
    .beat_sent   (beat_sent)
  );

endmodule
