// ----------------------------------------------------------------------------
// tosb_bank.sv  Element bank arbiter and macro control
// ----------------------------------------------------------------------------
module tosb_bank
  import tosb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Operand read, registered
  input  logic                   read,
  input  logic [BANK_ADDR_W-1:0] read_row,
  output logic [WORD_W-1:0]      read_data,

  // Copy write, registered
  input  logic                   write_valid,
  input  logic [BANK_ADDR_W-1:0] write_row,
  input  logic [WORD_W-1:0]      write_data,
  input  logic [TAG_W-1:0]       write_tag,
  output logic                   ready,

  // Hold buffer status
  output logic                   empty,
  output logic [DESC_DEPTH-1:0]  tags,

  // Macro
  output logic                   ce,
  output logic                   we,
  output logic [BANK_ADDR_W-1:0] addr,
  output logic [WORD_W-1:0]      wdata,
  input  logic [WORD_W-1:0]      rdata
);

  logic                   held;
  logic                   push;
  logic                   pop;
  logic                   full;
  logic                   spare;
  logic [BANK_ADDR_W-1:0] head_row;
  logic [WORD_W-1:0]      head_data;
  logic                   read_done;
  logic                   read_clk;

  // ==========================================================================
  // Grant
  // ==========================================================================
  assign held  = !empty;
  assign ce    = read || held || write_valid;
  assign we    = !read && (held || write_valid);
  assign addr  = read ? read_row : held ? head_row : write_row;
  assign wdata = held ? head_data : write_data;

  assign push  = write_valid && (read || held);
  assign pop   = !read && held;

  // Ready covers the beat accepted now, which is staged in the next cycle
  assign ready = spare
              || (!full && !(write_valid && read))
              || (full && !read && !write_valid);

  tosb_hold_buffer #(
    .DEPTH (HOLD_DEPTH),
    .WIDTH (BANK_ADDR_W + WORD_W)
  ) u_hold (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({write_row, write_data}),
    .push_tag  (write_tag),
    .pop       (pop),
    .head_data ({head_row, head_data}),
    .empty     (empty),
    .full      (full),
    .spare     (spare),
    .tags      (tags)
  );

  // ==========================================================================
  // Read data capture
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= read;
  end

  tosb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    read_data <= rdata;

endmodule
