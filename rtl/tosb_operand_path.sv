// ----------------------------------------------------------------------------
// tosb_operand_path.sv  Element banks, scale tiles and operand ports
// ----------------------------------------------------------------------------
module tosb_operand_path
  import tosb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              accept,
  input  logic                              bist_own,

  // Operand port A
  input  logic                              a_valid,
  input  logic [PORT_ADDR_W-1:0]            a_addr,
  output logic                              a_rvalid,
  output logic [WORD_W-1:0]                 a_data,
  output logic [7:0]                        a_scale,

  // Operand port B
  input  logic                              b_valid,
  input  logic [PORT_ADDR_W-1:0]            b_addr,
  output logic                              b_rvalid,
  output logic [WORD_W-1:0]                 b_data,
  output logic [7:0]                        b_scale,

  // Copy writes from the intake
  input  logic                              copy_valid,
  output logic                              copy_ready,
  input  logic                              copy_region,
  input  logic [ROW_W-1:0]                  copy_row,
  input  logic [1:0]                        copy_pair,
  input  logic [BEAT_W-1:0]                 copy_data,
  input  logic                              copy_scale_valid,
  input  logic [SCALE_W-1:0]                copy_scale,
  input  logic [TAG_W-1:0]                  copy_tag,
  output logic [DESC_DEPTH-1:0]             pending_tags,
  output logic                              idle,

  // Element bank macros
  output logic [BANKS-1:0]                  elem_ce,
  output logic [BANKS-1:0]                  elem_we,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0] elem_addr,
  output logic [BANKS-1:0][WORD_W-1:0]      elem_wdata,
  input  logic [BANKS-1:0][WORD_W-1:0]      elem_rdata,

  // Scale tile macros
  output logic [1:0]                        scale_ce,
  output logic [1:0]                        scale_we,
  output logic [1:0][SCALE_ADDR_W-1:0]      scale_addr,
  output logic [1:0][SCALE_W-1:0]           scale_wdata,
  input  logic [1:0][SCALE_W-1:0]           scale_rdata
);

  // Port 0 is A (region A, banks 0-3, tile 0), port 1 is B
  logic [1:0]                        port_valid;
  logic [1:0][PORT_ADDR_W-1:0]       port_addr;
  logic [1:0][1:0]                   port_bank;
  logic [1:0]                        request_valid;
  logic [1:0][PORT_ADDR_W-1:0]       request_addr;
  logic [BANKS-1:0]                  bank_read;
  logic [1:0]                        port_rvalid;
  logic [1:0][WORD_W-1:0]            port_data;
  logic [1:0][7:0]                   port_scale;
  logic [1:0]                        port_busy;

  logic                              copy_take;
  logic [BANKS-1:0]                  stage_bank;
  logic [1:0]                        stage_tile;
  logic [ROW_W-1:0]                  stage_row;
  logic                              stage_half;
  logic [BEAT_W-1:0]                 stage_data;
  logic [SCALE_W-1:0]                stage_scale;
  logic [TAG_W-1:0]                  stage_tag;
  logic                              stage_clk;
  logic [DESC_DEPTH-1:0]             stage_tags;

  logic [BANKS-1:0][WORD_W-1:0]      bank_data;
  logic [BANKS-1:0]                  bank_ready;
  logic [BANKS-1:0]                  bank_empty;
  logic [BANKS-1:0][DESC_DEPTH-1:0]  bank_tags;
  logic [3:0]                        pair_ready;
  logic [1:0][SCALE_W-1:0]           tile_word;
  logic [1:0]                        tile_ready;
  logic [1:0]                        tile_empty;
  logic [1:0][DESC_DEPTH-1:0]        tile_tags;

  // ==========================================================================
  // Operand requests
  // ==========================================================================
  assign port_valid = {b_valid, a_valid};
  assign port_addr  = {b_addr, a_addr};
  assign port_bank  = {b_addr[1:0], a_addr[1:0]};

  // The bank select is decoded ahead of the register to keep the grant short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      bank_read     <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        request_valid[p] <= accept && port_valid[p];
        for (int w = 0; w < 4; w++)
          bank_read[4*p + w] <= accept && port_valid[p] && port_bank[p] == 2'(w);
      end
    end
  end

  always_ff @(posedge clk)
    request_addr <= port_addr;

  // ==========================================================================
  // Copy stage
  // ==========================================================================
  assign copy_take = copy_valid && copy_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_bank <= '0;
      stage_tile <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++)
        stage_bank[b] <= copy_take && copy_region == b[2] && copy_pair[0] == b[1];
      for (int t = 0; t < 2; t++)
        stage_tile[t] <= copy_take && copy_scale_valid && copy_region == t[0];
    end
  end

  tosb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (copy_take),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_row   <= copy_row;
    stage_half  <= copy_pair[1];
    stage_data  <= copy_data;
    stage_scale <= copy_scale;
    stage_tag   <= copy_tag;
  end

  // Both banks of the pair, and the tile when the beat carries a scale word
  always_comb begin
    for (int p = 0; p < 4; p++)
      pair_ready[p] = bank_ready[2*p] && bank_ready[2*p + 1];
  end

  assign copy_ready = pair_ready[{copy_region, copy_pair[0]}]
                   && (!copy_scale_valid || tile_ready[copy_region]);

  // ==========================================================================
  // Element banks
  // ==========================================================================
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tosb_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .read        (bank_read[b]),
      .read_row    (request_addr[b / 4][PORT_ADDR_W-1:2]),
      .read_data   (bank_data[b]),
      .write_valid (stage_bank[b]),
      .write_row   ({stage_row, stage_half}),
      .write_data  (stage_data[WORD_W*(b % 2) +: WORD_W]),
      .write_tag   (stage_tag),
      .ready       (bank_ready[b]),
      .empty       (bank_empty[b]),
      .tags        (bank_tags[b]),
      .ce          (elem_ce[b]),
      .we          (elem_we[b]),
      .addr        (elem_addr[b]),
      .wdata       (elem_wdata[b]),
      .rdata       (elem_rdata[b])
    );
  end

  // ==========================================================================
  // Scale tiles
  // ==========================================================================
  for (genvar t = 0; t < 2; t++) begin : g_tile
    tosb_scale_tile u_tile (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .bist_own    (bist_own),
      .read        (request_valid[t]),
      .read_row    (request_addr[t][PORT_ADDR_W-1:3]),
      .scale_word  (tile_word[t]),
      .write_valid (stage_tile[t]),
      .write_row   (stage_row),
      .write_data  (stage_scale),
      .write_tag   (stage_tag),
      .ready       (tile_ready[t]),
      .empty       (tile_empty[t]),
      .tags        (tile_tags[t]),
      .ce          (scale_ce[t]),
      .we          (scale_we[t]),
      .addr        (scale_addr[t]),
      .wdata       (scale_wdata[t]),
      .rdata       (scale_rdata[t])
    );
  end

  // ==========================================================================
  // Operand outputs
  // ==========================================================================
  for (genvar p = 0; p < 2; p++) begin : g_port
    tosb_crossbar u_crossbar (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .request_valid (request_valid[p]),
      .request_word  (request_addr[p][2:0]),
      .bank_data     (bank_data[4*p +: 4]),
      .scale_word    (tile_word[p]),
      .rvalid        (port_rvalid[p]),
      .data          (port_data[p]),
      .scale         (port_scale[p]),
      .busy          (port_busy[p])
    );
  end

  assign a_rvalid = port_rvalid[0];
  assign a_data   = port_data[0];
  assign a_scale  = port_scale[0];
  assign b_rvalid = port_rvalid[1];
  assign b_data   = port_data[1];
  assign b_scale  = port_scale[1];

  // ==========================================================================
  // Pending tags and idle
  // ==========================================================================
  // Every staged beat writes two banks, so the bank flags cover its scale too
  always_comb begin
    stage_tags = '0;
    stage_tags[stage_tag] = |stage_bank;
  end

  always_comb begin
    pending_tags = stage_tags;
    for (int b = 0; b < BANKS; b++)
      pending_tags = pending_tags | bank_tags[b];
    for (int t = 0; t < 2; t++)
      pending_tags = pending_tags | tile_tags[t];
  end

  assign idle = !(|request_valid)
             && !(|port_busy)
             && !(|stage_bank)
             && (&bank_empty)
             && (&tile_empty);

endmodule
