// ----------------------------------------------------------------------------
// tosb_hold_buffer.sv  Write hold buffer in front of one macro
// ----------------------------------------------------------------------------
module tosb_hold_buffer
  import tosb_pkg::*;
#(
  parameter int DEPTH = HOLD_DEPTH,
  parameter int WIDTH = BANK_ADDR_W + WORD_W
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Tail
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic [TAG_W-1:0]      push_tag,

  // Head
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,

  // Occupancy
  output logic                  empty,
  output logic                  full,
  output logic                  spare,
  output logic [DESC_DEPTH-1:0] tags
);

  localparam int PTR_W   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]   used;
  logic [PTR_W-1:0]   head;
  logic [PTR_W-1:0]   tail;
  logic [COUNT_W-1:0] count;
  logic [WIDTH-1:0]   entry_data [DEPTH];
  logic [TAG_W-1:0]   entry_tag  [DEPTH];

  // ==========================================================================
  // Pointers and entry flags
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && tail == PTR_W'(i))
          used[i] <= 1'b1;
        else if (pop && head == PTR_W'(i))
          used[i] <= 1'b0;
      end

      if (push)
        tail <= (tail == PTR_W'(DEPTH - 1)) ? '0 : tail + 1'b1;

      if (pop)
        head <= (head == PTR_W'(DEPTH - 1)) ? '0 : head + 1'b1;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored_data;
    logic [TAG_W-1:0] stored_tag;

    tosb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail == PTR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= push_data;
      stored_tag  <= push_tag;
    end

    assign entry_data[i] = stored_data;
    assign entry_tag[i]  = stored_tag;
  end

  assign head_data = entry_data[head];

  // ==========================================================================
  // Status
  // ==========================================================================
  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++)
      count = count + COUNT_W'(used[i]);
  end

  // Spare means at least two free entries
  assign empty = !(|used);
  assign full  = &used;
  assign spare = (int'(count) + 2) <= DEPTH;

  always_comb begin
    tags = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (used[i])
        tags[entry_tag[i]] = 1'b1;
    end
  end

endmodule
