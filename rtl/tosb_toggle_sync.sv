// ----------------------------------------------------------------------------
// tosb_toggle_sync.sv  Start toggle receiver in the core domain
// ----------------------------------------------------------------------------
module tosb_toggle_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  input  logic source_reset_n,
  output logic request
);

  logic toggle_synced;
  logic toggle_seen;
  logic source_reset_synced_n;

  // Synchronizers
  tosb_sync u_toggle_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_synced)
  );

  tosb_sync u_reset_sync (
    .clk (clk),
    .d   (source_reset_n),
    .q   (source_reset_synced_n)
  );

  // The last-seen copy follows the toggle in every cycle, so a change that
  // arrives while either side is in reset is consumed without a request.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_synced;
  end

  assign request = rst_n && source_reset_synced_n && (toggle_synced != toggle_seen);

endmodule
