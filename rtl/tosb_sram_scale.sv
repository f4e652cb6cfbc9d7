// ----------------------------------------------------------------------------
// tosb_sram_scale.sv  Scale tile macro with its test port
// ----------------------------------------------------------------------------
module tosb_sram_scale (
  input  logic        clk,
  input  logic        test_sel,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  input  logic        test_ce,
  input  logic        test_we,
  input  logic [6:0]  test_addr,
  input  logic [63:0] test_wdata,
  output logic [63:0] rdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;

  assign macro_ce    = test_sel ? test_ce    : ce;
  assign macro_we    = test_sel ? test_we    : we;
  assign macro_addr  = test_sel ? test_addr  : addr;
  assign macro_wdata = test_sel ? test_wdata : wdata;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
