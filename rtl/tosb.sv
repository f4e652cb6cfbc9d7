// ----------------------------------------------------------------------------
// tosb.sv  Tensor operand staging buffer
// ----------------------------------------------------------------------------
module tosb
  import tosb_pkg::*;
(
  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Shared-memory intake
  input  logic         smem_valid,
  output logic         smem_ready,
  input  logic         smem_last,
  input  logic [255:0] smem_data,
  input  logic         smem_desc_valid,
  output logic         smem_desc_ready,
  input  logic [7:0]   smem_desc_base,
  input  logic [6:0]   smem_desc_rows,
  input  logic         smem_desc_fmt,
  input  logic [3:0]   smem_desc_group,
  output logic         smem_done_valid,
  output logic [3:0]   smem_done_group,
  output logic [14:0]  smem_done_bytes,

  // Matrix array operands
  output logic         arr_ready,
  input  logic         arr_a_valid,
  input  logic [9:0]   arr_a_addr,
  output logic         arr_a_rvalid,
  output logic [127:0] arr_a_data,
  output logic [7:0]   arr_a_scale,
  input  logic         arr_b_valid,
  input  logic [9:0]   arr_b_addr,
  output logic         arr_b_rvalid,
  output logic [127:0] arr_b_data,
  output logic [7:0]   arr_b_scale,

  // Matrix array accumulators and drain
  input  logic         arr_acc_rd_en,
  input  logic [6:0]   arr_acc_rd_addr,
  output logic         arr_acc_rd_valid,
  output logic [255:0] arr_acc_rd_data,
  input  logic         arr_acc_wr_en,
  input  logic [6:0]   arr_acc_wr_addr,
  input  logic [7:0]   arr_acc_wr_mask,
  input  logic [255:0] arr_acc_wr_data,
  input  logic         arr_drain_valid,
  output logic         arr_drain_ready,
  input  logic [6:0]   arr_drain_row,
  input  logic [6:0]   arr_drain_rows,
  output logic         arr_drain_data_valid,
  output logic         arr_drain_last,

  // APB
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TAP
  input  logic         tap_tck,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         tap_trst_n,

  // Scan
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  // ==========================================================================
  // Core reset and array handshake
  // ==========================================================================
  logic core_reset_n;
  logic bist_request;
  logic bist_own;
  logic core_quiet;

  tosb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      arr_ready <= 1'b0;
    else
      arr_ready <= !bist_request && !bist_own;
  end

  // ==========================================================================
  // Copy intake
  // ==========================================================================
  logic                  copy_valid;
  logic                  copy_ready;
  logic                  copy_region;
  logic [ROW_W-1:0]      copy_row;
  logic [1:0]            copy_pair;
  logic [BEAT_W-1:0]     copy_data;
  logic                  copy_scale_valid;
  logic [SCALE_W-1:0]    copy_scale;
  logic [TAG_W-1:0]      copy_tag;
  logic [DESC_DEPTH-1:0] pending_tags;
  logic                  intake_idle;
  logic [15:0]           frame_errors;
  logic                  frame_clear;

  tosb_intake u_intake (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .quiesce          (bist_request),
    .smem_valid       (smem_valid),
    .smem_ready       (smem_ready),
    .smem_last        (smem_last),
    .smem_data        (smem_data),
    .desc_valid       (smem_desc_valid),
    .desc_ready       (smem_desc_ready),
    .desc_base        (smem_desc_base),
    .desc_rows        (smem_desc_rows),
    .desc_fmt         (smem_desc_fmt),
    .desc_group       (smem_desc_group),
    .done_valid       (smem_done_valid),
    .done_group       (smem_done_group),
    .done_bytes       (smem_done_bytes),
    .copy_valid       (copy_valid),
    .copy_ready       (copy_ready),
    .copy_region      (copy_region),
    .copy_row         (copy_row),
    .copy_pair        (copy_pair),
    .copy_data        (copy_data),
    .copy_scale_valid (copy_scale_valid),
    .copy_scale       (copy_scale),
    .copy_tag         (copy_tag),
    .pending_tags     (pending_tags),
    .idle             (intake_idle),
    .frame_clear      (frame_clear),
    .frame_errors     (frame_errors)
  );

  // ==========================================================================
  // Element banks, scale tiles and operand ports
  // ==========================================================================
  logic                              operand_idle;
  logic [BANKS-1:0]                  elem_ce;
  logic [BANKS-1:0]                  elem_we;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] elem_addr;
  logic [BANKS-1:0][WORD_W-1:0]      elem_wdata;
  logic [BANKS-1:0][WORD_W-1:0]      elem_rdata;
  logic [1:0]                        scale_ce;
  logic [1:0]                        scale_we;
  logic [1:0][SCALE_ADDR_W-1:0]      scale_addr;
  logic [1:0][SCALE_W-1:0]           scale_wdata;
  logic [1:0][SCALE_W-1:0]           scale_rdata;

  tosb_operand_path u_operand (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .accept           (arr_ready),
    .bist_own         (bist_own),
    .a_valid          (arr_a_valid),
    .a_addr           (arr_a_addr),
    .a_rvalid         (arr_a_rvalid),
    .a_data           (arr_a_data),
    .a_scale          (arr_a_scale),
    .b_valid          (arr_b_valid),
    .b_addr           (arr_b_addr),
    .b_rvalid         (arr_b_rvalid),
    .b_data           (arr_b_data),
    .b_scale          (arr_b_scale),
    .copy_valid       (copy_valid),
    .copy_ready       (copy_ready),
    .copy_region      (copy_region),
    .copy_row         (copy_row),
    .copy_pair        (copy_pair),
    .copy_data        (copy_data),
    .copy_scale_valid (copy_scale_valid),
    .copy_scale       (copy_scale),
    .copy_tag         (copy_tag),
    .pending_tags     (pending_tags),
    .idle             (operand_idle),
    .elem_ce          (elem_ce),
    .elem_we          (elem_we),
    .elem_addr        (elem_addr),
    .elem_wdata       (elem_wdata),
    .elem_rdata       (elem_rdata),
    .scale_ce         (scale_ce),
    .scale_we         (scale_we),
    .scale_addr       (scale_addr),
    .scale_wdata      (scale_wdata),
    .scale_rdata      (scale_rdata)
  );

  // ==========================================================================
  // Accumulator port and drain
  // ==========================================================================
  logic                               acc_idle;
  logic [ACC_FILES-1:0]               acc_ren;
  logic [ACC_FILES-1:0][ACC_ROW_W-1:0] acc_raddr;
  logic [ACC_FILES-1:0]               acc_wen;
  logic [ACC_FILES-1:0][ACC_ROW_W-1:0] acc_waddr;
  logic [ACC_FILES-1:0][FILE_W-1:0]   acc_wmask;
  logic [ACC_FILES-1:0][FILE_W-1:0]   acc_wdata;
  logic [ACC_FILES-1:0][FILE_W-1:0]   acc_rdata;

  tosb_acc_port u_acc (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .accept           (arr_ready),
    .quiesce          (bist_request),
    .rd_en            (arr_acc_rd_en),
    .rd_addr          (arr_acc_rd_addr),
    .rd_valid         (arr_acc_rd_valid),
    .rd_data          (arr_acc_rd_data),
    .wr_en            (arr_acc_wr_en),
    .wr_addr          (arr_acc_wr_addr),
    .wr_mask          (arr_acc_wr_mask),
    .wr_data          (arr_acc_wr_data),
    .drain_valid      (arr_drain_valid),
    .drain_ready      (arr_drain_ready),
    .drain_row        (arr_drain_row),
    .drain_rows       (arr_drain_rows),
    .drain_data_valid (arr_drain_data_valid),
    .drain_last       (arr_drain_last),
    .idle             (acc_idle),
    .acc_ren          (acc_ren),
    .acc_raddr        (acc_raddr),
    .acc_wen          (acc_wen),
    .acc_waddr        (acc_waddr),
    .acc_wmask        (acc_wmask),
    .acc_wdata        (acc_wdata),
    .acc_rdata        (acc_rdata)
  );

  assign core_quiet = intake_idle && operand_idle && acc_idle;

  // ==========================================================================
  // Test: memory BIST, APB registers and TAP
  // ==========================================================================
  logic [BANKS-1:0]                    elem_test_ce;
  logic [BANKS-1:0]                    elem_test_we;
  logic [BANKS-1:0][BANK_ADDR_W-1:0]   elem_test_addr;
  logic [BANKS-1:0][WORD_W-1:0]        elem_test_wdata;
  logic [1:0]                          scale_test_ce;
  logic [1:0]                          scale_test_we;
  logic [1:0][SCALE_ADDR_W-1:0]        scale_test_addr;
  logic [1:0][SCALE_W-1:0]             scale_test_wdata;
  logic [ACC_FILES-1:0]                acc_test_ren;
  logic [ACC_FILES-1:0][ACC_ROW_W-1:0] acc_test_raddr;
  logic [ACC_FILES-1:0]                acc_test_wen;
  logic [ACC_FILES-1:0][ACC_ROW_W-1:0] acc_test_waddr;
  logic [ACC_FILES-1:0][FILE_W-1:0]    acc_test_wdata;

  tosb_test u_test (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .tap_tck          (tap_tck),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .tap_trst_n       (tap_trst_n),
    .bist_request     (bist_request),
    .core_quiet       (core_quiet),
    .bist_own         (bist_own),
    .frame_clear      (frame_clear),
    .frame_errors     (frame_errors),
    .elem_test_ce     (elem_test_ce),
    .elem_test_we     (elem_test_we),
    .elem_test_addr   (elem_test_addr),
    .elem_test_wdata  (elem_test_wdata),
    .elem_rdata       (elem_rdata),
    .scale_test_ce    (scale_test_ce),
    .scale_test_we    (scale_test_we),
    .scale_test_addr  (scale_test_addr),
    .scale_test_wdata (scale_test_wdata),
    .scale_rdata      (scale_rdata),
    .acc_test_ren     (acc_test_ren),
    .acc_test_raddr   (acc_test_raddr),
    .acc_test_wen     (acc_test_wen),
    .acc_test_waddr   (acc_test_waddr),
    .acc_test_wdata   (acc_test_wdata),
    .acc_rdata        (acc_rdata)
  );

  // ==========================================================================
  // Macros
  // ==========================================================================
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_elem
    tosb_sram_elem u_mem (
      .clk        (core_clk),
      .test_sel   (bist_own),
      .ce         (elem_ce[bank]),
      .we         (elem_we[bank]),
      .addr       (elem_addr[bank]),
      .wdata      (elem_wdata[bank]),
      .test_ce    (elem_test_ce[bank]),
      .test_we    (elem_test_we[bank]),
      .test_addr  (elem_test_addr[bank]),
      .test_wdata (elem_test_wdata[bank]),
      .rdata      (elem_rdata[bank])
    );
  end

  for (genvar tile = 0; tile < 2; tile++) begin : g_scale
    tosb_sram_scale u_mem (
      .clk        (core_clk),
      .test_sel   (bist_own),
      .ce         (scale_ce[tile]),
      .we         (scale_we[tile]),
      .addr       (scale_addr[tile]),
      .wdata      (scale_wdata[tile]),
      .test_ce    (scale_test_ce[tile]),
      .test_we    (scale_test_we[tile]),
      .test_addr  (scale_test_addr[tile]),
      .test_wdata (scale_test_wdata[tile]),
      .rdata      (scale_rdata[tile])
    );
  end

  for (genvar file = 0; file < ACC_FILES; file++) begin : g_acc
    tosb_rf_acc u_mem (
      .clk        (core_clk),
      .test_sel   (bist_own),
      .ren        (acc_ren[file]),
      .raddr      (acc_raddr[file]),
      .wen        (acc_wen[file]),
      .waddr      (acc_waddr[file]),
      .wmask      (acc_wmask[file]),
      .wdata      (acc_wdata[file]),
      .test_ren   (acc_test_ren[file]),
      .test_raddr (acc_test_raddr[file]),
      .test_wen   (acc_test_wen[file]),
      .test_waddr (acc_test_waddr[file]),
      .test_wdata (acc_test_wdata[file]),
      .rdata      (acc_rdata[file])
    );
  end

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
