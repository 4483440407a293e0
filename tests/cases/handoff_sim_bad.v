// Simulation netlist for the hand-off netlist selftest: it keeps a decap cell and a supply connection
module ipred (a, y);
  input a;
  output y;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y));
  DECAPx1_ASAP7_75t_R u_decap (.VDD(VDD), .VSS(VSS));
endmodule
