// The same after layout: scan flops stitched, a tree buffer, port and hold buffers, a spare pair
module shifter(clk, scan_en, scan_in, data_in, data_out, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input data_in;
  output data_out;
  output scan_out;
  wire clk_leaf;
  wire data_in_buffered;
  wire first_q;
  wire first_q_held;
  wire first_n;
  wire first_n_held;
  wire spare_00_zero;
  BUFx8_ASAP7_75t_R clkbuf_0_clk (
    .A(clk),
    .Y(clk_leaf)
  );
  BUFx2_ASAP7_75t_R input1 (
    .A(data_in),
    .Y(data_in_buffered)
  );
  SDFHx1_ASAP7_75t_R first_reg (
    .CLK(clk_leaf),
    .D(data_in_buffered),
    .SE(scan_en),
    .SI(scan_in),
    .QN(first_q)
  );
  INVx1_ASAP7_75t_L _1_ (
    .A(first_q),
    .Y(first_n)
  );
  BUFx2_ASAP7_75t_R hold1 (
    .A(first_q),
    .Y(first_q_held)
  );
  BUFx2_ASAP7_75t_R hold2 (
    .A(first_n),
    .Y(first_n_held)
  );
  SDFHx1_ASAP7_75t_R second_reg (
    .CLK(clk_leaf),
    .D(first_n_held),
    .SE(scan_en),
    .SI(first_q_held),
    .QN(data_out)
  );
  TIELOx1_ASAP7_75t_R spare_00_tie (
    .L(spare_00_zero)
  );
  INVx1_ASAP7_75t_R spare_00_inv_a (
    .A(spare_00_zero)
  );
  assign scan_out = data_out;
endmodule
