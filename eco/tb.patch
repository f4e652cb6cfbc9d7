diff -ru a/tb/tosb_tb.sv b/tb/tosb_tb.sv
--- a/tb/tosb_tb.sv
+++ b/tb/tosb_tb.sv
@@ -12,13 +12,13 @@
   // Constants
   // ==========================================================================
   localparam int          LATENCY      = 5;
-  localparam int          MAX_JOBS     = 1024;
+  localparam int          MAX_JOBS     = 1 << 17;
   localparam int          TILE_BOUND   = (HOLD_DEPTH == 1) ? 192 : 160;
   localparam int          BIST_LIMIT   = 40000;
   localparam int          TRST_CYCLES  = 2;
 
-  localparam logic [31:0] APB_ID       = 32'h0B5B_0001;
-  localparam logic [31:0] TAP_IDCODE   = 32'h10B5_B001;
+  localparam logic [31:0] APB_ID       = 32'h0B5B_0002;
+  localparam logic [31:0] TAP_IDCODE   = 32'h20B5_B001;
   localparam logic [11:0] REG_ID       = 12'h000;
   localparam logic [11:0] REG_CTRL     = 12'h004;
   localparam logic [11:0] REG_STATUS   = 12'h008;
@@ -31,6 +31,18 @@
   localparam logic [3:0]  IR_BYPASS    = 4'hF;
   localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
 
+  // FRAME_ERRORS clear and status timing
+  localparam int          CLEAR_EDGE   = 4;
+  localparam int          STATUS_LAG   = 10;
+  localparam int          COUNT_MAX    = 65535;
+  localparam int          NEVER        = 32'h7FFF_FFFF;
+  localparam real         PCLK_NS      = 5.0;
+
+  // A toggle that changes this close before a core_clk edge can be missed by
+  // the first synchronizer flop (its sampling window at SS), so the clear
+  // may act one edge later
+  localparam real         SYNC_WINDOW  = 0.060;
+
   localparam logic [13:0] FAIL_ELEM    = 14'h00FF;
   localparam logic [13:0] FAIL_SCALE   = 14'h0300;
   localparam logic [13:0] FAIL_ACC     = 14'h3C00;
@@ -402,6 +414,26 @@
   bit           apb_reset_seen  = 1'b0;
   int           apb_accesses    = 0;
 
+  // Frame errors and FRAME_ERRORS clears, each with the first and last core
+  // edge at which it can reach the count
+  typedef struct packed {
+    int first;
+    int last;
+    bit sure;
+    int job;
+  } count_event_t;
+
+  count_event_t frame_faults    [$];
+  count_event_t frame_clears    [$];
+  real          pclk_edges      [32];
+  int           pclk_count      = 0;
+  int           clear_parity    = 0;
+  bit           count_in_reset  = 1'b0;
+  int           count_release   = 0;
+  int           count_floor     = 0;
+  bit           count_floor_set = 1'b0;
+  int           frame_reads     = 0;
+
   // ==========================================================================
   // Common tasks
   // ==========================================================================
@@ -767,6 +799,8 @@
       fail($sformatf("copy %0d completed while a bank of its region was read in every cycle", j));
     job_state[j] = JOB_DONE;
     job_done[j]  = cycle;
+    if (job_frame[j] != FRAME_OK)
+      fault_done(j);
     if (job_frame[j] == FRAME_OK && job_rows[j] == 32 && job_offer[j] >= 0) begin
       tile_count++;
       if (cycle - job_offer[j] > tile_worst)
@@ -903,9 +937,13 @@
         fail("beat accepted with no descriptor active");
       else if (beat_job >= desc_next && dropped_job >= 0) begin
         apply_beat(dropped_job, dropped_beat, smem_data);
