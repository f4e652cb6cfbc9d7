// ----------------------------------------------------------------------------
// tosb_tap.sv  IEEE 1149.1 TAP controller and data registers
// ----------------------------------------------------------------------------
module tosb_tap
  import tosb_pkg::*;
(
  input  logic                tck,
  input  logic                trst_n,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [MACROS+2:0]   status,
  output logic                start_toggle
);

  // ==========================================================================
  // Instructions and codes
  // ==========================================================================
  localparam logic [3:0]  IR_IDCODE      = 4'h1;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_BIST_STATUS = 4'h9;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
  // Version 2: FRAME_ERRORS is cleared by an APB write
  localparam logic [31:0] IDCODE_VALUE   = 32'h20B5_B001;

  // Controller states in the encoding of the standard's example
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  // ==========================================================================
  // Controller and instruction register
  // ==========================================================================
  logic [3:0] next_state;
  logic [3:0] ir;
  logic       reset_n;

  // The encoding is kept, so that only four state flops sit off the chains
  (* fsm_encoding = "none" *)
  logic [3:0] state;

  // Scan mode holds the controller and IR in reset, because these flops are
  // off the chains and must not leave unknown values in capture
  assign reset_n = trst_n && !scan_mode;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // Instruction shift stage
  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;

  always_comb begin
    case (state)
      CAPTURE_IR: ir_shift_next = IR_CAPTURE;
      SHIFT_IR:   ir_shift_next = {tdi, ir_shift[3:1]};
      default:    ir_shift_next = ir_shift;
    endcase
  end

  always_ff @(posedge tck) begin
    ir_shift <= ir_shift_next;
  end

  // The update happens on the rising edge that leaves Update-IR instead of
  // the falling edge inside it, and IDCODE is loaded on the edge that enters
  // Test-Logic-Reset. Nothing at the pins can observe either difference.
  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n)
      ir <= IR_IDCODE;
    else if (next_state == TEST_LOGIC_RESET)
      ir <= IR_IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================
  logic        long_selected;
  logic [31:0] capture_value;
  logic        data_load;
  logic        data_clk;
  logic [31:0] data_loaded;
  logic [31:0] data_shift;
  logic        data_next_bit;
  logic        bit_shift;
  logic        bit_shift_next;

  // IDCODE and BIST_STATUS share one 32-bit stage. BYPASS, BIST_CTRL and
  // every other code use the single-bit stage.
  assign long_selected = (ir == IR_IDCODE) || (ir == IR_BIST_STATUS);
  assign capture_value = (ir == IR_IDCODE) ? IDCODE_VALUE : {{(29 - MACROS){1'b0}}, status};

  assign data_load     = long_selected && (state == CAPTURE_DR || state == SHIFT_DR);
  assign data_loaded   = (state == CAPTURE_DR) ? capture_value : {tdi, data_shift[31:1]};
  assign data_next_bit = data_load ? data_loaded[0] : data_shift[0];

  tosb_clock_gate u_data_gate (
    .clk         (tck),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_shift <= data_loaded;
  end

  always_comb begin
    case (state)
      CAPTURE_DR: bit_shift_next = 1'b0;
      SHIFT_DR:   bit_shift_next = tdi;
      default:    bit_shift_next = bit_shift;
    endcase
  end

  always_ff @(posedge tck) begin
    bit_shift <= bit_shift_next;
  end

  // BIST start on Update-DR of BIST_CTRL. The toggle is cleared while trst_n
  // is sampled low, not in Test-Logic-Reset, because the core masks only
  // trst_n. A clear in Test-Logic-Reset after the release (TCK stopped in
  // reset, or a reset by TMS) would look like a start.
  always_ff @(posedge tck) begin
    if (!trst_n)
      start_toggle <= 1'b0;
    else if (state == UPDATE_DR && ir == IR_BIST_CTRL && bit_shift)
      start_toggle <= !start_toggle;
  end

  // ==========================================================================
  // TDO
  // ==========================================================================
  // The register shows after a rising edge what a standard TAP drives after
  // the following falling edge, so it is loaded from the next state and the
  // next contents of the shift stages. TDO is low outside the shift states.
  always_ff @(posedge tck) begin
    if (next_state == SHIFT_DR)
      tdo <= long_selected ? data_next_bit : bit_shift_next;
    else if (next_state == SHIFT_IR)
      tdo <= ir_shift_next[0];
    else
      tdo <= 1'b0;
  end

endmodule
