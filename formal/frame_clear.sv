// ----------------------------------------------------------------------------
// frame_clear.sv  Frame error count under a clear
// ----------------------------------------------------------------------------
module frame_clear
  import tosb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start_ready,
  input  logic [ROW_W:0]     start_base,
  input  logic [ROW_W-1:0]   start_rows,
  input  logic               start_fmt,
  input  logic               head_valid,
  input  logic               head_last,
  input  logic               copy_ready,
  input  logic               frame_clear
);

  logic               running;
  logic               finish;
  logic               finish_error;
  logic               pop;
  logic               fmt;
  logic               scale_step;
  logic               scale_load;
  logic               copy_valid;
  logic               copy_region;
  logic [ROW_W-1:0]   copy_row;
  logic [1:0]         copy_pair;
  logic               copy_scale_valid;
  logic [15:0]        frame_errors;

  tosb_intake_frame u_frame (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_ready      (start_ready),
    .start_base       (start_base),
    .start_rows       (start_rows),
    .start_fmt        (start_fmt),
    .running          (running),
    .finish           (finish),
    .finish_error     (finish_error),
    .head_valid       (head_valid),
    .head_last        (head_last),
    .pop              (pop),
    .fmt              (fmt),
    .scale_step       (scale_step),
    .scale_load       (scale_load),
    .copy_valid       (copy_valid),
    .copy_ready       (copy_ready),
    .copy_region      (copy_region),
    .copy_row         (copy_row),
    .copy_pair        (copy_pair),
    .copy_scale_valid (copy_scale_valid),
    .frame_clear      (frame_clear),
    .frame_errors     (frame_errors)
  );

  // ==========================================================================
  // Previous cycle
  // ==========================================================================
  // The registered error flag is read inside the instance, because the edge
  // at which an error is counted is not visible at the ports.
  logic               checked;
  logic               last_rst_n;
  logic               last_clear;
  logic               last_error;
  logic [15:0]        last_count;

  always_ff @(posedge clk) begin
    checked    <= 1'b1;
    last_rst_n <= rst_n;
    last_clear <= frame_clear;
    last_error <= u_frame.frame_error;
    last_count <= frame_errors;
  end

  // ==========================================================================
  // Properties
  // ==========================================================================
  logic [15:0] counted;

  assign counted = (last_error && last_count != 16'hFFFF) ? last_count + 16'd1 : last_count;

  always_comb begin
    if (checked && !last_rst_n)
      reset_to_zero: assert (frame_errors == 16'd0);
    if (checked && last_rst_n && last_clear)
      clear_keeps_error: assert (frame_errors == {15'd0, last_error});
    if (checked && last_rst_n && !last_clear)
      count_without_clear: assert (frame_errors == counted);
  end

endmodule
