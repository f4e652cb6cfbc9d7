// ----------------------------------------------------------------------------
// fakeram7_128x64.sv  Scale tile macro model
// ----------------------------------------------------------------------------
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:127];
  logic [63:0] word;

  always_comb begin
    word = mem[addr_in];
    if (tosb_tb_pkg::fault_kind == tosb_tb_pkg::FAULT_SCALE && int'(addr_in) == tosb_tb_pkg::fault_row)
      word[tosb_tb_pkg::fault_bit % 64] = tosb_tb_pkg::fault_value;
  end

  // Output is undefined after a write or an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= word;
    else
      rd_out <= 'x;
  end

endmodule
