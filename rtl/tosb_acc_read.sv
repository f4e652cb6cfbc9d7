// ----------------------------------------------------------------------------
// tosb_acc_read.sv  Accumulator read data pipeline with forwarding
// ----------------------------------------------------------------------------
module tosb_acc_read
  import tosb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Read at the macro pins this cycle
  input  logic                 read_valid,
  input  logic                 read_drain,
  input  logic                 read_last,
  input  logic [ACC_LANES-1:0] forward_lanes,
  input  logic [ACC_W-1:0]     write_data,

  // Macro data, one cycle after the read
  input  logic [ACC_W-1:0]     macro_rdata,

  output logic                 rd_valid,
  output logic [ACC_W-1:0]     rd_data,
  output logic                 drain_data_valid,
  output logic                 drain_last,
  output logic                 busy
);

  localparam int LANE_W = ACC_W / ACC_LANES;

  // ==========================================================================
  // Stage valids
  // ==========================================================================
  logic [4:2] stage_valid;
  logic [4:2] stage_drain;
  logic [4:2] stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[3:2], read_valid};
  end

  always_ff @(posedge clk) begin
    stage_drain <= {stage_drain[3:2], read_drain};
    stage_last  <= {stage_last[3:2], read_last};
  end

  // ==========================================================================
  // Forwarded write
  // ==========================================================================
  // The write issued one cycle before the read lands on the same edge as the
  // read, so its lanes are taken from the write pipeline instead.
  logic [ACC_LANES-1:0] forward_mask;
  logic [ACC_W-1:0]     forward_data;
  logic                 forward_clk;

  always_ff @(posedge clk) begin
    forward_mask <= forward_lanes;
  end

  tosb_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (|forward_lanes),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_data <= write_data;
  end

  // ==========================================================================
  // Merge
  // ==========================================================================
  logic [ACC_W-1:0] merged;
  logic [ACC_W-1:0] data_3;
  logic [ACC_W-1:0] data_4;
  logic             data_3_clk;
  logic             data_4_clk;
  logic             out_clk;

  for (genvar lane = 0; lane < ACC_LANES; lane++) begin : g_lane
    assign merged[LANE_W*lane +: LANE_W] = forward_mask[lane] ? forward_data[LANE_W*lane +: LANE_W]
                                                              : macro_rdata[LANE_W*lane +: LANE_W];
  end

  // ==========================================================================
  // Data stages
  // ==========================================================================
  tosb_clock_gate u_data_3_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (data_3_clk)
  );

  tosb_clock_gate u_data_4_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (data_4_clk)
  );

  tosb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge data_3_clk) begin
    data_3 <= merged;
  end

  always_ff @(posedge data_4_clk) begin
    data_4 <= data_3;
  end

  always_ff @(posedge out_clk) begin
    rd_data <= data_4;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid         <= 1'b0;
      drain_data_valid <= 1'b0;
      drain_last       <= 1'b0;
    end
    else begin
      rd_valid         <= stage_valid[4] && !stage_drain[4];
      drain_data_valid <= stage_valid[4] && stage_drain[4];
      drain_last       <= stage_valid[4] && stage_drain[4] && stage_last[4];
    end
  end

  assign busy = |stage_valid;

endmodule
