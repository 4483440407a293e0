// Idle-terms checker told that the intake is always empty, as if only pipe_idle guarded drained and idle
bind ipred ipred_idle_terms u_idle_terms (
  .clk            (clk),
  .rst            (rst),
  .held           (u_assembly.u_gather.held),
  .pad_valid      (u_assembly.pad_valid),
  .prepared_valid (u_assembly.prepared_valid),
  .dp_idle        (dp_idle),
  .ob_valid       (1'b0),
  .intake_idle    (1'b1)
);
