// ----------------------------------------------------------------------------
// tosb_crossbar.sv  Operand port data select and output pipeline
// ----------------------------------------------------------------------------
module tosb_crossbar
  import tosb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Request, registered
  input  logic                   request_valid,
  input  logic [2:0]             request_word,

  // Captured bank data and port scale register
  input  logic [3:0][WORD_W-1:0] bank_data,
  input  logic [SCALE_W-1:0]     scale_word,

  // Operand port
  output logic                   rvalid,
  output logic [WORD_W-1:0]      data,
  output logic [7:0]             scale,
  output logic                   busy
);

  logic              access_valid;
  logic              capture_valid;
  logic              select_valid;
  logic [2:0]        access_word;
  logic [2:0]        capture_word;
  logic [WORD_W-1:0] select_data;
  logic [7:0]        select_scale;
  logic              select_clk;
  logic              output_clk;

  // ==========================================================================
  // Stage valids and word index
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid  <= 1'b0;
      capture_valid <= 1'b0;
      select_valid  <= 1'b0;
      rvalid        <= 1'b0;
    end else begin
      access_valid  <= request_valid;
      capture_valid <= access_valid;
      select_valid  <= capture_valid;
      rvalid        <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_word  <= request_word;
    capture_word <= access_word;
  end

  assign busy = access_valid || capture_valid || select_valid || rvalid;

  // ==========================================================================
  // Bank and scale byte select
  // ==========================================================================
  tosb_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_data  <= bank_data[capture_word[1:0]];
    select_scale <= scale_word[8*capture_word +: 8];
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================
  tosb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    data  <= select_data;
    scale <= select_scale;
  end

endmodule
