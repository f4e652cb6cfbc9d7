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

  logic       toggle_synced;
  logic       toggle_late;
  logic       toggle_seen;
  logic       source_reset_synced_n;
  logic [2:0] release_hold;
  logic       source_ready;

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

  // A source reset clears its toggle and so can flip it. The toggle takes one
  // flop more than the reset, so the mask is never later at the start of a
  // reset, even when metastability delays the reset by a cycle. The mask is
  // held 7 cycles past the synchronized release, because the TAP toggle
  // samples tap_trst_n and can flip as late as the release itself.
  always_ff @(posedge clk) begin
    toggle_late <= toggle_synced;
    toggle_seen <= toggle_late;
  end

  always_ff @(posedge clk) begin
    if (!source_reset_synced_n)
      release_hold <= '1;
    else if (release_hold != '0)
      release_hold <= release_hold - 3'd1;
  end

  assign source_ready = source_reset_synced_n && (release_hold == '0);

  // The last-seen copy follows the toggle in every cycle, so a change that
  // arrives while either side is in reset is consumed without a request.
  assign request = rst_n && source_ready && (toggle_late != toggle_seen);

endmodule
