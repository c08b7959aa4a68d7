--- a/tb/tb_siskin_acq.sv
+++ b/tb/tb_siskin_acq.sv
@@ -1522,6 +1522,196 @@
     endtask
 
     // ========================================================================
+    // Test: ABORT soon after START, over the last capture's overflow flag
+    // ========================================================================
+    // An acquisition aborted before it takes a byte reports the aborted flag
+    // alone, whatever the capture before it saw. Its START either goes
+    // straight to CAPTURE, long after the previous capture, or waits in
+    // FLUSH for the arm level of a capture aborted just before.
+    //
+    // The arm level rises in cycle t_s + 2 and crosses two fe_clk flops, and
+    // its acknowledgement comes back through one more fe_clk flop and two clk
+    // flops. The arming round trip therefore ends by cycle
+    // t_s + 4 + ceil(3 x 15.258 / 0.943) = t_s + 53. A START in FLUSH first
+    // waits for the previous arm level to fall along the same path, so its
+    // own round trip ends by t_s + 106. The ABORT offsets run four cycles
+    // past each bound, with offset 0 in cycle t_s + 1.
+    //
+    // The aborted acquisition gets bytes at 15.258 ns, slower than the core
+    // reads them, from the eighth fe_clk edge on, so it never overflows and
+    // takes no byte before its ABORT. The capture before it gets bytes every
+    // 0.5 ns when it is to overflow.
+    localparam logic [4:0] FLAGS_OVERFLOW = 5'b01000;
+
+    int early_aborts = 0;
+    int flag_misses  = 0;
+
+    // A flag miss is reported like bus.fail, but without its stop after 25
+    // errors, so that a failing run lists every offset.
+    function automatic void flag_miss(string message);
+      bus.errors++;
+      flag_misses++;
+      $display("BENCH FAIL cycle %0d: %s", bus.cycle, message);
+    endfunction
+
+    function automatic void check_early_result(response_t r, string what);
+      logic [63:0] want;
+      if (r.length == 0) return;
+      want = result_header(acquisition_tag, FLAGS_ABORTED);
+      if (r.length != RESULT_BEATS || r.beat[0][63:5] !== want[63:5]) begin
+        bus.fail($sformatf("%s: expected RESULT %h, got %h (%0d beats)", what, want, r.beat[0], r.length));
+        return;
+      end
+      if (r.beat[0][4:0] !== FLAGS_ABORTED) begin
+        flag_miss($sformatf("%s: RESULT flags %02h, expected %02h", what, r.beat[0][4:0], FLAGS_ABORTED));
+      end
+      for (int b = 1; b < RESULT_BEATS; b++) begin
+        if (r.beat[b] !== 64'd0) bus.fail($sformatf("%s: RESULT beat %0d is %h, expected 0", what, b, r.beat[b]));
+      end
+    endfunction
+
+    // capture ahead of the early ABORT, aborted once bytes flow
+    task automatic early_prior(test_case c, bit overflow, string what);
+      logic [7:0] tag;
+      response_t  r;
+      set_fe_period(overflow ? 0.5 : FE_PERIOD);
+      keep_bytes = 1'b1;
+      start_acquisition(c, 1'b0, ARM_EDGES, FE_JUNK);
+      keep_bytes = 1'b0;
+      wait (bus.fe_mode == FE_STREAM && bus.fe_index >= (overflow ? 64 : 2));
+      repeat (8) @(negedge bus.clk);
+      set_fe_period(FE_PERIOD);
+      tag = new_tag();
+      send_one(header(OP_ABORT, tag, 48'd0));
+      next_response(r, 4000, what);
+      check_short_result(r, acquisition_tag, overflow ? (FLAGS_ABORTED | FLAGS_OVERFLOW) : FLAGS_ABORTED, what);
+      expect_ack(OP_ABORT, tag, what);
+    endtask
+
+    task automatic early_abort(test_case c, int offset, string what);
+      logic [7:0] tag;
+      response_t  r;
+      keep_bytes = 1'b1;
+      start_acquisition(c, 1'b0, ARM_EDGES, FE_JUNK);
+      keep_bytes = 1'b0;
+      repeat (offset) @(negedge bus.clk);
+      tag = new_tag();
+      send_one(header(OP_ABORT, tag, 48'd0));
+      if (last_end_cycle - acquisition_start != offset + 1) begin
+        bus.fail($sformatf("%s: ABORT transferred %0d cycles after START", what, last_end_cycle - acquisition_start));
+      end
+      next_response(r, 4000, what);
+      check_early_result(r, what);
+      expect_ack(OP_ABORT, tag, what);
+      early_aborts++;
+    endtask
+
+    // The same ABORT right behind a STATUS request, with m_axis_tready low
+    // until the sequencer is back in IDLE. The STATUS answer holds the output
+    // register when the ABORT is parsed, so the RESULT header waits in the
+    // queue and is formed from the flag registers of the idle sequencer, not
+    // in the ABORT's cycle.
+    task automatic early_abort_behind_status(test_case c, int offset, string what);
+      logic [7:0] status_tag;
+      logic [7:0] tag;
+      response_t  r;
+      bus.sink_budget = 0;
+      keep_bytes = 1'b1;
+      start_acquisition(c, 1'b0, ARM_EDGES, FE_JUNK);
+      keep_bytes = 1'b0;
+      repeat (offset - 1) @(negedge bus.clk);
+      status_tag = new_tag();
+      send_one(header(OP_STATUS, status_tag, 48'd0));
+      tag = new_tag();
+      send_one(header(OP_ABORT, tag, 48'd0));
+      if (last_end_cycle - acquisition_start != offset + 1) begin
+        bus.fail($sformatf("%s: ABORT transferred %0d cycles after START", what, last_end_cycle - acquisition_start));
+      end
+      repeat (8) @(negedge bus.clk);
+      if (bus.responses.size() != 0 || bus.seen_m_tvalid !== 1'b1) begin
+        bus.fail($sformatf("%s: the STATUS answer is not held at m_axis_tready", what));
+      end
+      bus.sink_budget = -1;
+      next_response(r, 4000, what);
+      if (r.length != 0 && (r.beat[0][63:56] != OP_STATE || r.beat[0][55:48] != status_tag)) begin
+        bus.fail($sformatf("%s: expected the STATUS answer, got %h", what, r.beat[0]));
+      end
+      next_response(r, 4000, what);
+      check_early_result(r, what);
+      expect_ack(OP_ABORT, tag, what);
+      early_aborts++;
+    endtask
+
+    task automatic test_early_abort();
+      test_case c;
+      int       round_trip;
+      int       flush_floor;
+      int       aborts;
+      longint   prior_end;
+      string    prior;
+
+      c = case_argument("case");
+      if (c == null) return;
+      round_trip = 4 + int'($ceil(3.0 * FE_PERIOD / bus.clk_period));
+      aborts = 2 * (round_trip + 5) + 2 * (2 * round_trip + 5) + 2 * (2 * round_trip + 4);
+      bus.cycle_limit = longint'(aborts) * (8 * round_trip + 400) + 20000;
+      bus.fe_period = FE_PERIOD;
+      power_up_reset();
+      prepare_case(c);
+
+      bus.section($sformatf("START straight to CAPTURE, ABORT at offsets 0 to %0d", round_trip + 4));
+      for (int offset = 0; offset <= round_trip + 4; offset++) begin
+        for (int overflow = 1; overflow >= 0; overflow--) begin
+          prior = overflow ? "a capture with overflow" : "a capture without overflow";
+          early_prior(c, overflow, prior);
+          repeat (2 * round_trip) @(negedge bus.clk);
+          early_abort(c, offset, $sformatf("offset %0d, START straight to CAPTURE after %s", offset, prior));
+          while (bus.cycle < acquisition_start + 3 * round_trip) @(negedge bus.clk);
+        end
+      end
+
+      // The previous arm level falls in cycle a + 2 after its ABORT in cycle
+      // a, and its acknowledgement cannot follow before two more fe_clk
+      // edges and the clk synchronizer. A START by a + 2 + 2 x 15.258 / 0.943
+      // is therefore sure to wait in FLUSH.
+      flush_floor = 2 + int'($floor(2.0 * FE_PERIOD / bus.clk_period));
+      bus.section($sformatf("START waiting in FLUSH, ABORT at offsets 0 to %0d", 2 * round_trip + 4));
+      for (int offset = 0; offset <= 2 * round_trip + 4; offset++) begin
+        for (int overflow = 1; overflow >= 0; overflow--) begin
+          prior = overflow ? "a capture with overflow" : "a capture without overflow";
+          early_prior(c, overflow, prior);
+          prior_end = last_end_cycle;
+          early_abort(c, offset, $sformatf("offset %0d, START waiting in FLUSH after %s", offset, prior));
+          if (acquisition_start - prior_end > flush_floor) begin
+            bus.fail($sformatf("offset %0d: START came %0d cycles after the previous ABORT, when the flush may have ended",
+                               offset, acquisition_start - prior_end));
+          end
+          while (bus.cycle < acquisition_start + 3 * round_trip) @(negedge bus.clk);
+        end
+      end
+
+      bus.section($sformatf("START waiting in FLUSH, ABORT behind a STATUS at offsets 1 to %0d", 2 * round_trip + 4));
+      for (int offset = 1; offset <= 2 * round_trip + 4; offset++) begin
+        for (int overflow = 1; overflow >= 0; overflow--) begin
+          prior = overflow ? "a capture with overflow" : "a capture without overflow";
+          early_prior(c, overflow, prior);
+          prior_end = last_end_cycle;
+          early_abort_behind_status(c, offset,
+                                    $sformatf("offset %0d, START waiting in FLUSH, ABORT behind a STATUS after %s", offset, prior));
+          if (acquisition_start - prior_end > flush_floor) begin
+            bus.fail($sformatf("offset %0d: START came %0d cycles after the previous ABORT, when the flush may have ended",
+                               offset, acquisition_start - prior_end));
+          end
+          while (bus.cycle < acquisition_start + 3 * round_trip) @(negedge bus.clk);
+        end
+      end
+
+      quiet_front_end();
+      check_status("end of early ABORT test", PHASE_IDLE);
+      bus.note($sformatf("%0d early ABORTs, %0d flag misses", early_aborts, flag_misses));
+    endtask
+
+    // ========================================================================
     // Test: random requests against a reference of the packet rules
     // ========================================================================
 
@@ -1770,6 +1960,7 @@
         "reset":        test_reset();
         "overrun":      test_overrun();
         "review":       test_review();
+        "early_abort":  test_early_abort();
         "random":       test_random();
         default:        bus.fail($sformatf("unknown test '%s'", bus.test_name));
       endcase
