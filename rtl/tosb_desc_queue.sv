// ----------------------------------------------------------------------------
// tosb_desc_queue.sv  Copy descriptor slots and pointers
// ----------------------------------------------------------------------------
module tosb_desc_queue
  import tosb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  quiesce,

  // Descriptor handshake
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [ROW_W:0]        desc_base,
  input  logic [ROW_W-1:0]      desc_rows,
  input  logic                  desc_fmt,
  input  logic [GROUP_W-1:0]    desc_group,
  output logic [TAG_W:0]        alloc_ptr,

  // Copy in progress
  output logic                  start_ready,
  output logic [TAG_W-1:0]      active_tag,
  output logic [ROW_W:0]        active_base,
  output logic [ROW_W-1:0]      active_rows,
  output logic                  active_fmt,
  input  logic                  finish,
  input  logic                  finish_error,
  input  logic                  running,

  // Oldest copy awaiting its completion
  output logic                  done_waiting,
  output logic [TAG_W-1:0]      done_tag,
  output logic [GROUP_W-1:0]    done_group,
  output logic [ROW_W-1:0]      done_rows,
  output logic                  done_fmt,
  output logic                  done_error,
  input  logic                  done_take,

  output logic                  idle
);

  // ==========================================================================
  // Slot storage
  // ==========================================================================
  logic [DESC_DEPTH-1:0][ROW_W:0]     slot_base;
  logic [DESC_DEPTH-1:0][ROW_W-1:0]   slot_rows;
  logic [DESC_DEPTH-1:0]              slot_fmt;
  logic [DESC_DEPTH-1:0][GROUP_W-1:0] slot_group;
  logic [DESC_DEPTH-1:0]              slot_error;

  logic [TAG_W:0] exec_ptr;
  logic [TAG_W:0] done_ptr;

  // A slot is written whenever desc_ready is high, because desc_ready
  // guarantees that the slot under alloc_ptr is free. This keeps
  // desc_valid out of the enables.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DESC_DEPTH; slot++) begin
      if (desc_ready && alloc_ptr[TAG_W-1:0] == TAG_W'(slot)) begin
        slot_base[slot]  <= desc_base;
        slot_rows[slot]  <= desc_rows;
        slot_fmt[slot]   <= desc_fmt;
        slot_group[slot] <= desc_group;
      end
      if (finish && exec_ptr[TAG_W-1:0] == TAG_W'(slot))
        slot_error[slot] <= finish_error;
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================
  // Slots are held from acceptance to completion, so the slot index is also
  // the tag that the bank array reports in pending_tags.
  logic [TAG_W:0] alloc_next;
  logic [TAG_W:0] done_next;
  logic [TAG_W:0] alloc_bound;
  logic [TAG_W:0] used_bound;

  assign alloc_next = alloc_ptr + (TAG_W+1)'(desc_valid && desc_ready);
  assign done_next  = done_ptr + (TAG_W+1)'(done_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      exec_ptr  <= '0;
      done_ptr  <= '0;
    end
    else begin
      alloc_ptr <= alloc_next;
      exec_ptr  <= exec_ptr + (TAG_W+1)'(finish);
      done_ptr  <= done_next;
    end
  end

  // ==========================================================================
  // Descriptor ready
  // ==========================================================================
  // The count assumes that a descriptor is taken whenever desc_ready is high
  // and that a slot is freed one cycle after its completion leaves. This keeps
  // desc_valid and pending_tags away from the ready register.
  assign alloc_bound = alloc_ptr + (TAG_W+1)'(desc_ready);
  assign used_bound  = alloc_bound - done_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      desc_ready <= 1'b0;
    else
      desc_ready <= !quiesce && used_bound != (TAG_W+1)'(DESC_DEPTH);
  end

  // ==========================================================================
  // Slot views
  // ==========================================================================
  assign active_tag   = exec_ptr[TAG_W-1:0];
  assign active_base  = slot_base[active_tag];
  assign active_rows  = slot_rows[active_tag];
  assign active_fmt   = slot_fmt[active_tag];
  assign start_ready  = !running && alloc_ptr != exec_ptr;

  assign done_tag     = done_ptr[TAG_W-1:0];
  assign done_waiting = done_ptr != exec_ptr;
  assign done_group   = slot_group[done_tag];
  assign done_rows    = slot_rows[done_tag];
  assign done_fmt     = slot_fmt[done_tag];
  assign done_error   = slot_error[done_tag];

  // ==========================================================================
  // Idle
  // ==========================================================================
  // A descriptor can still be taken in a cycle with desc_ready high, so the
  // queue reports idle only once desc_ready has fallen.
  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b1;
    else
      idle <= !desc_ready && alloc_ptr == done_ptr;
  end

endmodule
