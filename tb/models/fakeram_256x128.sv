// ----------------------------------------------------------------------------
// fakeram_256x128.sv  Element bank macro model
// ----------------------------------------------------------------------------
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];
  logic [127:0] word;

  always_comb begin
    word = mem[addr_in];
    if (tosb_tb_pkg::fault_kind == tosb_tb_pkg::FAULT_ELEM && int'(addr_in) == tosb_tb_pkg::fault_row)
      word[tosb_tb_pkg::fault_bit] = tosb_tb_pkg::fault_value;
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
