// LVS netlist for the hand-off netlist selftest: no physical-only cell and no supplies
module ipred (a, y);
  input a;
  output y;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y));
endmodule
