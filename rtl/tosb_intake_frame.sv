// ----------------------------------------------------------------------------
// tosb_intake_frame.sv  Copy beat sequencing and framing checks
// ----------------------------------------------------------------------------
module tosb_intake_frame
  import tosb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Next copy from the descriptor queue
  input  logic               start_ready,
  input  logic [ROW_W:0]     start_base,
  input  logic [ROW_W-1:0]   start_rows,
  input  logic               start_fmt,
  output logic               running,
  output logic               finish,
  output logic               finish_error,

  // Head beat
  input  logic               head_valid,
  input  logic               head_last,
  output logic               pop,

  // Scale unpack
  output logic               fmt,
  output logic               scale_step,
  output logic               scale_load,

  // Copy writes
  output logic               copy_valid,
  input  logic               copy_ready,
  output logic               copy_region,
  output logic [ROW_W-1:0]   copy_row,
  output logic [1:0]         copy_pair,
  output logic               copy_scale_valid,

  // One-cycle clear of the frame error count, from the APB (revision 2)
  input  logic               frame_clear,
  output logic [15:0]        frame_errors
);

  // ==========================================================================
  // Copy state
  // ==========================================================================
  logic             want_scale;
  logic             dropping;
  logic [2:0]       group_row;
  logic [ROW_W-1:0] rows_left;

  // ==========================================================================
  // Beat decode
  // ==========================================================================
  logic beat_here;
  logic scale_beat;
  logic drop_beat;
  logic elem_taken;
  logic final_beat;
  logic row_done;
  logic group_done;
  logic early_last;
  logic missing_last;

  assign beat_here  = running && head_valid;
  assign scale_beat = beat_here && !dropping && want_scale;
  assign drop_beat  = beat_here && dropping;
  assign copy_valid = beat_here && !dropping && !want_scale;
  assign elem_taken = copy_valid && copy_ready;

  assign final_beat = rows_left == '0 && copy_pair == 2'd3;
  assign row_done   = copy_pair == 2'd3;
  assign group_done = group_row == ((fmt == FMT_E2M1) ? 3'd3 : 3'd7);

  assign early_last   = head_last && ((elem_taken && !final_beat) || scale_beat);
  assign missing_last = elem_taken && final_beat && !head_last;

  assign pop          = scale_beat || drop_beat || elem_taken;
  assign finish       = (pop && head_last && !dropping) || missing_last;
  assign finish_error = early_last || missing_last;

  assign scale_step = scale_beat || (elem_taken && copy_pair == 2'd0);
  assign scale_load = want_scale;

  // Not qualified by copy_valid, so that copy_ready, which looks at it, never
  // depends on copy_valid
  assign copy_scale_valid = copy_pair == 2'd0;

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      want_scale <= 1'b0;
      dropping   <= 1'b0;
      copy_pair  <= '0;
      group_row  <= '0;
      rows_left  <= '0;
      fmt        <= FMT_E4M3;
    end
    else if (start_ready) begin
      running    <= 1'b1;
      want_scale <= 1'b1;
      dropping   <= 1'b0;
      copy_pair  <= '0;
      group_row  <= '0;
      rows_left  <= start_rows;
      fmt        <= start_fmt;
    end
    else if (drop_beat && head_last) begin
      running  <= 1'b0;
      dropping <= 1'b0;
    end
    else if (missing_last) begin
      dropping <= 1'b1;
    end
    else if (finish) begin
      running <= 1'b0;
    end
    else if (scale_beat) begin
      want_scale <= 1'b0;
    end
    else if (elem_taken) begin
      copy_pair <= copy_pair + 2'd1;
      if (row_done) begin
        rows_left <= rows_left - ROW_W'(1);
        group_row <= group_done ? 3'd0 : group_row + 3'd1;
        want_scale <= group_done;
      end
    end
  end

  // Row and region are addresses and need no reset
  always_ff @(posedge clk) begin
    if (start_ready) begin
      copy_region <= start_base[ROW_W];
      copy_row    <= start_base[ROW_W-1:0];
    end
    else if (elem_taken && row_done) begin
      copy_row <= copy_row + ROW_W'(1);
    end
  end

  // ==========================================================================
  // Frame error count
  // ==========================================================================
  // The count follows the error by one cycle, which keeps the beat decode
  // off the counter's carry chain. A clear restarts the count from the error
  // counted at its own edge, so no error is lost to it.
  logic frame_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error  <= 1'b0;
      frame_errors <= '0;
    end
    else begin
      frame_error <= early_last || missing_last;
      if (frame_clear)
        frame_errors <= {15'd0, frame_error};
      else if (frame_error && frame_errors != '1)
        frame_errors <= frame_errors + 16'd1;
    end
  end

endmodule
