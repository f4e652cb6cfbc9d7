// ----------------------------------------------------------------------------
// toggle_sync_miter.sv  Toggle receiver against a mutant of it
// ----------------------------------------------------------------------------
module toggle_sync_miter (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  input  logic source_reset_n
);

  // ==========================================================================
  // Both receivers on the same inputs
  // ==========================================================================
  logic request [2];

  tosb_toggle_sync u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .toggle         (toggle),
    .source_reset_n (source_reset_n),
    .request        (request[0])
  );

  tosb_toggle_sync_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .toggle         (toggle),
    .source_reset_n (source_reset_n),
    .request        (request[1])
  );

  // ==========================================================================
  // Output
  // ==========================================================================
  // Every flop starts at 0, so the source reset mask is closed for the first
  // nine cycles. A difference that only a power-up state shows is not seen.
  always_comb begin
    assert (request[0] == request[1]);
  end

endmodule
