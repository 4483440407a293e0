// Core reset synchronizer, bypassed in scan test
module ipred_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic rst_n_sync;

  // No reset on the stages themselves: they only follow the pin
  ipred_sync u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // An AND-OR, not a mux: a mux cell keeps a consensus term through which the
  // raw pin would reach the core even with scan_mode held at 0.
  (* keep *) logic test_reset;
  assign test_reset = scan_mode & !rst_n;
  assign rst = test_reset | (!scan_mode & !rst_n_sync);

endmodule
