// ----------------------------------------------------------------------------
// tosb_reset_sync.sv  Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------
module tosb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic rst_n_synced;

  tosb_sync u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_synced)
  );

  // The tester drives the reset directly while scanning
  assign rst_n_out = scan_mode ? rst_n_in : rst_n_synced;

endmodule
