// Two registers and an inverter, as synthesis leaves them
module shifter(clk, scan_en, scan_in, data_in, data_out, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input data_in;
  output data_out;
  output scan_out;
  wire first_q;
  wire first_n;
  DFFHQNx1_ASAP7_75t_R first_reg (
    .CLK(clk),
    .D(data_in),
    .QN(first_q)
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(first_q),
    .Y(first_n)
  );
  DFFHQNx1_ASAP7_75t_R second_reg (
    .CLK(clk),
    .D(first_n),
    .QN(data_out)
  );
  TIELOx1_ASAP7_75t_R _2_ (
    .L(scan_out)
  );
endmodule
