// ----------------------------------------------------------------------------
// tosb_mbist_port.sv  BIST driver and comparator of one macro
// ----------------------------------------------------------------------------
module tosb_mbist_port #(
  parameter int WIDTH    = 128,
  parameter int ADDR_W   = 8,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              issue_valid,
  input  logic              issue_write,
  input  logic              issue_invert,
  input  logic              issue_checkerboard,
  input  logic [ADDR_W-1:0] issue_addr,
  output logic              select,
  output logic              write,
  output logic [ADDR_W-1:0] addr,
  output logic [WIDTH-1:0]  wdata,
  input  logic [WIDTH-1:0]  rdata,
  output logic              fail
);

  // Background bits for even and odd data bits. The checkerboard flips
  // with the row, so neighbours differ in both directions.
  logic [1:0] issue_pattern;

  assign issue_pattern[0] = (issue_checkerboard && issue_addr[0]) ^ issue_invert;
  assign issue_pattern[1] = (issue_checkerboard && !issue_addr[0]) ^ issue_invert;

  // ==========================================================================
  // Driver registers beside the macro
  // ==========================================================================
  logic [1:0] pattern;

  // A single-port macro is enabled for both operations, a two-port file's
  // select is its read enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 1'b0;
      write  <= 1'b0;
    end else begin
      select <= issue_valid && (!TWO_PORT || !issue_write);
      write  <= issue_valid && issue_write;
    end
  end

  always_ff @(posedge clk) begin
    addr    <= issue_addr;
    pattern <= issue_pattern;
  end

  assign wdata = {(WIDTH / 2){pattern}};

  // ==========================================================================
  // Read data capture
  // ==========================================================================
  logic             read_pending;
  logic             compare;
  logic [1:0]       expected_access;
  logic [1:0]       expected;
  logic             capture_clk;
  logic [WIDTH-1:0] captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      compare      <= 1'b0;
    end else begin
      read_pending <= select && !write;
      compare      <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    expected_access <= pattern;
    expected        <= expected_access;
  end

  // The read data is valid only in the cycle after the macro's read edge
  tosb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= rdata;
  end

  // ==========================================================================
  // Comparator
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (clear)
      fail <= 1'b0;
    else if (compare && (captured != {(WIDTH / 2){expected}}))
      fail <= 1'b1;
  end

endmodule
