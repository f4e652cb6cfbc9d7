// ----------------------------------------------------------------------------
// tosb_sram_elem.sv  Element bank macro with its test port
// ----------------------------------------------------------------------------
module tosb_sram_elem (
  input  logic         clk,
  input  logic         test_sel,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  input  logic         test_ce,
  input  logic         test_we,
  input  logic [7:0]   test_addr,
  input  logic [127:0] test_wdata,
  output logic [127:0] rdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  assign macro_ce    = test_sel ? test_ce    : ce;
  assign macro_we    = test_sel ? test_we    : we;
  assign macro_addr  = test_sel ? test_addr  : addr;
  assign macro_wdata = test_sel ? test_wdata : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
