--- a/rtl/acq_capture.sv
+++ b/rtl/acq_capture.sv
@@ -15,6 +15,7 @@
   input  logic         fe_valid,
   input  logic         start,
   input  logic         abort,
+  input  logic         clear,
   output logic         done,
   output logic         error,
   output logic         flushed,
@@ -317,7 +318,9 @@
       done_q      <= last_q & ~abort;
       error_q     <= fifo_lost;
       flushed_q   <= ~arm_q & ~start & ~ack & fifo_empty;
-      if (start) begin
+      // The sequencer clears the flag when it accepts a START without reuse,
+      // and the capture's start clears it again.
+      if (start | clear) begin
         overflow_q <= 1'b0;
       end else if (capture_q & overflow_seen) begin
         overflow_q <= 1'b1;
--- a/rtl/acq_seq.sv
+++ b/rtl/acq_seq.sv
@@ -21,6 +21,7 @@
   output logic [63:0] code_req_wdata,
   output logic        abort,
   output logic        capture_start,
+  output logic        capture_clear,
   input  logic        capture_done,
   input  logic        capture_error,
   input  logic        capture_flushed,
@@ -467,6 +468,11 @@
     end
   end
 
+  // A START without reuse gives up the held snapshot and its overflow flag in
+  // the cycle it is accepted, not only when its capture starts, which can
+  // come later (FLUSH) or never (an ABORT first).
+  assign capture_clear  = start_accept & ~beat_data_q[0];
+
   assign abort          = abort_q;
   assign capture_start  = capture_start_q;
   assign sideband_start = sideband_start_q;
@@ -540,10 +546,11 @@
   end
 
   // Unit results are sampled every cycle. They hold still from their pulse
-  // on, and no acquisition starts while a result is owed.
+  // on, and no acquisition starts while a result is owed. The overflow flag
+  // reads 0 from the cycle after a START without reuse is accepted.
   always_ff @(posedge clk) begin
     detected_q       <= detected;
-    overflow_q       <= capture_overflow;
+    overflow_q       <= capture_overflow & ~capture_clear;
     saturated_q      <= power_saturated;
     best_power_q     <= best_power;
     best_delay_q     <= best_delay;
--- a/rtl/siskin_acq.sv
+++ b/rtl/siskin_acq.sv
@@ -60,6 +60,7 @@
   // ==========================================================================
   logic        abort;
   logic        capture_start;
+  logic        capture_clear;
   logic        capture_done;
   logic        capture_error;
   logic        capture_flushed;
@@ -169,6 +170,7 @@
     .code_req_wdata    (code_wdata_seq),
     .abort             (abort),
     .capture_start     (capture_start),
+    .capture_clear     (capture_clear),
     .capture_done      (capture_done),
     .capture_error     (capture_error),
     .capture_flushed   (capture_flushed),
@@ -211,6 +213,7 @@
     .fe_valid         (fe_valid),
     .start            (capture_start),
     .abort            (abort),
+    .clear            (capture_clear),
     .done             (capture_done),
     .error            (capture_error),
     .flushed          (capture_flushed),
