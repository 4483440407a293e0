// Idle-terms checker in every ipred
bind ipred ipred_idle_terms u_idle_terms (
  .clk            (clk),
  .rst            (rst),
  .held           (u_assembly.u_gather.held),
  .pad_valid      (u_assembly.pad_valid),
  .prepared_valid (u_assembly.prepared_valid),
  .dp_idle        (dp_idle),
  .ob_valid       (ob_valid),
  .intake_idle    (intake_idle)
);
