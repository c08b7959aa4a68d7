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
@@ -317,7 +318,7 @@
       done_q      <= last_q & ~abort;
       error_q     <= fifo_lost;
       flushed_q   <= ~arm_q & ~start & ~ack & fifo_empty;
-      if (start) begin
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
@@ -129,6 +130,7 @@
   logic        result_now;
 
   logic        capture_start_d;
+  logic        overflow_stale;
   logic        sideband_start_d;
   logic        replica_start_d;
   logic        fft_start_d;
@@ -467,6 +469,14 @@
     end
   end
 
+  // A START without reuse clears the capture unit's overflow flag while it
+  // waits in FLUSH, and its capture's start clears it too. Until that clear
+  // shows in the sampled flag, which takes two cycles, the flag reads 0. The
+  // clear is taken from registers, because the accepted START itself arrives
+  // too late for the flag registers across the block.
+  assign capture_clear  = (step_q == STEP_FLUSH);
+  assign overflow_stale = capture_start_q | capture_clear;
+
   assign abort          = abort_q;
   assign capture_start  = capture_start_q;
   assign sideband_start = sideband_start_q;
@@ -543,7 +553,7 @@
   // on, and no acquisition starts while a result is owed.
   always_ff @(posedge clk) begin
     detected_q       <= detected;
-    overflow_q       <= capture_overflow;
+    overflow_q       <= capture_overflow & ~overflow_stale;
     saturated_q      <= power_saturated;
     best_power_q     <= best_power;
     best_delay_q     <= best_delay;
@@ -655,7 +665,7 @@
   // The header can leave in the cycle the acquisition ends, before the flag
   // registers have loaded.
   assign result_flags = {saturated_q & searched_q,
-                         overflow_q,
+                         overflow_q & ~overflow_stale,
                          failed_q | ending_error,
                          aborted_q | abort_now,
                          detected_q & ~aborted_q & ~failed_q & ~abort_now & ~ending_error};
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
