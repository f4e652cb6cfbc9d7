// ----------------------------------------------------------------------------
// tosb_intake.sv  Copy intake from shared memory
// ----------------------------------------------------------------------------
module tosb_intake
  import tosb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  quiesce,

  // Shared-memory beats
  input  logic                  smem_valid,
  output logic                  smem_ready,
  input  logic                  smem_last,
  input  logic [BEAT_W-1:0]     smem_data,

  // Descriptors
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [ROW_W:0]        desc_base,
  input  logic [ROW_W-1:0]      desc_rows,
  input  logic                  desc_fmt,
  input  logic [GROUP_W-1:0]    desc_group,

  // Completions
  output logic                  done_valid,
  output logic [GROUP_W-1:0]    done_group,
  output logic [BYTES_W-1:0]    done_bytes,

  // Copy writes to the bank array
  output logic                  copy_valid,
  input  logic                  copy_ready,
  output logic                  copy_region,
  output logic [ROW_W-1:0]      copy_row,
  output logic [1:0]            copy_pair,
  output logic [BEAT_W-1:0]     copy_data,
  output logic                  copy_scale_valid,
  output logic [SCALE_W-1:0]    copy_scale,
  output logic [TAG_W-1:0]      copy_tag,
  input  logic [DESC_DEPTH-1:0] pending_tags,

  output logic                  idle,
  input  logic                  frame_clear,
  output logic [15:0]           frame_errors
);

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================
  logic [TAG_W:0]       alloc_ptr;
  logic                 start_ready;
  logic [ROW_W:0]       start_base;
  logic [ROW_W-1:0]     start_rows;
  logic                 start_fmt;
  logic                 running;
  logic                 finish;
  logic                 finish_error;
  logic                 slot_waiting;
  logic [TAG_W-1:0]     slot_tag;
  logic [GROUP_W-1:0]   slot_group;
  logic [ROW_W-1:0]     slot_rows;
  logic                 slot_fmt;
  logic                 slot_error;
  logic                 slot_take;

  tosb_desc_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .quiesce      (quiesce),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_base    (desc_base),
    .desc_rows    (desc_rows),
    .desc_fmt     (desc_fmt),
    .desc_group   (desc_group),
    .alloc_ptr    (alloc_ptr),
    .start_ready  (start_ready),
    .active_tag   (copy_tag),
    .active_base  (start_base),
    .active_rows  (start_rows),
    .active_fmt   (start_fmt),
    .finish       (finish),
    .finish_error (finish_error),
    .running      (running),
    .done_waiting (slot_waiting),
    .done_tag     (slot_tag),
    .done_group   (slot_group),
    .done_rows    (slot_rows),
    .done_fmt     (slot_fmt),
    .done_error   (slot_error),
    .done_take    (slot_take),
    .idle         (idle)
  );

  // ==========================================================================
  // Beat buffer
  // ==========================================================================
  logic head_valid;
  logic head_last;
  logic pop;

  tosb_intake_buffer u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .smem_valid (smem_valid),
    .smem_ready (smem_ready),
    .smem_last  (smem_last),
    .smem_data  (smem_data),
    .alloc_ptr  (alloc_ptr),
    .head_valid (head_valid),
    .head_last  (head_last),
    .head_data  (copy_data),
    .pop        (pop)
  );

  // ==========================================================================
  // Framing
  // ==========================================================================
  logic fmt;
  logic scale_step;
  logic scale_load;

  tosb_intake_frame u_frame (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_ready      (start_ready),
    .start_base       (start_base),
    .start_rows       (start_rows),
    .start_fmt        (start_fmt),
    .running          (running),
    .finish           (finish),
    .finish_error     (finish_error),
    .head_valid       (head_valid),
    .head_last        (head_last),
    .pop              (pop),
    .fmt              (fmt),
    .scale_step       (scale_step),
    .scale_load       (scale_load),
    .copy_valid       (copy_valid),
    .copy_ready       (copy_ready),
    .copy_region      (copy_region),
    .copy_row         (copy_row),
    .copy_pair        (copy_pair),
    .copy_scale_valid (copy_scale_valid),
    .frame_clear      (frame_clear),
    .frame_errors     (frame_errors)
  );

  // ==========================================================================
  // Scale unpack
  // ==========================================================================
  tosb_unpack u_unpack (
    .clk     (clk),
    .scan_en (scan_en),
    .fmt     (fmt),
    .step    (scale_step),
    .load    (scale_load),
    .beat    (copy_data),
    .scale   (copy_scale)
  );

  // ==========================================================================
  // Completions
  // ==========================================================================
  tosb_completion u_completion (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_waiting (slot_waiting),
    .slot_tag     (slot_tag),
    .slot_group   (slot_group),
    .slot_rows    (slot_rows),
    .slot_fmt     (slot_fmt),
    .slot_error   (slot_error),
    .slot_take    (slot_take),
    .pending_tags (pending_tags),
    .done_valid   (done_valid),
    .done_group   (done_group),
    .done_bytes   (done_bytes)
  );

endmodule
