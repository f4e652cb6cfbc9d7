// ----------------------------------------------------------------------------
// tosb_acc_port.sv  Accumulator read, write and drain port
// ----------------------------------------------------------------------------
module tosb_acc_port
  import tosb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                accept,
  input  logic                                quiesce,

  // Array read
  input  logic                                rd_en,
  input  logic [ACC_ROW_W-1:0]                rd_addr,
  output logic                                rd_valid,
  output logic [ACC_W-1:0]                    rd_data,

  // Array write
  input  logic                                wr_en,
  input  logic [ACC_ROW_W-1:0]                wr_addr,
  input  logic [ACC_LANES-1:0]                wr_mask,
  input  logic [ACC_W-1:0]                    wr_data,

  // Drain
  input  logic                                drain_valid,
  output logic                                drain_ready,
  input  logic [ACC_ROW_W-1:0]                drain_row,
  input  logic [ACC_ROW_W-1:0]                drain_rows,
  output logic                                drain_data_valid,
  output logic                                drain_last,

  output logic                                idle,

  // Register files
  output logic [ACC_FILES-1:0]                acc_ren,
  output logic [ACC_FILES-1:0][ACC_ROW_W-1:0] acc_raddr,
  output logic [ACC_FILES-1:0]                acc_wen,
  output logic [ACC_FILES-1:0][ACC_ROW_W-1:0] acc_waddr,
  output logic [ACC_FILES-1:0][FILE_W-1:0]    acc_wmask,
  output logic [ACC_FILES-1:0][FILE_W-1:0]    acc_wdata,
  input  logic [ACC_FILES-1:0][FILE_W-1:0]    acc_rdata
);

  localparam int LANE_W = ACC_W / ACC_LANES;

  // ==========================================================================
  // Requests
  // ==========================================================================
  logic array_read;
  logic array_write;

  assign array_read  = rd_en && accept;
  assign array_write = wr_en && accept;

  // ==========================================================================
  // Drain
  // ==========================================================================
  logic                 drain_issue;
  logic [ACC_ROW_W-1:0] drain_issue_row;
  logic                 drain_issue_last;
  logic                 drain_active;

  tosb_drain u_drain (
    .clk         (clk),
    .rst_n       (rst_n),
    .accept      (accept),
    .quiesce     (quiesce),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_row   (drain_row),
    .drain_rows  (drain_rows),
    .array_read  (array_read),
    .issue       (drain_issue),
    .issue_row   (drain_issue_row),
    .issue_last  (drain_issue_last),
    .active      (drain_active)
  );

  // ==========================================================================
  // Macro read
  // ==========================================================================
  // An array read takes the read slot. The drain uses it only when no array
  // read was captured.
  logic                 read_valid;
  logic                 read_drain;
  logic                 read_last;
  logic [ACC_ROW_W-1:0] read_addr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= array_read || drain_issue;
  end

  always_ff @(posedge clk) begin
    read_drain <= drain_issue;
    read_last  <= drain_issue_last;
    read_addr  <= array_read ? rd_addr : drain_issue_row;
  end

  // ==========================================================================
  // Write pipeline
  // ==========================================================================
  // Writes reach the macros one edge later than reads, so a read and a write
  // of one row issued in the same cycle always return the old row.
  logic                 write_valid_1;
  logic [ACC_ROW_W-1:0] write_addr_1;
  logic [ACC_LANES-1:0] write_mask_1;
  logic [ACC_W-1:0]     write_data_1;
  logic                 write_1_clk;
  logic [ACC_LANES-1:0] write_lanes_2;
  logic [ACC_FILES-1:0] write_files_2;
  logic [ACC_ROW_W-1:0] write_addr_2;
  logic [ACC_W-1:0]     write_data_2;
  logic                 write_2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_1 <= 1'b0;
      write_lanes_2 <= '0;
      write_files_2 <= '0;
    end
    else begin
      write_valid_1 <= array_write;
      write_lanes_2 <= write_valid_1 ? write_mask_1 : '0;
      for (int file = 0; file < ACC_FILES; file++)
        write_files_2[file] <= write_valid_1 && |write_mask_1[2*file +: 2];
    end
  end

  always_ff @(posedge clk) begin
    write_addr_1 <= wr_addr;
    write_mask_1 <= wr_mask;
    write_addr_2 <= write_addr_1;
  end

  tosb_clock_gate u_write_1_gate (
    .clk         (clk),
    .enable      (array_write),
    .test_enable (scan_en),
    .gated_clk   (write_1_clk)
  );

  tosb_clock_gate u_write_2_gate (
    .clk         (clk),
    .enable      (write_valid_1),
    .test_enable (scan_en),
    .gated_clk   (write_2_clk)
  );

  always_ff @(posedge write_1_clk) begin
    write_data_1 <= wr_data;
  end

  always_ff @(posedge write_2_clk) begin
    write_data_2 <= write_data_1;
  end

  // ==========================================================================
  // Register file pins
  // ==========================================================================
  logic [ACC_W-1:0] macro_rdata;

  for (genvar file = 0; file < ACC_FILES; file++) begin : g_file
    assign acc_ren[file]   = read_valid;
    assign acc_raddr[file] = read_addr;
    assign acc_wen[file]   = write_files_2[file];
    assign acc_waddr[file] = write_addr_2;
    assign acc_wmask[file] = {{LANE_W{write_lanes_2[2*file+1]}}, {LANE_W{write_lanes_2[2*file]}}};
    assign acc_wdata[file] = write_data_2[FILE_W*file +: FILE_W];

    assign macro_rdata[FILE_W*file +: FILE_W] = acc_rdata[file];
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [ACC_LANES-1:0] forward_lanes;
  logic                 read_busy;

  assign forward_lanes = (read_valid && read_addr == write_addr_2) ? write_lanes_2 : '0;

  tosb_acc_read u_read (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_drain       (read_drain),
    .read_last        (read_last),
    .forward_lanes    (forward_lanes),
    .write_data       (write_data_2),
    .macro_rdata      (macro_rdata),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .drain_data_valid (drain_data_valid),
    .drain_last       (drain_last),
    .busy             (read_busy)
  );

  // ==========================================================================
  // Idle
  // ==========================================================================
  // Requests are still captured in a cycle with accept high, so the port
  // reports idle only once accept has fallen and the pipelines are empty.
  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b1;
    else
      idle <= !accept && !drain_active && !read_valid && !read_busy && !write_valid_1 && write_lanes_2 == '0;
  end

endmodule
