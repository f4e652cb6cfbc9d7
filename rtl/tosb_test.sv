// ----------------------------------------------------------------------------
// tosb_test.sv  Memory BIST, APB registers and TAP
// ----------------------------------------------------------------------------
module tosb_test
  import tosb_pkg::*;
(
  // Core clock domain
  input  logic                                core_clk,
  input  logic                                core_reset_n,
  input  logic                                scan_mode,
  input  logic                                scan_en,

  // APB
  input  logic                                apb_pclk,
  input  logic                                apb_presetn,
  input  logic                                apb_psel,
  input  logic                                apb_penable,
  input  logic                                apb_pwrite,
  input  logic [11:0]                         apb_paddr,
  input  logic [31:0]                         apb_pwdata,
  output logic [31:0]                         apb_prdata,
  output logic                                apb_pready,
  output logic                                apb_pslverr,

  // TAP
  input  logic                                tap_tck,
  input  logic                                tap_tms,
  input  logic                                tap_tdi,
  output logic                                tap_tdo,
  input  logic                                tap_trst_n,

  // Quiesce and ownership
  output logic                                bist_request,
  input  logic                                core_quiet,
  output logic                                bist_own,
  output logic                                frame_clear,
  input  logic [15:0]                         frame_errors,

  // Macro test ports
  output logic [BANKS-1:0]                    elem_test_ce,
  output logic [BANKS-1:0]                    elem_test_we,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]   elem_test_addr,
  output logic [BANKS-1:0][WORD_W-1:0]        elem_test_wdata,
  input  logic [BANKS-1:0][WORD_W-1:0]        elem_rdata,
  output logic [1:0]                          scale_test_ce,
  output logic [1:0]                          scale_test_we,
  output logic [1:0][SCALE_ADDR_W-1:0]        scale_test_addr,
  output logic [1:0][SCALE_W-1:0]             scale_test_wdata,
  input  logic [1:0][SCALE_W-1:0]             scale_rdata,
  output logic [ACC_FILES-1:0]                acc_test_ren,
  output logic [ACC_FILES-1:0][ACC_ROW_W-1:0] acc_test_raddr,
  output logic [ACC_FILES-1:0]                acc_test_wen,
  output logic [ACC_FILES-1:0][ACC_ROW_W-1:0] acc_test_waddr,
  output logic [ACC_FILES-1:0][FILE_W-1:0]    acc_test_wdata,
  input  logic [ACC_FILES-1:0][FILE_W-1:0]    acc_rdata
);

  // Status word: {frame_errors, cycles, fail, pass, done, busy}. The TAP
  // takes the low STATUS_TAP_W bits.
  localparam int STATUS_TAP_W = MACROS + 3;
  localparam int STATUS_W     = STATUS_TAP_W + 32;

  // ==========================================================================
  // Start requests into the core domain
  // ==========================================================================
  logic apb_start_toggle;
  logic tap_start_toggle;
  logic apb_request;
  logic tap_request;

  tosb_toggle_sync u_apb_start (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .toggle         (apb_start_toggle),
    .source_reset_n (apb_presetn),
    .request        (apb_request)
  );

  // A write to FRAME_ERRORS crosses as a toggle of its own, masked by the
  // APB reset like the start (revision 2)
  logic apb_clear_toggle;

  tosb_toggle_sync u_apb_clear (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .toggle         (apb_clear_toggle),
    .source_reset_n (apb_presetn),
    .request        (frame_clear)
  );

  tosb_toggle_sync u_tap_start (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .toggle         (tap_start_toggle),
    .source_reset_n (tap_trst_n),
    .request        (tap_request)
  );

  // ==========================================================================
  // BIST control and March engine
  // ==========================================================================
  logic              test_clear;
  logic              test_run;
  logic              test_done;
  logic [MACROS-1:0] test_fail;
  logic              done;
  logic              pass;
  logic [15:0]       cycles;

  tosb_bist_ctrl u_control (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .apb_request  (apb_request),
    .tap_request  (tap_request),
    .core_quiet   (core_quiet),
    .bist_request (bist_request),
    .bist_own     (bist_own),
    .test_clear   (test_clear),
    .test_run     (test_run),
    .test_done    (test_done),
    .test_fail    (test_fail),
    .done         (done),
    .pass         (pass),
    .cycles       (cycles)
  );

  tosb_mbist u_mbist (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .clear            (test_clear),
    .run              (test_run),
    .done             (test_done),
    .fail             (test_fail),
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
  // Status snapshots to the APB and TCK domains
  // ==========================================================================
  logic [STATUS_W-1:0]     core_status;
  logic [STATUS_W-1:0]     apb_status;
  logic [STATUS_TAP_W-1:0] tap_status;

  assign core_status = {frame_errors, cycles, test_fail, pass, done, bist_request};

  tosb_status_cdc #(
    .WIDTH          (STATUS_W)
  ) u_apb_status (
    .scan_en        (scan_en),
    .source_clk     (core_clk),
    .source_status  (core_status),
    .target_clk     (apb_pclk),
    .target_reset_n (apb_presetn),
    .target_status  (apb_status)
  );

  tosb_status_cdc #(
    .WIDTH          (STATUS_TAP_W)
  ) u_tap_status (
    .scan_en        (scan_en),
    .source_clk     (core_clk),
    .source_status  (core_status[STATUS_TAP_W-1:0]),
    .target_clk     (tap_tck),
    .target_reset_n (tap_trst_n),
    .target_status  (tap_status)
  );

  // ==========================================================================
  // APB registers
  // ==========================================================================
  tosb_apb_regs u_apb (
    .pclk         (apb_pclk),
    .presetn      (apb_presetn),
    .scan_en      (scan_en),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .busy         (apb_status[0]),
    .done         (apb_status[1]),
    .pass         (apb_status[2]),
    .fail         (apb_status[STATUS_TAP_W-1:3]),
    .cycles       (apb_status[STATUS_TAP_W+15:STATUS_TAP_W]),
    .frame_errors (apb_status[STATUS_W-1:STATUS_TAP_W+16]),
    .start_toggle (apb_start_toggle),
    .clear_toggle (apb_clear_toggle)
  );

  // ==========================================================================
  // TAP
  // ==========================================================================
  tosb_tap u_tap (
    .tck          (tap_tck),
    .trst_n       (tap_trst_n),
    .tms          (tap_tms),
    .tdi          (tap_tdi),
    .tdo          (tap_tdo),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .status       (tap_status),
    .start_toggle (tap_start_toggle)
  );

endmodule
