// ----------------------------------------------------------------------------
// tosb_apb_regs.sv  APB3 register slave for BIST control and status
// ----------------------------------------------------------------------------
module tosb_apb_regs
  import tosb_pkg::*;
(
  input  logic              pclk,
  input  logic              presetn,
  input  logic              scan_en,
  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  // Only word addresses and the START bit are decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       paddr,
  input  logic [31:0]       pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,
  input  logic              busy,
  input  logic              done,
  input  logic              pass,
  input  logic [MACROS-1:0] fail,
  input  logic [15:0]       cycles,
  input  logic [15:0]       frame_errors,
  output logic              start_toggle,
  output logic              clear_toggle
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [9:0]  WORD_ID           = 10'h000;
  localparam logic [9:0]  WORD_BIST_CTRL    = 10'h001;
  localparam logic [9:0]  WORD_BIST_STATUS  = 10'h002;
  localparam logic [9:0]  WORD_BIST_FAIL    = 10'h003;
  localparam logic [9:0]  WORD_BIST_CYCLES  = 10'h004;
  localparam logic [9:0]  WORD_FRAME_ERRORS = 10'h005;
  // Revision 2: FRAME_ERRORS is cleared by a write
  localparam logic [31:0] ID_VALUE          = 32'h0B5B_0002;

  logic [9:0]  word;
  logic        mapped;
  logic [31:0] read_value;

  assign word   = paddr[11:2];
  assign mapped = (word <= WORD_FRAME_ERRORS);

  always_comb begin
    case (word)
      WORD_ID:           read_value = ID_VALUE;
      WORD_BIST_STATUS:  read_value = {29'd0, pass, done, busy};
      WORD_BIST_FAIL:    read_value = {{(32 - MACROS){1'b0}}, fail};
      WORD_BIST_CYCLES:  read_value = {16'd0, cycles};
      WORD_FRAME_ERRORS: read_value = {16'd0, frame_errors};
      default:           read_value = '0;
    endcase
  end

  // ==========================================================================
  // Transfer response
  // ==========================================================================
  logic setup;
  logic write_start;
  logic write_clear;
  logic read_clk;

  // Read data and the error response are registered in the setup phase,
  // so the access phase needs no wait state
  assign setup = psel && !penable;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready  <= 1'b1;
      pslverr <= setup && !mapped;
    end
  end

  tosb_clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (setup && !pwrite),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    prdata <= read_value;
  end

  // ==========================================================================
  // BIST start
  // ==========================================================================
  assign write_start = pready && psel && penable && pwrite && (word == WORD_BIST_CTRL) && pwdata[0];

  // Clearing the toggle in reset can flip it. The core ignores that change,
  // because it masks this side's requests until after it sees presetn rise.
  always_ff @(posedge pclk) begin
    if (!presetn)
      start_toggle <= 1'b0;
    else if (write_start)
      start_toggle <= !start_toggle;
  end

  // ==========================================================================
  // FRAME_ERRORS clear
  // ==========================================================================
  // Any write to FRAME_ERRORS clears the count, whatever its data. The clear
  // crosses as the start does.
  assign write_clear = pready && psel && penable && pwrite && (word == WORD_FRAME_ERRORS);

  always_ff @(posedge pclk) begin
    if (!presetn)
      clear_toggle <= 1'b0;
    else if (write_clear)
      clear_toggle <= !clear_toggle;
  end

endmodule
