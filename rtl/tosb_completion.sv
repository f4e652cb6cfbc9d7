// ----------------------------------------------------------------------------
// tosb_completion.sv  In-order copy completions
// ----------------------------------------------------------------------------
module tosb_completion
  import tosb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Oldest copy whose beats have all been taken
  input  logic                  slot_waiting,
  input  logic [TAG_W-1:0]      slot_tag,
  input  logic [GROUP_W-1:0]    slot_group,
  input  logic [ROW_W-1:0]      slot_rows,
  input  logic                  slot_fmt,
  input  logic                  slot_error,
  output logic                  slot_take,

  // Writes still on their way into the macros
  input  logic [DESC_DEPTH-1:0] pending_tags,

  output logic                  done_valid,
  output logic [GROUP_W-1:0]    done_group,
  output logic [BYTES_W-1:0]    done_bytes
);

  // ==========================================================================
  // Release
  // ==========================================================================
  // A copy leaves the sequencer one edge after its final beat was taken, and
  // pending_tags covers every write accepted up to the previous cycle, so the
  // final beat's words are already counted here.
  assign slot_take = slot_waiting && !pending_tags[slot_tag];

  // ==========================================================================
  // Byte count
  // ==========================================================================
  // A row is 128 element bytes plus 4 (E4M3) or 8 (E2M1) scale bytes.
  logic [BYTES_W-1:0] row_count;
  logic [BYTES_W-1:0] copy_bytes;

  assign row_count  = BYTES_W'(slot_rows) + BYTES_W'(1);
  assign copy_bytes = (row_count << 7) + ((slot_fmt == FMT_E2M1) ? (row_count << 3) : (row_count << 2));

  // ==========================================================================
  // Outputs
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n)
      done_valid <= 1'b0;
    else
      done_valid <= slot_take;
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      done_group     <= slot_group;
      done_bytes     <= slot_error ? '0 : copy_bytes;
    end
  end

endmodule
