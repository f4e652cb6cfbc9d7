// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv  Accumulator register file model
// ----------------------------------------------------------------------------
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in
);

  logic [63:0] mem [0:127];
  logic [63:0] word;

  always_comb begin
    word = mem[raddr_in];
    if (tosb_tb_pkg::fault_kind == tosb_tb_pkg::FAULT_ACC && int'(raddr_in) == tosb_tb_pkg::fault_row)
      word[tosb_tb_pkg::fault_bit % 64] = tosb_tb_pkg::fault_value;
  end

  // A read on the edge of a write to the same row returns the old row
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= word;
    else
      rdata_out <= 'x;
  end

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
