// Reader-gate checker in every edge reader
bind ipred_edge_reader ipred_reader_gate #(
  .SLOTS (SLOTS)
) u_reader_gate (
  .clk          (clk),
  .rst          (rst),
  .load         (load),
  .advance      (advance),
  .waiting      (waiting),
  .waiting_next (waiting_next)
);
