// ----------------------------------------------------------------------------
// tosb_rf_acc.sv  Accumulator register file with its test port
// ----------------------------------------------------------------------------
module tosb_rf_acc (
  input  logic        clk,
  input  logic        test_sel,
  input  logic        ren,
  input  logic [6:0]  raddr,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata,
  input  logic        test_ren,
  input  logic [6:0]  test_raddr,
  input  logic        test_wen,
  input  logic [6:0]  test_waddr,
  input  logic [63:0] test_wdata,
  output logic [63:0] rdata
);

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wmask;
  logic [63:0] macro_wdata;

  assign macro_ren   = test_sel ? test_ren   : ren;
  assign macro_raddr = test_sel ? test_raddr : raddr;
  assign macro_wen   = test_sel ? test_wen   : wen;
  assign macro_waddr = test_sel ? test_waddr : waddr;
  assign macro_wmask = test_sel ? '1         : wmask;
  assign macro_wdata = test_sel ? test_wdata : wdata;

  // Both ports run on the core clock
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wmask_in  (macro_wmask),
    .wdata_in  (macro_wdata)
  );

endmodule
