diff -ru a/rtl/tosb.sv b/rtl/tosb.sv
--- a/rtl/tosb.sv
+++ b/rtl/tosb.sv
@@ -115,6 +115,7 @@
   logic [DESC_DEPTH-1:0] pending_tags;
   logic                  intake_idle;
   logic [15:0]           frame_errors;
+  logic                  frame_clear;
 
   tosb_intake u_intake (
     .clk              (core_clk),
@@ -145,6 +146,7 @@
     .copy_tag         (copy_tag),
     .pending_tags     (pending_tags),
     .idle             (intake_idle),
+    .frame_clear      (frame_clear),
     .frame_errors     (frame_errors)
   );
 
@@ -286,6 +288,7 @@
     .bist_request     (bist_request),
     .core_quiet       (core_quiet),
     .bist_own         (bist_own),
+    .frame_clear      (frame_clear),
     .frame_errors     (frame_errors),
     .elem_test_ce     (elem_test_ce),
     .elem_test_we     (elem_test_we),
diff -ru a/rtl/tosb_apb_regs.sv b/rtl/tosb_apb_regs.sv
--- a/rtl/tosb_apb_regs.sv
+++ b/rtl/tosb_apb_regs.sv
@@ -24,7 +24,8 @@
   input  logic [MACROS-1:0] fail,
   input  logic [15:0]       cycles,
   input  logic [15:0]       frame_errors,
-  output logic              start_toggle
+  output logic              start_toggle,
+  output logic              clear_toggle
 );
 
   // ==========================================================================
@@ -36,7 +37,8 @@
   localparam logic [9:0]  WORD_BIST_FAIL    = 10'h003;
   localparam logic [9:0]  WORD_BIST_CYCLES  = 10'h004;
   localparam logic [9:0]  WORD_FRAME_ERRORS = 10'h005;
-  localparam logic [31:0] ID_VALUE          = 32'h0B5B_0001;
+  // Revision 2: FRAME_ERRORS is cleared by a write
+  localparam logic [31:0] ID_VALUE          = 32'h0B5B_0002;
 
   logic [9:0]  word;
   logic        mapped;
@@ -61,6 +63,7 @@
   // ==========================================================================
   logic setup;
   logic write_start;
+  logic write_clear;
   logic read_clk;
 
   // Read data and the error response are registered in the setup phase,
@@ -102,4 +105,18 @@
       start_toggle <= !start_toggle;
   end
 
+  // ==========================================================================
+  // FRAME_ERRORS clear
+  // ==========================================================================
+  // Any write to FRAME_ERRORS clears the count, whatever its data. The clear
+  // crosses as the start does.
+  assign write_clear = pready && psel && penable && pwrite && (word == WORD_FRAME_ERRORS);
+
+  always_ff @(posedge pclk) begin
+    if (!presetn)
+      clear_toggle <= 1'b0;
+    else if (write_clear)
+      clear_toggle <= !clear_toggle;
+  end
+
 endmodule
diff -ru a/rtl/tosb_intake.sv b/rtl/tosb_intake.sv
--- a/rtl/tosb_intake.sv
+++ b/rtl/tosb_intake.sv
@@ -41,6 +41,7 @@
   input  logic [DESC_DEPTH-1:0] pending_tags,
 
   output logic                  idle,
+  input  logic                  frame_clear,
   output logic [15:0]           frame_errors
 );
 
@@ -143,6 +144,7 @@
     .copy_row         (copy_row),
     .copy_pair        (copy_pair),
     .copy_scale_valid (copy_scale_valid),
+    .frame_clear      (frame_clear),
     .frame_errors     (frame_errors)
   );
 
diff -ru a/rtl/tosb_intake_frame.sv b/rtl/tosb_intake_frame.sv
--- a/rtl/tosb_intake_frame.sv
+++ b/rtl/tosb_intake_frame.sv
@@ -34,6 +34,8 @@
   output logic [1:0]         copy_pair,
   output logic               copy_scale_valid,
 
+  // One-cycle clear of the frame error count, from the APB (revision 2)
+  input  logic               frame_clear,
   output logic [15:0]        frame_errors
 );
 
@@ -142,7 +144,8 @@
   // Frame error count
   // ==========================================================================
   // The count follows the error by one cycle, which keeps the beat decode
-  // off the counter's carry chain.
+  // off the counter's carry chain. A clear restarts the count from the error
+  // counted at its own edge, so no error is lost to it.
   logic frame_error;
 
   always_ff @(posedge clk) begin
@@ -152,7 +155,9 @@
     end
     else begin
       frame_error <= early_last || missing_last;
-      if (frame_error && frame_errors != '1)
+      if (frame_clear)
+        frame_errors <= {15'd0, frame_error};
+      else if (frame_error && frame_errors != '1)
         frame_errors <= frame_errors + 16'd1;
     end
   end
diff -ru a/rtl/tosb_tap.sv b/rtl/tosb_tap.sv
--- a/rtl/tosb_tap.sv
+++ b/rtl/tosb_tap.sv
@@ -22,7 +22,8 @@
   localparam logic [3:0]  IR_BIST_CTRL   = 4'h8;
   localparam logic [3:0]  IR_BIST_STATUS = 4'h9;
   localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h10B5_B001;
+  // Version 2: FRAME_ERRORS is cleared by an APB write
+  localparam logic [31:0] IDCODE_VALUE   = 32'h20B5_B001;
 
   // Controller states in the encoding of the standard's example
   localparam logic [3:0] EXIT2_DR         = 4'h0;
diff -ru a/rtl/tosb_test.sv b/rtl/tosb_test.sv
--- a/rtl/tosb_test.sv
+++ b/rtl/tosb_test.sv
@@ -33,6 +33,7 @@
   output logic                                bist_request,
   input  logic                                core_quiet,
   output logic                                bist_own,
+  output logic                                frame_clear,
   input  logic [15:0]                         frame_errors,
 
   // Macro test ports
@@ -75,6 +76,18 @@
     .request        (apb_request)
   );
 
+  // A write to FRAME_ERRORS crosses as a toggle of its own, masked by the
+  // APB reset like the start (revision 2)
+  logic apb_clear_toggle;
+
+  tosb_toggle_sync u_apb_clear (
+    .clk            (core_clk),
+    .rst_n          (core_reset_n),
+    .toggle         (apb_clear_toggle),
+    .source_reset_n (apb_presetn),
+    .request        (frame_clear)
+  );
+
   tosb_toggle_sync u_tap_start (
     .clk            (core_clk),
     .rst_n          (core_reset_n),
@@ -189,7 +202,8 @@
     .fail         (apb_status[STATUS_TAP_W-1:3]),
     .cycles       (apb_status[STATUS_TAP_W+15:STATUS_TAP_W]),
     .frame_errors (apb_status[STATUS_W-1:STATUS_TAP_W+16]),
-    .start_toggle (apb_start_toggle)
+    .start_toggle (apb_start_toggle),
+    .clear_toggle (apb_clear_toggle)
   );
 
   // ==========================================================================
