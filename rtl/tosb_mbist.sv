// ----------------------------------------------------------------------------
// tosb_mbist.sv  March C- engine for all fourteen macros
// ----------------------------------------------------------------------------
module tosb_mbist
  import tosb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                clear,
  input  logic                                run,
  output logic                                done,
  output logic [MACROS-1:0]                   fail,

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

  // ==========================================================================
  // March sequencer
  // ==========================================================================
  // Elements, each over all rows, with 0 the background and 1 its inverse:
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  // The solid background runs first, then the checkerboard. The 128-row
  // macros take part in rows 0 to 127 of the 256-row sweep and idle in the
  // rest, so every macro sees the same element order.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] DRAIN_CYCLES = 2'd2;

  logic                   marching;
  logic                   draining;
  logic                   checkerboard;
  logic [2:0]             element;
  logic                   second;
  logic [BANK_ADDR_W-1:0] count;
  logic [1:0]             drain;

  logic                   two_ops;
  logic                   down;
  logic                   issue_write;
  logic                   issue_invert;
  logic [BANK_ADDR_W-1:0] issue_row;
  logic                   small_valid;

  // Operation decode
  assign two_ops      = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down         = (element == 3'd3) || (element == 3'd4);
  assign issue_write  = (element == 3'd0) || second;
  assign issue_invert = two_ops && (second ^ (element == 3'd2 || element == 3'd4));
  assign issue_row    = down ? ~count : count;
  assign small_valid  = marching && !issue_row[BANK_ADDR_W-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marching     <= 1'b0;
      draining     <= 1'b0;
      checkerboard <= 1'b0;
      element      <= '0;
      second       <= 1'b0;
      count        <= '0;
      drain        <= '0;
      done         <= 1'b0;
    end else begin
      done <= 1'b0;

      // The last read is compared two edges after the final issue
      if (draining) begin
        if (drain != 2'd0) begin
          drain <= drain - 2'd1;
        end else begin
          draining <= 1'b0;
          done     <= 1'b1;
        end
      end else if (marching) begin
        if (two_ops && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          count  <= count + 1'b1;
          if (&count) begin
            if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
            end else begin
              element      <= '0;
              checkerboard <= 1'b1;
              if (checkerboard) begin
                marching <= 1'b0;
                draining <= 1'b1;
                drain    <= DRAIN_CYCLES;
              end
            end
          end
        end
      end else if (run) begin
        marching     <= 1'b1;
        checkerboard <= 1'b0;
        element      <= '0;
        second       <= 1'b0;
        count        <= '0;
      end
    end
  end

  // ==========================================================================
  // Element banks (fail bits 0 to 7)
  // ==========================================================================
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_elem
    tosb_mbist_port #(
      .WIDTH    (WORD_W),
      .ADDR_W   (BANK_ADDR_W),
      .TWO_PORT (1'b0)
    ) u_port (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .clear              (clear),
      .issue_valid        (marching),
      .issue_write        (issue_write),
      .issue_invert       (issue_invert),
      .issue_checkerboard (checkerboard),
      .issue_addr         (issue_row),
      .select             (elem_test_ce[bank]),
      .write              (elem_test_we[bank]),
      .addr               (elem_test_addr[bank]),
      .wdata              (elem_test_wdata[bank]),
      .rdata              (elem_rdata[bank]),
      .fail               (fail[bank])
    );
  end

  // ==========================================================================
  // Scale tiles (fail bits 8 and 9)
  // ==========================================================================
  for (genvar tile = 0; tile < 2; tile++) begin : g_scale
    tosb_mbist_port #(
      .WIDTH    (SCALE_W),
      .ADDR_W   (SCALE_ADDR_W),
      .TWO_PORT (1'b0)
    ) u_port (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .clear              (clear),
      .issue_valid        (small_valid),
      .issue_write        (issue_write),
      .issue_invert       (issue_invert),
      .issue_checkerboard (checkerboard),
      .issue_addr         (issue_row[SCALE_ADDR_W-1:0]),
      .select             (scale_test_ce[tile]),
      .write              (scale_test_we[tile]),
      .addr               (scale_test_addr[tile]),
      .wdata              (scale_test_wdata[tile]),
      .rdata              (scale_rdata[tile]),
      .fail               (fail[BANKS + tile])
    );
  end

  // ==========================================================================
  // Accumulator files (fail bits 10 to 13)
  // ==========================================================================
  for (genvar file = 0; file < ACC_FILES; file++) begin : g_acc
    tosb_mbist_port #(
      .WIDTH    (FILE_W),
      .ADDR_W   (ACC_ROW_W),
      .TWO_PORT (1'b1)
    ) u_port (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .clear              (clear),
      .issue_valid        (small_valid),
      .issue_write        (issue_write),
      .issue_invert       (issue_invert),
      .issue_checkerboard (checkerboard),
      .issue_addr         (issue_row[ACC_ROW_W-1:0]),
      .select             (acc_test_ren[file]),
      .write              (acc_test_wen[file]),
      .addr               (acc_test_raddr[file]),
      .wdata              (acc_test_wdata[file]),
      .rdata              (acc_rdata[file]),
      .fail               (fail[BANKS + 2 + file])
    );

    // One address register serves both ports of the file
    assign acc_test_waddr[file] = acc_test_raddr[file];
  end

endmodule
