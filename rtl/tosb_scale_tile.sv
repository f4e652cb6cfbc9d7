// ----------------------------------------------------------------------------
// tosb_scale_tile.sv  Scale tile control and port scale register
// ----------------------------------------------------------------------------
module tosb_scale_tile
  import tosb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    bist_own,

  // Operand read, registered
  input  logic                    read,
  input  logic [ROW_W-1:0]        read_row,
  output logic [SCALE_W-1:0]      scale_word,

  // Scale write, registered
  input  logic                    write_valid,
  input  logic [ROW_W-1:0]        write_row,
  input  logic [SCALE_W-1:0]      write_data,
  input  logic [TAG_W-1:0]        write_tag,
  output logic                    ready,

  // Hold buffer status
  output logic                    empty,
  output logic [DESC_DEPTH-1:0]   tags,

  // Macro
  output logic                    ce,
  output logic                    we,
  output logic [SCALE_ADDR_W-1:0] addr,
  output logic [SCALE_W-1:0]      wdata,
  input  logic [SCALE_W-1:0]      rdata
);

  logic               held;
  logic               fetch;
  logic               push;
  logic               pop;
  logic               full;
  logic               spare;
  logic [ROW_W-1:0]   head_row;
  logic [SCALE_W-1:0] head_data;
  logic [ROW_W-1:0]   store_row;
  logic               store_hit;
  logic               port_valid;
  logic [ROW_W-1:0]   port_row;
  logic               fetch_done;
  logic               port_clk;

  // ==========================================================================
  // Grant
  // ==========================================================================
  // The port row is the row of the last fetch issued, so it already names a
  // row whose data is still in flight.
  assign fetch     = read && (!port_valid || read_row != port_row);
  assign held      = !empty;
  assign store_row = held ? head_row : write_row;

  assign ce    = fetch || held || write_valid;
  assign we    = !fetch && (held || write_valid);
  assign addr  = fetch ? read_row : store_row;
  assign wdata = held ? head_data : write_data;

  assign push  = write_valid && (fetch || held);
  assign pop   = !fetch && held;

  // Every port read is counted as a fetch here, which keeps the row compare
  // off the copy ready path and costs only rare stalls.
  assign ready = spare
              || (!full && !(write_valid && read))
              || (full && !read && !write_valid);

  tosb_hold_buffer #(
    .DEPTH (HOLD_DEPTH),
    .WIDTH (ROW_W + SCALE_W)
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
  // Port scale register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      fetch_done <= 1'b0;
    end else begin
      port_valid <= !bist_own && (port_valid || fetch);
      fetch_done <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch)
      port_row <= read_row;
  end

  // A write to the port row lands in the register on the same edge as in the
  // macro, and wins over a fetch of that row read one edge earlier.
  assign store_hit = we && port_valid && store_row == port_row;

  tosb_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (store_hit || fetch_done),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk)
    scale_word <= store_hit ? wdata : rdata;

endmodule
