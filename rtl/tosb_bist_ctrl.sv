// ----------------------------------------------------------------------------
// tosb_bist_ctrl.sv  BIST start, quiesce, macro ownership and status
// ----------------------------------------------------------------------------
module tosb_bist_ctrl
  import tosb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              apb_request,
  input  logic              tap_request,
  input  logic              core_quiet,
  output logic              bist_request,
  output logic              bist_own,
  output logic              test_clear,
  output logic              test_run,
  input  logic              test_done,
  input  logic [MACROS-1:0] test_fail,
  output logic              done,
  output logic              pass,
  output logic [15:0]       cycles
);

  // Cycles after bist_request rises before core_quiet is trusted. Every
  // transfer taken while the readies were still high is then in flight and
  // already shows in core_quiet.
  localparam logic [1:0] QUIESCE_GUARD = 2'd3;

  logic [1:0] guard;
  logic       quiet;
  logic       start;

  assign start = apb_request || tap_request;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // bist_request and bist_own are the state: idle, quiesce, then own.
  // bist_request is also the BUSY status bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard        <= '0;
      quiet        <= 1'b0;
      bist_request <= 1'b0;
      bist_own     <= 1'b0;
      test_clear   <= 1'b0;
      test_run     <= 1'b0;
      done         <= 1'b0;
      pass         <= 1'b0;
    end else begin
      quiet      <= core_quiet;
      test_clear <= 1'b0;
      test_run   <= 1'b0;

      if (bist_own) begin
        if (test_done) begin
          bist_request <= 1'b0;
          bist_own     <= 1'b0;
          done         <= 1'b1;
          pass         <= !(|test_fail);
        end
      end else if (bist_request) begin
        if (guard != 2'd0) begin
          guard <= guard - 2'd1;
        end else if (quiet) begin
          bist_own <= 1'b1;
          test_run <= 1'b1;
        end
      end else if (start) begin
        guard        <= QUIESCE_GUARD;
        bist_request <= 1'b1;
        test_clear   <= 1'b1;
        done         <= 1'b0;
        pass         <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Cycle count, start request to done
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n)
      cycles <= '0;
    else if (!bist_request && start)
      cycles <= '0;
    else if (bist_request && cycles != 16'hFFFF)
      cycles <= cycles + 16'd1;
  end

endmodule
