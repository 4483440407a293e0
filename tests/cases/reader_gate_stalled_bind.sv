// Reader-gate checker told that no reader ever advances, as if a read request outlived the reset
bind ipred_edge_reader ipred_reader_gate #(
  .SLOTS (SLOTS)
) u_reader_gate (
  .clk          (clk),
  .rst          (rst),
  .load         (load),
  .advance      (1'b0),
  .waiting      (waiting),
  .waiting_next (waiting_next)
);
