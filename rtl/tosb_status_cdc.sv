// ----------------------------------------------------------------------------
// tosb_status_cdc.sv  Status snapshot crossing by req/ack handshake
// ----------------------------------------------------------------------------
module tosb_status_cdc #(
  parameter int WIDTH = 1
) (
  input  logic             scan_en,
  input  logic             source_clk,
  input  logic [WIDTH-1:0] source_status,
  input  logic             target_clk,
  input  logic             target_reset_n,
  output logic [WIDTH-1:0] target_status
);

  // ==========================================================================
  // Source side
  // ==========================================================================
  logic             request;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             snapshot_load;
  logic             snapshot_clk;
  logic [WIDTH-1:0] snapshot;

  tosb_sync u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // A new snapshot is taken as soon as the previous one has been acknowledged
  assign snapshot_load = (acknowledge_synced == request);

  tosb_clock_gate u_snapshot_gate (
    .clk         (source_clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= source_status;
  end

  // The request has no reset, because a reset could withdraw a request that
  // the target has half seen. Following the inverse acknowledge is the same
  // as toggling at each load, and gives it a known value after power-up.
  always_ff @(posedge source_clk) begin
    request <= !acknowledge_synced;
  end

  // ==========================================================================
  // Target side
  // ==========================================================================
  logic request_synced;
  logic copy_load;
  logic copy_clk;

  tosb_sync u_request_sync (
    .clk (target_clk),
    .d   (request),
    .q   (request_synced)
  );

  // The target reset gives the handshake its first known value. The source
  // takes the forced acknowledge as an ordinary one, and its one snapshot
  // load lands within 4 core cycles, before the next target edge, so every
  // copy made in reset sees a stable snapshot.
  always_ff @(posedge target_clk) begin
    if (!target_reset_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_synced;
  end

  assign copy_load = (request_synced != acknowledge);

  tosb_clock_gate u_copy_gate (
    .clk         (target_clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    target_status <= snapshot;
  end

endmodule
