// ----------------------------------------------------------------------------
// tosb_drain.sv  Accumulator drain sequencer
// ----------------------------------------------------------------------------
module tosb_drain
  import tosb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 accept,
  input  logic                 quiesce,

  // Drain request
  input  logic                 drain_valid,
  output logic                 drain_ready,
  input  logic [ACC_ROW_W-1:0] drain_row,
  input  logic [ACC_ROW_W-1:0] drain_rows,

  // Read slot left free by the array
  input  logic                 array_read,
  output logic                 issue,
  output logic [ACC_ROW_W-1:0] issue_row,
  output logic                 issue_last,
  output logic                 active
);

  // ==========================================================================
  // Row sequence
  // ==========================================================================
  logic                 start;
  logic [ACC_ROW_W-1:0] rows_left;
  logic [ACC_ROW_W-1:0] left_now;
  logic [ACC_ROW_W-1:0] next_row;
  logic                 active_next;

  assign start      = drain_valid && drain_ready && accept;
  assign issue_row  = active ? next_row : drain_row;
  assign left_now   = active ? rows_left : drain_rows;
  assign issue      = (active || start) && !array_read;
  assign issue_last = left_now == '0;

  assign active_next = issue ? !issue_last : (active || start);

  always_ff @(posedge clk) begin
    if (!rst_n)
      active <= 1'b0;
    else
      active <= active_next;
  end

  // Rows wrap inside the 128-row array
  always_ff @(posedge clk) begin
    if (issue) begin
      next_row  <= issue_row + ACC_ROW_W'(1);
      rows_left <= left_now - ACC_ROW_W'(1);
    end
    else if (start) begin
      next_row  <= drain_row;
      rows_left <= drain_rows;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_ready <= 1'b0;
    else
      drain_ready <= accept && !quiesce && !active_next;
  end

endmodule