+        if (dropped_beat == fault_beat(dropped_job))
+          fault_taken(dropped_job, 1'b0);
         dropped_beat++;
       end else begin
         apply_beat(beat_job, beat_index, smem_data);
+        if (beat_index == fault_beat(beat_job))
+          fault_taken(beat_job, 1'b1);
         beat_take_ns = core_edge_ns + core_high_ns + core_low_ns;
         job_beats[beat_job]++;
         beat_index++;
@@ -1019,6 +1057,7 @@
       bist_active = 1'b0;
       forget_memories();
     end
+    count_reset();
   endfunction
 
   function automatic void core_reset_flush();
@@ -1031,6 +1070,161 @@
   endfunction
 
   // ==========================================================================
+  // FRAME_ERRORS model
+  // ==========================================================================
+  // Last core_clk edge at or before time_ns
+  function automatic int core_edge_at(real time_ns);
+    return cycle + int'($floor((time_ns - core_edge_ns) / (core_high_ns + core_low_ns) + 1.0e-6));
+  endfunction
+
+  function automatic real core_edge_time(int index);
+    return core_edge_ns + (index - cycle) * (core_high_ns + core_low_ns);
+  endfunction
+
+  // A clear acts at the fourth core_clk edge after the write's final edge,
+  // or at the fifth when the first of them falls in the sampling window
+  function automatic count_event_t clear_window(real write_ns, int serial);
+    count_event_t clear;
+    int next;
+    next         = core_edge_at(write_ns - 0.0005) + 1;
+    clear.first  = next + CLEAR_EDGE - 1;
+    clear.last   = (core_edge_time(next) - write_ns < SYNC_WINDOW) ? clear.first + 1 : clear.first;
+    clear.sure   = 1'b1;
+    clear.job    = serial;
+    return clear;
+  endfunction
+
+  // Beat of a copy at which its framing fault is found, or -1
+  function automatic int fault_beat(int j);
+    if (job_frame[j] == FRAME_EARLY)
+      return job_last[j];
+    if (job_frame[j] == FRAME_LATE)
+      return beats_of(job_rows[j], job_fmt[j]) - 1;
+    return -1;
+  endfunction
+
+  // A faulty beat is registered at the edge after it is taken, so the count
+  // can take it one edge later at the earliest. A beat taken as a core reset
+  // begins may be counted just before the reset acts, or never.
+  function automatic void fault_taken(int j, bit sure);
+    frame_faults.push_back('{first: cycle + 2, last: sure ? NEVER : cycle + 2, sure: sure, job: j});
+  endfunction
+
+  // The count is taken to hold a frame error by the cycle of its copy's
+  // zero-byte completion at the latest
+  function automatic void fault_done(int j);
+    for (int i = frame_faults.size() - 1; i >= 0; i--)
+      if (frame_faults[i].job == j && frame_faults[i].last == NEVER) begin
+        frame_faults[i].last = cycle;
+        return;
+      end
+  endfunction
+
+  // A core reset clears the count at the edge where it acts and may drop
+  // frame errors still on their way. Until the status has crossed again, a
+  // read can show any snapshot from before the reset.
+  function automatic void count_reset();
+    int acts;
+    acts = reset_assert + reset_delay;
+    foreach (frame_faults[i])
+      if (frame_faults[i].last == NEVER) begin
+        frame_faults[i].last = acts - 1;
+        frame_faults[i].sure = 1'b0;
+      end
+    frame_clears.push_back('{first: acts, last: acts, sure: 1'b1, job: 0});
+    count_in_reset = 1'b1;
+    if (pclk_count > STATUS_LAG) begin
+      count_floor     = core_edge_at(pclk_edges[(pclk_count - 1 - STATUS_LAG) % 32]);
+      count_floor_set = 1'b1;
+    end
+  endfunction
+
+  // Lowest and highest count in any core cycle from first to last. An error
+  // counted at the edge where a clear acts stays in the count.
+  function automatic void count_bounds(input int first, input int last, output int low, output int high);
+    int acted;
+    int settled;
+    int must;
+    int may;
+    low  = COUNT_MAX;
+    high = 0;
+    for (int s = first; s <= last; s++) begin
+      acted   = -NEVER;
+      settled = -NEVER;
+      foreach (frame_clears[k]) begin
+        if (frame_clears[k].first <= s)
+          acted = max_of(acted, min_of(frame_clears[k].last, s));
+        if (frame_clears[k].sure && frame_clears[k].last <= s)
+          settled = max_of(settled, frame_clears[k].first);
+      end
+      must = 0;
+      may  = 0;
+      foreach (frame_faults[i]) begin
+        if (frame_faults[i].sure && frame_faults[i].first >= acted && frame_faults[i].last <= s)
+          must++;
+        if (frame_faults[i].first <= s && frame_faults[i].last >= settled)
+          may++;
+      end
+      low  = min_of(low, must);
+      high = max_of(high, min_of(may, COUNT_MAX));
+    end
+  endfunction
+
+  function automatic int min_of(int a, int b);
+    return (a < b) ? a : b;
+  endfunction
+
+  function automatic int max_of(int a, int b);
+    return (a > b) ? a : b;
+  endfunction
+
+  // Errors and clears before the last clear known to have acted by edge first
+  function automatic void count_prune(int first);
+    int start;
+    count_event_t kept [$];
+    start = -NEVER;
+    foreach (frame_clears[k])
+      if (frame_clears[k].sure && frame_clears[k].last <= first)
+        start = max_of(start, frame_clears[k].first);
+    foreach (frame_faults[i])
+      if (frame_faults[i].last >= start)
+        kept.push_back(frame_faults[i]);
+    frame_faults = kept;
+    kept.delete();
+    foreach (frame_clears[k])
+      if (frame_clears[k].last >= start)
+        kept.push_back(frame_clears[k]);
+    frame_clears = kept;
+  endfunction
+
+  // A read shows the snapshot of one core cycle. Every change made by the
+  // apb_pclk edge STATUS_LAG cycles before the setup phase has reached it,
+  // and none made after the edge that precedes the setup phase.
+  function automatic void check_count_read(logic [31:0] value);
+    int setup;
+    int first;
+    int last;
+    int low;
+    int high;
+    setup = pclk_count - 2;
+    if (setup <= STATUS_LAG)
+      return;
+    first = core_edge_at(pclk_edges[(setup - STATUS_LAG) % 32] - 0.0005);
+    last  = core_edge_at(pclk_edges[(setup - 1) % 32] - 0.0005);
+    if (count_in_reset || setup - count_release <= STATUS_LAG) begin
+      if (!count_floor_set)
+        return;
+      first = min_of(first, count_floor);
+    end
+    frame_reads++;
+    count_prune(first);
+    count_bounds(first, last, low, high);
+    if (value[31:16] !== '0 || $isunknown(value) || int'(value[15:0]) < low || int'(value[15:0]) > high)
+      fail($sformatf("FRAME_ERRORS read 0x%08h, expected %0d to %0d from the frame errors and clears before it",
+                     value, low, high));
+  endfunction
+
+  // ==========================================================================
   // Next inputs
   // ==========================================================================
   function automatic void plan_operand(int port, output logic valid, output logic [9:0] addr);
@@ -1216,8 +1410,10 @@
     if (core_rst_n === 1'b0 && !reset_applied)
       core_reset_begins();
     if (core_rst_n === 1'b1 && reset_applied) begin
-      reset_applied = 1'b0;
-      reset_release = cycle;
+      reset_applied  = 1'b0;
+      reset_release  = cycle;
+      count_in_reset = 1'b0;
+      count_release  = pclk_count;
     end
     if (in_core_reset && !reset_applied && ready) begin
       in_core_reset = 1'b0;
@@ -1360,6 +1556,55 @@
     end
   end
 
+  // Every FRAME_ERRORS write that completes starts a clear at its final
+  // edge, and every read is checked against the clears and frame errors
+  // before it. A clear may be lost only when apb_presetn is first sampled
+  // low at the edge after its final edge, and the reset returns the clear
+  // toggle to 0 without a clear.
+  initial begin : count_monitor
+    bit clear_access;
+    bit in_reset;
+    int serial;
+    int clear_edge;
+    clear_access = 1'b0;
+    in_reset     = 1'b0;
+    serial       = 0;
+    clear_edge   = -2;
+    forever begin
+      @(posedge apb_pclk);
+      pclk_edges[pclk_count % 32] = $realtime;
+      pclk_count++;
+
+      // Write completed at this edge
+      if (clear_access && apb_presetn === 1'b1) begin
+        serial++;
+        frame_clears.push_back(clear_window($realtime, serial));
+        clear_parity = 1 - clear_parity;
+        clear_edge   = pclk_count;
+      end
+      clear_access = 1'b0;
+
+      // APB reset
+      if (apb_presetn !== 1'b1) begin
+        if (!in_reset && pclk_count == clear_edge + 1)
+          foreach (frame_clears[k])
+            if (frame_clears[k].job == serial)
+              frame_clears[k].sure = 1'b0;
+        clear_parity = 0;
+      end
+      in_reset = apb_presetn !== 1'b1;
+
+      // Access phase
+      #4.0;
+      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
+        if (apb_paddr[11:2] == REG_FRAME[11:2] && apb_pwrite === 1'b1)
+          clear_access = 1'b1;
+        else if (apb_paddr[11:2] == REG_FRAME[11:2] && checking && apb_checking)
+          check_count_read(apb_prdata);
+      end
+    end
+  end
+
   task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic slverr);
     bit done;
@@ -1460,16 +1705,18 @@
     fail($sformatf("%s: APB 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, rdata, value, mask));
   endtask
 
-  // A BIST start whose final edge samples apb_presetn high, with the reset
-  // falling 1 ps later. The final edge is chosen with no core_clk edge in
-  // that picosecond, so the core samples both changes at one edge.
-  task automatic apb_start_into_reset();
+  // A write whose final edge w samples apb_presetn high, with the reset
+  // falling 1 ps after edge w+idle, so that edge w+idle+1 first samples it
+  // low. Edge w is chosen with no core_clk edge in the picosecond after it,
+  // so that with no idle cycle the core samples both changes at one edge.
+  task automatic write_into_reset(input logic [11:0] addr, input logic [31:0] data, input int idle,
+                                  output real write_ns);
     real period;
     real phase;
     period = core_high_ns + core_low_ns;
     for (int i = 0; i < 20; i++) begin
       @(posedge apb_pclk);
-      phase = $realtime + 10.0 - core_edge_ns;
+      phase = $realtime + 2.0 * PCLK_NS - core_edge_ns;
       phase = phase - period * $floor(phase / period);
       if (phase > 0.002 && phase < period - 0.002)
         break;
@@ -1478,15 +1725,23 @@
     apb_psel    = 1'b1;
     apb_penable = 1'b0;
     apb_pwrite  = 1'b1;
-    apb_paddr   = REG_CTRL;
-    apb_pwdata  = 32'h1;
+    apb_paddr   = addr;
+    apb_pwdata  = data;
     @(posedge apb_pclk);
     #1.0;
     apb_penable = 1'b1;
     #3.0;
     if (apb_pready !== 1'b1)
-      fail("APB write of BIST_CTRL before the reset: pready low in the access phase");
+      fail($sformatf("APB write of 0x%03h before the reset: pready low in the access phase", addr));
     @(posedge apb_pclk);
+    write_ns = $realtime;
+    if (idle > 0) begin
+      #1.0;
+      apb_psel    = 1'b0;
+      apb_penable = 1'b0;
+      apb_pwrite  = 1'b0;
+      repeat (idle) @(posedge apb_pclk);
+    end
     #0.001;
     apb_presetn = 1'b0;
     #0.999;
@@ -2313,6 +2568,7 @@
     wait_copies(1000, "framing after core reset");
     apb_poll(REG_FRAME, 32'd1, 32'hFFFF, 100, "framing error after core reset");
     status_latency();
+    frame_clears_run();
     quiet_traffic();
   endtask
 
@@ -2354,6 +2610,527 @@
     $display("FRAME_ERRORS seen by APB at the earliest %0.3f ns after the bad beat (bound %0.3f ns)", first_ns, bound_ns);
   endtask
 
+  // ==========================================================================
+  // FRAME_ERRORS clear
+  // ==========================================================================
+  // One-beat copies whose scale beat carries smem_last, one frame error each
+  task automatic faults_sent(input int count);
+    for (int n = 0; n < count; n++)
+      add_job(n % 2, rand_below(128), 1, rand_below(2), n, FRAME_EARLY, 0);
+    wait_copies(200 + 4 * count, "one-beat frame errors");
+  endtask
+
+  // Read once the copies and clears have had time to cross
+  task automatic count_expect(input int value, input string what);
+    logic [31:0] rdata;
+    wait_copies(2000, what);
+    repeat (STATUS_LAG + 2) @(posedge apb_pclk);
+    apb_read(REG_FRAME, rdata);
+    if (rdata !== 32'(value))
+      fail($sformatf("%s: FRAME_ERRORS 0x%08h, expected %0d", what, rdata, value));
+  endtask
+
+  task automatic count_zero(input string what);
+    real write_ns;
+    count_clear(rand32(), write_ns);
+    count_expect(0, what);
+  endtask
+
+  task automatic count_clear(input logic [31:0] data, output real write_ns);
+    @(posedge apb_pclk);
+    #1.0;
+    apb_psel    = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite  = 1'b1;
+    apb_paddr   = REG_FRAME;
+    apb_pwdata  = data;
+    @(posedge apb_pclk);
+    #1.0;
+    apb_penable = 1'b1;
+    #3.0;
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
+      fail($sformatf("FRAME_ERRORS write of 0x%08h: pready=%b pslverr=%b in the access phase", data, apb_pready, apb_pslverr));
+    @(posedge apb_pclk);
+    write_ns = $realtime;
+    #1.0;
+    apb_psel    = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite  = 1'b0;
+    apb_accesses++;
+  endtask
+
+  // Called in the cycle after the write, for a setup phase that starts gap
+  // apb_pclk cycles after its final edge
+  task automatic count_read_at(input real write_ns, input int gap, output logic [31:0] rdata);
+    real setup_ns;
+    repeat (gap - 1) @(posedge apb_pclk);
+    @(posedge apb_pclk);
+    setup_ns = $realtime;
+    #1.0;
+    apb_psel    = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite  = 1'b0;
+    apb_paddr   = REG_FRAME;
+    @(posedge apb_pclk);
+    #1.0;
+    apb_penable = 1'b1;
+    #3.0;
+    rdata = apb_prdata;
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
+      fail($sformatf("FRAME_ERRORS read: pready=%b pslverr=%b in the access phase", apb_pready, apb_pslverr));
+    @(posedge apb_pclk);
+    #1.0;
+    apb_psel    = 1'b0;
+    apb_penable = 1'b0;
+    apb_accesses++;
+    if (setup_ns - write_ns > gap * PCLK_NS + 0.001 || setup_ns - write_ns < gap * PCLK_NS - 0.001)
+      give_up($sformatf("bench: read set up %0.3f ns after the clear, not %0d apb_pclk cycles", setup_ns - write_ns, gap));
+  endtask
+
+  // Transfers of two cycles each with no idle cycle between them
+  task automatic apb_write_burst(input logic [11:0] addr, input int count, ref real write_ns [$]);
+    @(posedge apb_pclk);
+    #1.0;
+    apb_psel   = 1'b1;
+    apb_pwrite = 1'b1;
+    apb_paddr  = addr;
+    for (int i = 0; i < count; i++) begin
+      apb_penable = 1'b0;
+      apb_pwdata  = rand32();
+      @(posedge apb_pclk);
+      #1.0;
+      apb_penable = 1'b1;
+      #3.0;
+      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
+        fail($sformatf("APB write of 0x%03h back to back: pready=%b pslverr=%b", addr, apb_pready, apb_pslverr));
+      @(posedge apb_pclk);
+      write_ns.push_back($realtime);
+      apb_accesses++;
+      #1.0;
+    end
+    apb_psel    = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite  = 1'b0;
+  endtask
+
+  // The clear's own timing, predicted for a write that starts at the next
+  // apb_pclk edge. Returns 2 ns after an edge.
+  task automatic clear_ahead(output count_event_t clear);
+    @(posedge apb_pclk);
+    #2.0;
+    clear = clear_window($realtime - 2.0 + 3.0 * PCLK_NS, 0);
+  endtask
+
+  task automatic check_revision();
+    logic [31:0] value;
+    apb_read(REG_ID, value);
+    if (value !== 32'h0B5B_0002)
+      fail($sformatf("APB ID 0x%08h, expected 0x0B5B0002 for revision 2", value));
+    tap_load_ir(IR_IDCODE);
+    tap_dr(32, 32'h0, value);
+    if (value !== 32'h20B5_B001)
+      fail($sformatf("TAP IDCODE 0x%08h (version %0d), expected 0x20B5B001 (version 2)", value, value[31:28]));
+  endtask
+
+  // The write completes without an error whatever its data, and the cleared
+  // count shows in a read set up 11 apb_pclk cycles after its final edge
+  task automatic clear_latency();
+    logic [31:0] data [4];
+    logic [31:0] rdata;
+    logic [31:0] values [$];
+    real         edges [$];
+    real         write_ns;
+    data = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0000};
+    reads_off();
+    cycles(LATENCY + 4);
+    count_zero("clear after the framing cases");
+    for (int n = 0; n < 16; n++) begin
+      faults_sent(1 + n % 3);
+      count_expect(1 + n % 3, "frame errors before a clear");
+      cycles(rand_below(6));
+      count_clear((n < 4) ? data[n] : rand32(), write_ns);
+      count_read_at(write_ns, STATUS_LAG + 1, rdata);
+      if (rdata !== 32'h0)
+        fail($sformatf("FRAME_ERRORS 0x%08h in a read set up 11 apb_pclk cycles after a clear", rdata));
+    end
+
+    // Reads back to back from the first cycle after the write
+    for (int n = 0; n < 4; n++) begin
+      faults_sent(2);
+      count_expect(2, "frame errors before a clear");
+      count_clear(rand32(), write_ns);
+      values.delete();
+      edges.delete();
+      apb_read_burst(REG_FRAME, 7, values, edges);
+      foreach (values[i])
+        if (values[i] !== 32'd2 && values[i] !== 32'd0 || edges[i] - PCLK_NS >= write_ns + 11.0 * PCLK_NS - 0.001 && values[i] !== 32'd0)
+          fail($sformatf("FRAME_ERRORS 0x%08h in a read set up %0.0f ns after a clear of the count 2", values[i],
+                         edges[i] - PCLK_NS - write_ns));
+    end
+  endtask
+
+  // A frame error captured at each core edge around the edge at which the
+  // clear acts. The count ends at 0 when the error is counted before that
+  // edge and at 1 when it is counted at or after it, so the outcomes over
+  // the offsets are a run of 0 followed by a run of 1. The edge at which the
+  // count takes a faulty beat is bounded only by the beat and its
+  // completion, so the offset where the run of 1 starts is not checked.
+  task automatic clear_meets_fault();
+    count_event_t clear;
+    logic [31:0]  rdata;
+    real          write_ns;
+    string        outcomes;
+    int           switched;
+    int           j;
+    int           captured;
+    reads_off();
+    cycles(LATENCY + 4);
+    outcomes = "";
+    switched = NEVER;
+    for (int offset = -8; offset <= 3; offset++) begin
+      faults_sent(1);
+      beat_from = NEVER;
+      j = jobs;
+      add_job(offset & 1, 64 + offset, 1, 0, offset & 15, FRAME_EARLY, 0);
+      while (desc_next != jobs)
+        cycles(1);
+      cycles(6);
+      clear_ahead(clear);
+      beat_from = clear.first + offset - 3;
+      count_clear(32'h0, write_ns);
+      if (clear_window(write_ns, 0).first != clear.first)
+        give_up("bench: clear written at another edge than planned");
+      wait_copies(200, "frame error against a clear");
+      beat_from = 0;
+      captured  = NEVER;
+      foreach (frame_faults[i])
+        if (frame_faults[i].job == j)
+          captured = frame_faults[i].first;
+      if (captured != clear.first + offset)
+        give_up($sformatf("bench: faulty beat counted from edge %0d, planned %0d", captured, clear.first + offset));
+      repeat (STATUS_LAG + 2) @(posedge apb_pclk);
+      apb_read(REG_FRAME, rdata);
+      outcomes = {outcomes, $sformatf("%0d", rdata)};
+      if (rdata === 32'd1 && switched == NEVER)
+        switched = offset;
+      if (rdata !== 32'd1 && rdata !== 32'd0 || rdata === 32'd0 && switched != NEVER)
+        fail($sformatf("faulty beat counted from %0d edges after a clear's edge: FRAME_ERRORS 0x%08h after %s",
+                       offset, rdata, outcomes));
+    end
+    if (switched == NEVER || switched == -8)
+      fail($sformatf("frame errors around a clear read %s for offsets -8 to 3, not 0 and then 1", outcomes));
+    $display("frame error counted from edges -8 to 3 of the clear's edge: FRAME_ERRORS %s", outcomes);
+  endtask
+
+  // Three writes back to back, first alone and then while a frame error
+  // arrives every other core cycle. Each acts once, so the count holds only
+  // the errors from the last one on.
+  task automatic clear_back_to_back();
+    real         writes [$];
+    logic [31:0] rdata;
+    int          j;
+    reads_off();
+    cycles(LATENCY + 4);
+    count_zero("clear before clears back to back");
+    faults_sent(3);
+    count_expect(3, "frame errors before clears back to back");
+    apb_write_burst(REG_FRAME, 3, writes);
+    count_read_at(writes[2], STATUS_LAG + 1, rdata);
+    if (rdata !== 32'h0)
+      fail($sformatf("FRAME_ERRORS 0x%08h after three clears back to back", rdata));
+
+    writes.delete();
+    j = jobs;
+    for (int n = 0; n < 48; n++)
+      add_job(n % 2, rand_below(128), 1, rand_below(2), n, FRAME_EARLY, 0);
+    while (beat_job < j + 12)
+      cycles(1);
+    apb_write_burst(REG_FRAME, 3, writes);
+    wait_copies(400, "frame errors under clears back to back");
+    repeat (STATUS_LAG + 2) @(posedge apb_pclk);
+    apb_read(REG_FRAME, rdata);
+    $display("clears back to back among 48 frame errors: FRAME_ERRORS %0d", rdata);
+  endtask
+
+  // Clears and reads at random times while copies, a third of them with an
+  // early and a third with a missing smem_last, run under operand and
+  // accumulator traffic
+  task automatic clear_in_traffic();
+    logic [31:0] rdata;
+    bit          done;
+    int          rows;
+    int          fmt;
+    int          clears;
+    read_random(0, 0, 1024, 60);
+    read_random(1, 0, 1024, 60);
+    acc_traffic(50, 50, 0, 128);
+    done   = 1'b0;
+    clears = 0;
+    fork
+      begin
+        for (int n = 0; n < 90; n++) begin
+          rows = 1 + rand_below(4);
+          fmt  = rand_below(2);
+          case (n % 3)
+            0:       add_job(n % 2, rand_below(128), rows, fmt, n, FRAME_EARLY, rand_below(beats_of(rows, fmt) - 1));
+            1:       add_job(n % 2, rand_below(128), rows, fmt, n, FRAME_LATE, 1 + rand_below(3));
+            default: add_job(n % 2, rand_below(128), rows, fmt, n);
+          endcase
+        end
+        wait_copies(20000, "copies under clears");
+        done = 1'b1;
+      end
+      begin
+        while (!done) begin
+          repeat (rand_below(10)) @(posedge apb_pclk);
+          if (rand_below(3) == 0) begin
+            apb_write(REG_FRAME, rand32());
+            clears++;
+          end else
+            apb_read(REG_FRAME, rdata);
+        end
+      end
+    join
+    reads_off();
+    acc_enable = 1'b0;
+    repeat (STATUS_LAG + 2) @(posedge apb_pclk);
+    apb_read(REG_FRAME, rdata);
+    $display("%0d clears among 90 copies under traffic: FRAME_ERRORS %0d at the end", clears, rdata);
+  endtask
+
+  task automatic clear_apb_reset();
+    logic [31:0] rdata;
+    real         write_ns;
+    string       outcome;
+    int          lag;
+    int          sent;
+    reads_off();
+    cycles(LATENCY + 4);
+    count_zero("clear before the APB reset cases");
+
+    // A clear followed by another transfer acts, and the reset clears nothing
+    faults_sent(2);
+    count_expect(2, "frame errors before an APB reset");
+    count_clear(32'h5A5A_5A5A, write_ns);
+    apb_expect(REG_ID, APB_ID, '1);
+    apb_reset(4);
+    count_expect(0, "clear written before the transfer that precedes an APB reset");
+
+    // Reset with the clear toggle at 1 and at 0
+    count_clear(32'h0, write_ns);
+    faults_sent(3);
+    count_expect(3, "frame errors with the clear toggle at 1");
+    if (clear_parity != 1)
+      give_up("bench: clear toggle not at 1 before the APB reset");
+    apb_reset(4);
+    count_expect(3, "APB reset with the clear toggle at 1");
+    apb_reset(4);
+    count_expect(3, "APB reset with the clear toggle at 0");
+
+    // Clears with apb_presetn first sampled low at edge w+1, w+2 and w+3,
+    // the toggle going to 1 and to 0. Only the first can be lost, and then
+    // as a whole.
+    for (int n = 0; n < 6; n++) begin
+      lag = 1 + n / 2;
+      if (clear_parity != n % 2)
+        count_clear(32'h0, write_ns);
+      faults_sent(2);
+      sent = 2 + 3 * (n == 0);
+      count_expect(sent, "frame errors before a clear just before an APB reset");
+      write_into_reset(REG_FRAME, rand32(), lag - 1, write_ns);
+      repeat (STATUS_LAG + 2) @(posedge apb_pclk);
+      apb_read(REG_FRAME, rdata);
+      if (lag == 1 && rdata !== 32'd0 && rdata !== 32'(sent))
+        fail($sformatf("FRAME_ERRORS 0x%08h after a clear at %0.3f ns with apb_presetn first sampled low at edge w+1, expected 0 or %0d",
+                       rdata, write_ns, sent));
+      if (lag > 1 && rdata !== 32'd0)
+        fail($sformatf("FRAME_ERRORS 0x%08h after a clear at %0.3f ns with apb_presetn first sampled low at edge w+%0d, expected 0",
+                       rdata, write_ns, lag));
+      outcome = (rdata === 32'd0) ? "acted" : "lost";
+      $display("clear with apb_presetn first low at edge w+%0d, toggle to %0d: %s", lag, 1 - n % 2, outcome);
+      if (rdata !== 32'd0)
+        count_clear(32'h0, write_ns);
+    end
+
+    // A write during the reset, and one whose final edge samples it low
+    faults_sent(1);
+    count_expect(1, "frame error before writes in APB reset");
+    @(posedge apb_pclk);
+    #1.0;
+    apb_presetn = 1'b0;
+    apb_psel    = 1'b1;
+    apb_pwrite  = 1'b1;
+    apb_paddr   = REG_FRAME;
+    @(posedge apb_pclk);
+    #1.0;
+    apb_penable = 1'b1;
+    repeat (3) @(posedge apb_pclk);
+    #1.0;
+    apb_psel    = 1'b0;
+    apb_penable = 1'b0;
+    apb_presetn = 1'b1;
+    @(posedge apb_pclk);
+    #1.0;
+    apb_psel    = 1'b1;
+    @(posedge apb_pclk);
+    #1.0;
+    apb_penable = 1'b1;
+    apb_presetn = 1'b0;
+    @(posedge apb_pclk);
+    #1.0;
+    apb_psel    = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite  = 1'b0;
+    repeat (4) @(posedge apb_pclk);
+    #1.0;
+    apb_presetn = 1'b1;
+    count_expect(1, "FRAME_ERRORS written in APB reset");
+
+    // The first transfer after the reset
+    apb_reset(4);
+    count_clear(32'hFFFF_FFFF, write_ns);
+    count_read_at(write_ns, STATUS_LAG + 1, rdata);
+    if (rdata !== 32'h0)
+      fail($sformatf("FRAME_ERRORS 0x%08h after a clear in the first transfer after an APB reset", rdata));
+  endtask
+
+  // Clears whose edge falls around the edge at which a core reset acts and
+  // around the first edge after its release. A clear absorbed by the reset
+  // has no later effect, so every frame error after the release counts.
+  task automatic clear_core_reset();
+    count_event_t clear;
+    logic [31:0]  rdata;
+    real          write_ns;
+    real          done_ns;
+    real          setup_ns;
+    int           target;
+    int           high_edge;
+    int           j;
+    string        edge_name;
+    reads_off();
+    cycles(LATENCY + 4);
+    for (int offset = -6; offset <= 6; offset++) begin
+      faults_sent(2);
+      clear_ahead(clear);
+      target = clear.first + offset;
+      fork
+        count_clear(rand32(), write_ns);
+        begin
+          wait (cycle >= target - 4);
+          want_core_reset = 1'b1;
+          cycles(6);
+          if (reset_assert + reset_delay != target)
+            give_up($sformatf("bench: core reset acts at target %0d, planned %0d", reset_assert + reset_delay, target));
+          core_reset_pulse(2);
+        end
+      join
+      faults_sent(2);
+      count_expect(2, $sformatf("frame errors after a core reset acting %0d edges from a clear's target", offset));
+    end
+
+    for (int offset = -5; offset <= 5; offset++) begin
+      faults_sent(1);
+      want_core_reset = 1'b1;
+      cycles(4);
+      clear_ahead(clear);
+      target = clear.first + offset;
+      fork
+        count_clear(rand32(), write_ns);
+        begin
+          wait (cycle >= target - 4);
+          want_core_reset = 1'b0;
+          while (in_core_reset)
+            cycles(1);
+          if (reset_release + 3 != target)
+            give_up($sformatf("bench: core reset released at target %0d, planned %0d", reset_release + 3, target));
+        end
+      join
+      faults_sent(2);
+      count_expect(2, $sformatf("frame errors after a core reset released %0d edges from a clear's target", offset));
+    end
+
+    // A clear whose final edge w falls in each of the six core_clk cycles up
+    // to edge e+1, where e is the first edge that samples core_rst_n high.
+    // A one-beat copy with an early smem_last is queued during the reset, so
+    // its descriptor is taken as soon as smem_desc_ready rises, and a read
+    // set up 11 apb_pclk cycles after its completion must show its error.
+    for (int k = 0; k < 6; k++) begin
+      want_core_reset = 1'b1;
+      cycles(8);
+      j = jobs;
+      add_job(k % 2, rand_below(128), 1, rand_below(2), k, FRAME_EARLY, 0);
+      clear_ahead(clear);
+      high_edge = clear.first - CLEAR_EDGE + 5 - k;
+      fork
+        count_clear(rand32(), write_ns);
+        begin
+          wait (cycle >= high_edge - 2);
+          want_core_reset = 1'b0;
+        end
+      join
+      if (clear_window(write_ns, 0).first != clear.first)
+        give_up("bench: clear written at another edge than planned");
+      while (in_core_reset)
+        cycles(1);
+      if (reset_release + 1 != high_edge)
+        give_up($sformatf("bench: core_rst_n first sampled high at edge %0d, planned %0d", reset_release + 1, high_edge));
+      wait_copies(200, "frame error after a clear around a core reset release");
+      if (job_state[j] != JOB_DONE)
+        give_up("bench: frame error after a core reset release not completed");
+
+      // Setup phase at the first apb_pclk edge 11 cycles after the completion
+      done_ns = core_edge_time(job_done[j]);
+      @(posedge apb_pclk);
+      while ($realtime + PCLK_NS < done_ns + (STATUS_LAG + 1) * PCLK_NS - 0.001)
+        @(posedge apb_pclk);
+      setup_ns = $realtime + PCLK_NS;
+      apb_read(REG_FRAME, rdata);
+      edge_name = (k == 4) ? "e" : $sformatf("e%s%0d", (k < 4) ? "-" : "+", (k < 4) ? 4 - k : k - 4);
+      if (rdata !== 32'd1)
+        fail($sformatf("FRAME_ERRORS 0x%08h, expected 1, in a read set up at %0.3f ns after a frame error completed at %0.3f ns, with a clear at %0.3f ns in the cycle up to edge %s and edge e at %0.3f ns",
+                       rdata, setup_ns, done_ns, write_ns, edge_name, core_edge_time(high_edge)));
+    end
+
+    // Frame errors and a clear in the first cycles after a release
+    core_reset_pulse(6);
+    for (int n = 0; n < 3; n++)
+      add_job(n % 2, rand_below(128), 1, n % 2, n, FRAME_EARLY, 0);
+    count_clear(rand32(), write_ns);
+    faults_sent(1);
+    repeat (STATUS_LAG + 2) @(posedge apb_pclk);
+    apb_read(REG_FRAME, rdata);
+    $display("clear among the first frame errors after a core reset: FRAME_ERRORS %0d", rdata);
+  endtask
+
+  // The count saturates at 0xFFFF and clears like any other value
+  task automatic clear_saturated();
+    logic [31:0] rdata;
+    real         write_ns;
+    reads_off();
+    cycles(LATENCY + 4);
+    count_zero("clear before saturation");
+    faults_sent(COUNT_MAX + 2);
+    count_expect(COUNT_MAX, "FRAME_ERRORS after 65,537 frame errors");
+    count_clear(rand32(), write_ns);
+    count_read_at(write_ns, STATUS_LAG + 1, rdata);
+    if (rdata !== 32'h0)
+      fail($sformatf("FRAME_ERRORS 0x%08h after clearing a saturated count", rdata));
+    faults_sent(1);
+    count_expect(1, "frame error after clearing a saturated count");
+  endtask
+
+  task automatic frame_clears_run();
+    check_revision();
+    clear_latency();
+    clear_meets_fault();
+    clear_back_to_back();
+    clear_in_traffic();
+    clear_apb_reset();
+    clear_core_reset();
+    clear_saturated();
+    $display("FRAME_ERRORS: %0d reads checked against the frame errors and clears before them", frame_reads);
+  endtask
+
   // Send copy j up to the final beat of its descriptor and hold back the rest
   // of its transfer
   task automatic hold_tail(input int j, input string what);
@@ -2424,6 +3201,7 @@
     bit          tdo;
     int          starts;
     int          j;
+    real         write_ns;
 
     power_on(1'b1, 1'b1);
     feed_enable = 1'b1;
@@ -2580,10 +3358,23 @@
     // Start written in the last APB cycle before apb_presetn falls. The
     // toggle and the reset reach the core in one cycle, so it is ignored.
     starts = bist_starts;
-    apb_start_into_reset();
+    write_into_reset(REG_CTRL, 32'h1, 0, write_ns);
     cycles(300);
     expect_no_bist(starts, "BIST_CTRL written just before apb_presetn fell");
 
+    // Starts with apb_presetn first sampled low at edge w+2 and w+3, after a
+    // whole cycle high. Both must run.
+    for (int lag = 2; lag <= 3; lag++) begin
+      starts = bist_starts;
+      write_into_reset(REG_CTRL, 32'h1, lag - 1, write_ns);
+      bist_requests++;
+      cycles(300);
+      if (bist_starts != starts + 1)
+        fail($sformatf("BIST_CTRL written at %0.3f ns with apb_presetn first sampled low at edge w+%0d: %0d BIST starts, expected 1",
+                       write_ns, lag, bist_starts - starts));
+      wait_bist_end("BIST started just before an APB reset");
+    end
+
     // tap_trst_n pulses of the minimum length around a TCK edge. Each clears
     // the start toggle that the BIST start before it left at 1.
     for (int n = 0; n < 3; n++) begin
