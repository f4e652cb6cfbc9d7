// ----------------------------------------------------------------------------
// four_state_tb.sv  Control outputs known after each reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam real CORE_PERIOD = 0.941;
  localparam real APB_PERIOD  = 5.0;
  localparam real TCK_PERIOD  = 20.0;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic tap_tck  = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(APB_PERIOD / 2)  apb_pclk = !apb_pclk;
  always #(TCK_PERIOD / 2)  tap_tck  = !tap_tck;

  // ==========================================================================
  // Block
  // ==========================================================================
  logic         core_rst_n      = 1'b0;
  logic         apb_presetn     = 1'b0;
  logic         tap_trst_n      = 1'b0;
  logic         smem_valid      = 1'b0;
  logic         smem_last       = 1'b0;
  logic [255:0] smem_data       = '0;
  logic         smem_desc_valid = 1'b0;
  logic [7:0]   smem_desc_base  = '0;
  logic [6:0]   smem_desc_rows  = '0;
  logic         smem_desc_fmt   = 1'b0;
  logic [3:0]   smem_desc_group = '0;
  logic         arr_a_valid     = 1'b0;
  logic [9:0]   arr_a_addr      = '0;
  logic         arr_b_valid     = 1'b0;
  logic [9:0]   arr_b_addr      = '0;
  logic         arr_acc_rd_en   = 1'b0;
  logic [6:0]   arr_acc_rd_addr = '0;
  logic         arr_acc_wr_en   = 1'b0;
  logic [6:0]   arr_acc_wr_addr = '0;
  logic [7:0]   arr_acc_wr_mask = '0;
  logic [255:0] arr_acc_wr_data = '0;
  logic         arr_drain_valid = 1'b0;
  logic [6:0]   arr_drain_row   = '0;
  logic [6:0]   arr_drain_rows  = '0;
  logic         apb_psel        = 1'b0;
  logic         apb_penable     = 1'b0;
  logic         apb_pwrite      = 1'b0;
  logic [11:0]  apb_paddr       = '0;
  logic [31:0]  apb_pwdata      = '0;
  logic         tap_tms         = 1'b1;
  logic         tap_tdi         = 1'b0;
  logic [15:0]  scan_in         = '0;
  logic         scan_en         = 1'b0;
  logic         scan_mode       = 1'b0;

  logic         smem_ready;
  logic         smem_desc_ready;
  logic         smem_done_valid;
  logic [3:0]   smem_done_group;
  logic [14:0]  smem_done_bytes;
  logic         arr_ready;
  logic         arr_a_rvalid;
  logic [127:0] arr_a_data;
  logic [7:0]   arr_a_scale;
  logic         arr_b_rvalid;
  logic [127:0] arr_b_data;
  logic [7:0]   arr_b_scale;
  logic         arr_acc_rd_valid;
  logic [255:0] arr_acc_rd_data;
  logic         arr_drain_ready;
  logic         arr_drain_data_valid;
  logic         arr_drain_last;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tap_tdo;
  logic [15:0]  scan_out;

  tosb dut (.*);

  // ==========================================================================
  // Output checks
  // ==========================================================================
  // Each domain is judged from the time its reset has acted. Data outputs
  // are judged only while their valid is high.
  bit core_armed = 1'b0;
  bit apb_armed  = 1'b0;
  bit tap_armed  = 1'b0;
  int unknowns   = 0;
  int reported   = 0;

  function automatic bit unknown(input logic [255:0] value);
    return $isunknown(value);
  endfunction

  task automatic judge(input string name, input logic [255:0] value, input int width);
    if (unknown(value)) begin
      unknowns++;
      if (reported < 20) begin
        reported++;
        $display("%10.3f ns  unknown  %-22s %0s", $realtime, name, bits(value, width));
      end
    end
  endtask

  function automatic string bits(input logic [255:0] value, input int width);
    string text = "";
    for (int i = width - 1; i >= 0; i--)
      text = {text, value[i] === 1'bx ? "x" : value[i] === 1'bz ? "z" : value[i] ? "1" : "0"};
    return text;
  endfunction

  always @(negedge core_clk) begin
    if (core_armed) begin
      judge("smem_ready", smem_ready, 1);
      judge("smem_desc_ready", smem_desc_ready, 1);
      judge("smem_done_valid", smem_done_valid, 1);
      judge("arr_ready", arr_ready, 1);
      judge("arr_a_rvalid", arr_a_rvalid, 1);
      judge("arr_b_rvalid", arr_b_rvalid, 1);
      judge("arr_acc_rd_valid", arr_acc_rd_valid, 1);
      judge("arr_drain_ready", arr_drain_ready, 1);
      judge("arr_drain_data_valid", arr_drain_data_valid, 1);
      judge("arr_drain_last", arr_drain_last, 1);
      judge("scan_out", scan_out, 16);
      if (smem_done_valid === 1'b1) begin
        judge("smem_done_group", smem_done_group, 4);
        judge("smem_done_bytes", smem_done_bytes, 15);
      end
      if (arr_a_rvalid === 1'b1)
        judge("arr_a_scale", arr_a_scale, 8);
      if (arr_b_rvalid === 1'b1)
        judge("arr_b_scale", arr_b_scale, 8);
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_armed) begin
      judge("apb_pready", apb_pready, 1);
      judge("apb_pslverr", apb_pslverr, 1);
      if (apb_psel && apb_penable && !apb_pwrite)
        judge("apb_prdata", apb_prdata, 32);
    end
  end

  always @(negedge tap_tck) begin
    if (tap_armed)
      judge("tap_tdo", tap_tdo, 1);
  end

  task automatic show(input string label);
    $display("");
    $display("%0s (%0.3f ns, core_rst_n %b, apb_presetn %b, tap_trst_n %b)", label, $realtime,
             core_rst_n, apb_presetn, tap_trst_n);
    $display("  %-22s %b", "smem_ready", smem_ready);
    $display("  %-22s %b", "smem_desc_ready", smem_desc_ready);
    $display("  %-22s %b", "smem_done_valid", smem_done_valid);
    $display("  %-22s %b", "arr_ready", arr_ready);
    $display("  %-22s %b", "arr_a_rvalid", arr_a_rvalid);
    $display("  %-22s %b", "arr_b_rvalid", arr_b_rvalid);
    $display("  %-22s %b", "arr_acc_rd_valid", arr_acc_rd_valid);
    $display("  %-22s %b", "arr_drain_ready", arr_drain_ready);
    $display("  %-22s %b", "arr_drain_data_valid", arr_drain_data_valid);
    $display("  %-22s %b", "arr_drain_last", arr_drain_last);
    $display("  %-22s %b", "apb_pready", apb_pready);
    $display("  %-22s %b", "apb_pslverr", apb_pslverr);
    $display("  %-22s %b", "tap_tdo", tap_tdo);
    $display("  %-22s %b", "scan_out", scan_out);
  endtask

  // ==========================================================================
  // Bus tasks
  // ==========================================================================
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_paddr   = address;
    apb_pwrite  = 1'b0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    data = apb_prdata;
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic tap_step(input logic tms, input logic tdi);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [31:0] word;

  initial begin
    // Power-up with every reset asserted
    #(8 * APB_PERIOD);
    core_armed = 1'b1;
    apb_armed  = 1'b1;
    tap_armed  = 1'b1;
    show("all resets asserted and acted");

    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    #(60 * APB_PERIOD);
    show("all resets released, idle");

    apb_read(12'h000, word);
    $display("  APB ID          %h", word);
    apb_read(12'h008, word);
    $display("  APB BIST_STATUS %h", word);
    apb_read(12'hffc, word);
    $display("  APB unmapped    %h", word);

    // Core reset alone
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    show("core reset alone, acted");
    core_rst_n = 1'b1;
    #(20 * APB_PERIOD);
    show("core reset released");

    // APB reset alone
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (6) @(negedge apb_pclk);
    show("APB reset alone, acted");
    apb_presetn = 1'b1;
    #(20 * APB_PERIOD);
    show("APB reset released");

    // TAP reset alone, then the IDCODE shifted out
    @(negedge tap_tck);
    tap_trst_n = 1'b0;
    repeat (2) @(negedge tap_tck);
    show("TAP reset alone, acted");
    tap_trst_n = 1'b1;
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    word = '0;
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0);
      @(posedge tap_tck);
      word = {tap_tdo, word[31:1]};
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    $display("  TAP IDCODE      %h", word);
    #(10 * APB_PERIOD);
    show("end");

    $display("");
    if (unknowns == 0)
      $display("FOUR-STATE PASS: no unknown control output after reset");
    else
      $display("FOUR-STATE FAIL: %0d unknown samples of control outputs after reset", unknowns);
    $finish;
  end

  initial begin
    #100000;
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
