// ----------------------------------------------------------------------------
// tosb_unpack.sv  Scale beat to per-row scale words
// ----------------------------------------------------------------------------
module tosb_unpack
  import tosb_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               fmt,
  input  logic               step,
  input  logic               load,
  input  logic [BEAT_W-1:0]  beat,
  output logic [SCALE_W-1:0] scale
);

  // ==========================================================================
  // Scale beat register
  // ==========================================================================
  // The current row's bytes are always at the bottom. On each step the
  // register either takes a new scale beat (load) or, after a row's first
  // element beat, moves on by one row: four bytes for E4M3, eight for E2M1.
  logic [BEAT_W-1:0] scale_beat;
  logic [BEAT_W-1:0] scale_next;
  logic              scale_clk;

  always_comb begin
    if (load)
      scale_next = beat;
    else if (fmt == FMT_E2M1)
      scale_next = {64'd0, scale_beat[BEAT_W-1:64]};
    else
      scale_next = {32'd0, scale_beat[BEAT_W-1:32]};
  end

  tosb_clock_gate u_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_beat <= scale_next;
  end

  // ==========================================================================
  // Row scale word
  // ==========================================================================
  // An E4M3 block covers two element words, so each of its bytes is stored
  // for both words.
  logic [SCALE_W-1:0] scale_e4m3;

  for (genvar word = 0; word < 8; word++) begin : g_e4m3
    assign scale_e4m3[8*word +: 8] = scale_beat[8*(word/2) +: 8];
  end

  assign scale = (fmt == FMT_E2M1) ? scale_beat[SCALE_W-1:0] : scale_e4m3;

endmodule
