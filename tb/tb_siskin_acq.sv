// ============================================================================
// tb_siskin_acq.sv : self-checking top-level testbench of Siskin-ACQ
// ============================================================================

module tb_siskin_acq;
  import acq_bench_pkg::*;

  acq_bench_if ports ();

  siskin_acq dut (
    .clk           (ports.clk),
    .rst_n         (ports.rst_n),
    .fe_clk        (ports.fe_clk),
    .fe_rst_n      (ports.fe_rst_n),
    .fe_data       (ports.fe_data),
    .fe_valid      (ports.fe_valid),
    .s_axis_tdata  (ports.s_axis_tdata),
    .s_axis_tvalid (ports.s_axis_tvalid),
    .s_axis_tlast  (ports.s_axis_tlast),
    .s_axis_tready (ports.s_axis_tready),
    .m_axis_tdata  (ports.m_axis_tdata),
    .m_axis_tvalid (ports.m_axis_tvalid),
    .m_axis_tlast  (ports.m_axis_tlast),
    .m_axis_tready (ports.m_axis_tready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (ports.scan_out)
  );

  // ==========================================================================
  // Tests
  // ==========================================================================
  // The tests are methods of a class because Verilator compiles each method
  // on its own, where it would inline module tasks into one huge process.
  class acq_bench;
    virtual acq_bench_if bus;

    function new(virtual acq_bench_if handle);
      bus = handle;
    endfunction

    task automatic finish_bench();
      repeat (4) @(posedge bus.clk);
      if (bus.errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", bus.errors);
      end
      $finish;
    endtask

    // Port writes go through the interface, which applies them on an event.
    function automatic void drive_rst_n(logic level);
      bus.reset_level = level;
      ->bus.apply;
    endfunction

    function automatic void drive_fe_rst_n(logic level);
      bus.fe_reset_level = level;
      ->bus.apply;
    endfunction

    // asynchronous edges are kept 50 ps clear of the clk edges
    task automatic off_clock_edges();
      while ($realtime - bus.clk_edge < 0.05 || bus.clk_next - $realtime < 0.05) #(0.01);
    endtask

    task automatic to_falling_edge();
      if (!(bus.clk === 1'b0 && $realtime == bus.clk_edge)) @(negedge bus.clk);
    endtask

    task automatic pulse_core_reset(int cycles);
      @(negedge bus.clk);
      #(bus.clk_low * 0.3);
      drive_rst_n(1'b0);
      repeat (cycles) @(posedge bus.clk);
      #(bus.clk_high * 0.4);
      drive_rst_n(1'b1);
    endtask

    task automatic pulse_front_end_reset(int fe_cycles);
      @(negedge bus.fe_clk);
      #(bus.fe_period * 0.1);
      off_clock_edges();
      drive_fe_rst_n(1'b0);
      repeat (fe_cycles) @(posedge bus.fe_clk);
      #(bus.fe_period * 0.2);
      off_clock_edges();
      drive_fe_rst_n(1'b1);
    endtask

    // ========================================================================
    // Request driver
    // ========================================================================
    int     gap_percent    = 0;
    longint last_end_cycle = 0;
    real    last_end_time  = 0.0;
    bit     last_cut       = 1'b0;

    // Beats are driven at falling edges and their transfers are seen through
    // the port monitor. A packet that a core reset cuts after its first beat
    // is dropped, so its remaining beats are not sent as a new packet.
    task automatic send(logic [63:0] beats [$]);
      int     resets_at_start;
      int     index;
      longint taken_before;
      resets_at_start = bus.core_resets;
      last_cut = 1'b0;
      index = 0;
      to_falling_edge();
      while (index < beats.size()) begin
        if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
          bus.request_valid = 1'b0;
          ->bus.apply;
          repeat ($urandom_range(3, 1)) @(negedge bus.clk);
        end
        bus.request_data = beats[index];
        bus.request_header = (index == 0);
        bus.request_last = (index == beats.size() - 1);
        bus.request_valid = 1'b1;
        ->bus.apply;
        taken_before = bus.beats_in;
        do begin
          @(negedge bus.clk);
          if (index > 0 && bus.core_resets != resets_at_start) begin
            bus.request_valid = 1'b0;
            bus.request_last = 1'b0;
            ->bus.apply;
            last_cut = 1'b1;
            return;
          end
        end while (bus.beats_in == taken_before);
        index++;
      end
      last_end_cycle = bus.beat_cycle;
      last_end_time = bus.beat_time;
      bus.request_valid = 1'b0;
      bus.request_last = 1'b0;
      ->bus.apply;
    endtask

    task automatic send_one(logic [63:0] word);
      logic [63:0] beats [$];
      beats.push_back(word);
      send(beats);
    endtask

    // stop offering bytes well ahead of an arming START
    task automatic quiet_front_end();
      bus.fe_mode = FE_IDLE;
      repeat (2) @(posedge bus.fe_clk);
    endtask

    task automatic set_fe_period(real period);
      @(posedge bus.fe_clk);
      bus.fe_period = period;
    endtask

    // ========================================================================
    // Test vectors
    // ========================================================================
    logic [8:0]  snap_file [SNAPSHOT_BYTES];
    logic [64:0] code_file [CODE_BEATS];
    logic [64:0] expect_file [RESULT_BEATS + 1];

    // Every entry starts with a bit above the file's width, so an entry that
    // a short or missing file leaves unwritten is caught.
    function automatic test_case load_case(string name);
      test_case loaded;
      string    path;
      loaded = new();
      loaded.name = name;
      loaded.injected_delay = -1;
      loaded.noise_only = 1'b0;

      path = {"tests/cases/", name, ".snap.hex"};
      foreach (snap_file[i]) snap_file[i] = 9'h100;
      $readmemh(path, snap_file);
      foreach (snap_file[i]) begin
        if (snap_file[i][8] !== 1'b0) begin
          bus.fail($sformatf("%s: no byte %0d", path, i));
          return null;
        end
        loaded.snap[i] = snap_file[i][7:0];
      end

      path = {"tests/cases/", name, ".code.hex"};
      foreach (code_file[i]) code_file[i] = {1'b1, 64'd0};
      $readmemh(path, code_file);
      foreach (code_file[i]) begin
        if (code_file[i][64] !== 1'b0) begin
          bus.fail($sformatf("%s: no beat %0d", path, i));
          return null;
        end
        loaded.code[i] = code_file[i][63:0];
      end

      path = {"tests/cases/", name, ".expect.hex"};
      foreach (expect_file[i]) expect_file[i] = {1'b1, 64'd0};
      $readmemh(path, expect_file);
      foreach (expect_file[i]) begin
        if (expect_file[i][64] !== 1'b0) begin
          bus.fail($sformatf("%s: no line %0d", path, i));
          return null;
        end
      end
      loaded.config_word = expect_file[0][63:0];
      for (int b = 0; b < RESULT_BEATS; b++) loaded.result[b] = expect_file[b + 1][63:0];

      if (loaded.config_word[63:56] != OP_CONFIG || loaded.bin_count() == 0) begin
        bus.fail($sformatf("%s: line 0 is not a valid CONFIG header: %h", path, loaded.config_word));
        return null;
      end
      if (loaded.result[0][63:56] != OP_RESULT) begin
        bus.fail($sformatf("%s: line 1 is not a RESULT header: %h", path, loaded.result[0]));
        return null;
      end
      if (loaded.result[3] !== counters_word(loaded.bin_count())) begin
        bus.fail($sformatf("%s: beat 3 %h disagrees with the phase lengths (%h)", path, loaded.result[3],
                       counters_word(loaded.bin_count())));
      end
      return loaded;
    endfunction

    // A list entry is NAME, NAME:DELAY with the injected delay in quarter
    // chips, or NAME:noise for a snapshot without signal.
    function automatic test_case load_entry(string entry);
      test_case loaded;
      string    name;
      string    extra;
      int       colon;
      colon = -1;
      for (int i = 0; i < entry.len(); i++) begin
        if (entry[i] == ":") colon = i;
      end
      name = (colon < 0) ? entry : entry.substr(0, colon - 1);
      extra = (colon < 0) ? "" : entry.substr(colon + 1, entry.len() - 1);
      loaded = load_case(name);
      if (loaded == null) return null;
      if (extra == "noise") begin
        loaded.noise_only = 1'b1;
      end else if (extra != "") begin
        loaded.injected_delay = extra.atoi();
      end
      return loaded;
    endfunction

    function automatic test_case case_argument(string key);
      string entry;
      if (!$value$plusargs({key, "=%s"}, entry)) begin
        bus.fail($sformatf("test %s needs +%s=NAME", bus.test_name, key));
        return null;
      end
      return load_entry(entry);
    endfunction

    function automatic void split_list(string text, ref string items [$]);
      int begin_at;
      begin_at = 0;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == ",") begin
          if (i > begin_at) items.push_back(text.substr(begin_at, i - 1));
          begin_at = i + 1;
        end
      end
    endfunction

    // ========================================================================
    // Expected block state
    // ========================================================================
    state_t      expected_state = STATE_RESET;
    logic [63:0] slot_code [2][CODE_BEATS];
    bit          held_valid = 1'b0;
    logic [7:0]  held_snap [SNAPSHOT_BYTES];
    logic [7:0]  tag_counter = 8'h3A;

    function automatic logic [7:0] new_tag();
      tag_counter = tag_counter + 8'd29;
      return tag_counter;
    endfunction

    function automatic void forget_state();
      expected_state = STATE_RESET;
      held_valid = 1'b0;
    endfunction

    function automatic bit same_snapshot(test_case c);
      if (!held_valid) return 1'b0;
      foreach (held_snap[i]) begin
        if (held_snap[i] !== c.snap[i]) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Chips 4,092 to 4,095 are never used, so a load may set them freely.
    bit spare_chips = 1'b0;

    function automatic void code_of(test_case c, output logic [63:0] code [CODE_BEATS]);
      foreach (code[i]) code[i] = c.code[i];
      if (spare_chips) code[CODE_BEATS - 1][63:60] = ~code[CODE_BEATS - 1][63:60];
    endfunction

    function automatic bit code_loaded(test_case c);
      logic        slot;
      logic [63:0] code [CODE_BEATS];
      slot = c.slot();
      code_of(c, code);
      if (!(slot ? expected_state.slot1_valid : expected_state.slot0_valid)) return 1'b0;
      foreach (code[i]) begin
        if (slot_code[slot][i] !== code[i]) return 1'b0;
      end
      return 1'b1;
    endfunction

    // ========================================================================
    // Responses
    // ========================================================================
    task automatic next_response(output response_t r, input longint timeout, input string what);
      longint limit;
      limit = bus.cycle + timeout;
      while (bus.responses.size() == 0) begin
        if (bus.cycle >= limit) begin
          bus.fail($sformatf("%s: no response within %0d cycles", what, timeout));
          r.length = 0;
          r.beat[0] = '0;
          return;
        end
        @(negedge bus.clk);
      end
      r = bus.responses.pop_front();
    endtask

    function automatic longint short_timeout();
      return (bus.sink_percent >= 100) ? 64 : 4000;
    endfunction

    task automatic expect_ack(logic [7:0] opcode, logic [7:0] tag, string what);
      response_t r;
      next_response(r, short_timeout(), what);
      if (r.length == 0) return;
      if (r.beat[0][63:56] != OP_ACK || r.beat[0][55:48] != tag || r.beat[0][47:40] != opcode) begin
        bus.fail($sformatf("%s: expected ACK of %h tag %h, got %h", what, opcode, tag, r.beat[0]));
      end
    endtask

    task automatic expect_error(logic [7:0] opcode, logic [7:0] tag, logic [7:0] kind, string what);
      response_t r;
      next_response(r, short_timeout(), what);
      if (r.length == 0) return;
      if (r.beat[0][63:56] != OP_ERROR || r.beat[0][55:48] != tag || r.beat[0][47:40] != opcode ||
          r.beat[0][7:0] != kind) begin
        bus.fail($sformatf("%s: expected ERROR kind %0d for %h tag %h, got %h", what, kind, opcode, tag, r.beat[0]));
      end
    endtask

    task automatic expect_quiet(int cycles, string what);
      repeat (cycles) begin
        @(negedge bus.clk);
        if (bus.seen_m_tvalid === 1'b1 || bus.responses.size() != 0) begin
          bus.fail($sformatf("%s: unexpected response %h", what, bus.seen_m_tdata));
          bus.responses.delete();
          return;
        end
      end
    endtask

    // STATUS against the expected state; the phase is checked only when given
    task automatic check_status(string what, int phase = -1);
      response_t r;
      logic [7:0] tag;
      state_t got;
      state_t want;
      tag = new_tag();
      send_one(header(OP_STATUS, tag, 48'd0));
      next_response(r, short_timeout(), what);
      if (r.length == 0) return;
      if (r.beat[0][63:56] != OP_STATE || r.beat[0][55:48] != tag) begin
        bus.fail($sformatf("%s: expected STATUS tag %h, got %h", what, tag, r.beat[0]));
        return;
      end
      if (r.beat[0][43:40] != 4'(LANES)) bus.fail($sformatf("%s: STATUS reports LANES %0d", what, r.beat[0][43:40]));
      got = state_from_word(r.beat[0]);
      want = expected_state;
      if (phase >= 0) begin
        want.phase = 4'(phase);
      end else begin
        want.phase = got.phase;
      end
      if (got !== want) begin
        bus.fail($sformatf("%s: STATUS %s, expected %s", what, state_text(got), state_text(want)));
      end
    endtask

    // ========================================================================
    // Requests
    // ========================================================================
    task automatic code_load(logic slot, logic [63:0] code [CODE_BEATS], string what);
      logic [63:0] beats [$];
      logic [7:0]  tag;
      tag = new_tag();
      beats.push_back(header(OP_CODE_LOAD, tag, {47'd0, slot}));
      foreach (code[i]) beats.push_back(code[i]);
      send(beats);
      expect_ack(OP_CODE_LOAD, tag, what);
      if (slot) expected_state.slot1_valid = 1'b1;
      else expected_state.slot0_valid = 1'b1;
      foreach (code[i]) slot_code[slot][i] = code[i];
    endtask

    task automatic configure(logic [63:0] word, string what);
      logic [7:0] tag;
      tag = new_tag();
      send_one(retag(word, tag));
      expect_ack(OP_CONFIG, tag, what);
      expected_state.slot = word[0];
      expected_state.first_bin = word[15:8];
      expected_state.bin_count = word[23:16];
      expected_state.threshold = word[39:24];
    endtask

    task automatic prepare_case(test_case c);
      logic [63:0] code [CODE_BEATS];
      code_of(c, code);
      if (!code_loaded(c)) code_load(c.slot(), code, {c.name, " code load"});
      configure(c.config_word, {c.name, " config"});
    endtask

    // ========================================================================
    // Acquisitions
    // ========================================================================
    longint acquisition_start = 0;
    logic [7:0] acquisition_tag = '0;

    // START and, without reuse, the sample stream that follows it. Bytes
    // stop two fe_clk edges ahead of START, or with keep_bytes at the START
    // transfer itself, which is still before the capture may be armed.
    bit keep_bytes = 1'b0;

    task automatic start_acquisition(test_case c, bit reuse, int first_edge, fe_mode_t after);
      logic [7:0] tag;
      tag = new_tag();
      if (!reuse) begin
        if (!keep_bytes) quiet_front_end();
        for (int i = 0; i < SNAPSHOT_BYTES; i++) bus.stream[i] = c.snap[i];
        bus.fe_first_edge = first_edge;
        bus.fe_after = after;
        bus.fe_done = 1'b0;
        held_valid = 1'b0;
        expected_state.snapshot = 1'b0;
      end
      send_one(header(OP_START, tag, {47'd0, reuse}));
      // an fe_clk edge between the transfer and now has already passed
      if (!reuse) begin
        bus.fe_arm_time = last_end_time;
        bus.fe_wait_count = (bus.fe_seen_time > bus.fe_arm_time) ? 1 : 0;
        bus.fe_mode = FE_WAIT;
      end
      acquisition_start = last_end_cycle;
      acquisition_tag = tag;
    endtask

    function automatic longint acquisition_timeout(int bin_total, bit reuse, int first_edge);
      longint capture;
      capture = reuse ? 0 : longint'((real'(first_edge + SNAPSHOT_BYTES) + 8.0) * bus.fe_period / bus.clk_period) + 200;
      return capture + T_ARM + T_PREPARE + longint'(bin_total) * T_B + T_CORRELATE + 2000;
    endfunction

    // Offer cycle of the RESULT header after START; without reuse the capture
    // time is taken from the last byte's edge, which the block cannot see
    // earlier than its fe_clk register, FIFO and packing allow.
    task automatic check_result(response_t r, test_case c, logic [7:0] tag, longint started, bit reuse, string what);
      logic [63:0] want [RESULT_BEATS];
      longint      latency;
      longint      filter_start;
      longint      filter_earliest;
      longint      filter_latest;
      int          bin_total;
      bit          mismatch;
      int          refined;

      bin_total = c.bin_count();
      for (int b = 0; b < RESULT_BEATS; b++) want[b] = c.result[b];
      want[0][55:48] = tag;
      want[3] = counters_word(bin_total);

      if (r.length != RESULT_BEATS || r.beat[0][63:56] != OP_RESULT) begin
        bus.fail($sformatf("%s: expected RESULT, got %h (%0d beats)", what, r.beat[0], r.length));
        return;
      end
      mismatch = 1'b0;
      for (int b = 0; b < RESULT_BEATS; b++) begin
        if (r.beat[b] !== want[b]) begin
          bus.fail($sformatf("%s: RESULT beat %0d is %h, expected %h", what, b, r.beat[b], want[b]));
          mismatch = 1'b1;
        end
      end
      if (mismatch) begin
        bus.note($sformatf("%s got      %s", what, result_text(r.beat)));
        bus.note($sformatf("%s expected %s", what, result_text(want)));
      end

      // R1: refined delay on the injected one, noise not detected
      refined = int'(r.beat[1][33:20]);
      if (c.injected_delay >= 0 && delay_distance(refined, c.injected_delay) > 1) begin
        bus.fail($sformatf("%s: R1 refined delay %0d, injected %0d", what, refined, c.injected_delay));
      end
      if (c.noise_only && r.beat[0][FLAG_DETECTED] !== 1'b0) begin
        bus.fail($sformatf("%s: noise-only snapshot detected", what));
      end

      // R2: port timing against the phase lengths and the result's counters
      latency = r.offer_cycle - started;
      filter_start = r.offer_cycle - longint'(r.beat[3][63:48]) - longint'(r.beat[3][23:0]) - longint'(r.beat[3][47:24]);
      if (reuse) begin
        if (latency != T_ARM + T_PREPARE + longint'(bin_total) * T_B + T_CORRELATE) begin
          bus.fail($sformatf("%s: R2 RESULT offered %0d cycles after START, expected %0d", what, latency,
                         T_ARM + T_PREPARE + longint'(bin_total) * T_B + T_CORRELATE));
        end
        if (filter_start != started + T_ARM) begin
          bus.fail($sformatf("%s: R2 counters put FILTER at START + %0d, expected + %0d", what,
                         filter_start - started, T_ARM));
        end
      end else begin
        filter_earliest = bus.fe_last_cycle + 2;
        filter_latest = bus.fe_last_cycle + longint'(3.0 * bus.fe_period / bus.clk_period) + 40;
        if (filter_start < filter_earliest || filter_start > filter_latest) begin
          bus.fail($sformatf("%s: R2 counters put FILTER %0d cycles after the last byte's edge", what,
                         filter_start - bus.fe_last_cycle));
        end
      end
      bus.note($sformatf("%s: RESULT after %0d cycles, %s", what, latency, result_text(r.beat)));
    endtask

    task automatic acquire(test_case c, bit reuse, int first_edge, fe_mode_t after, string what,
                           output response_t r);
      start_acquisition(c, reuse, first_edge, after);
      finish_acquisition(c, reuse, first_edge, what, r);
    endtask

    task automatic finish_acquisition(test_case c, bit reuse, int first_edge, string what, output response_t r);
      next_response(r, acquisition_timeout(c.bin_count(), reuse, first_edge), what);
      check_result(r, c, acquisition_tag, acquisition_start, reuse, what);
      foreach (held_snap[i]) held_snap[i] = c.snap[i];
      held_valid = 1'b1;
      expected_state.snapshot = 1'b1;
    endtask

    task automatic run_case(test_case c, int first_edge, string what);
      response_t r;
      bit        reuse;
      prepare_case(c);
      reuse = same_snapshot(c);
      acquire(c, reuse, first_edge, FE_IDLE, what, r);
    endtask

    // RESULT of an aborted or failed acquisition: flags only, beats 1 to 4 zero
    task automatic expect_short_result(logic [7:0] tag, logic [4:0] flags, string what);
      response_t r;
      next_response(r, 4000, what);
      check_short_result(r, tag, flags, what);
    endtask

    function automatic void check_short_result(response_t r, logic [7:0] tag, logic [4:0] flags, string what);
      if (r.length == 0) return;
      if (r.length != RESULT_BEATS || r.beat[0] !== result_header(tag, flags)) begin
        bus.fail($sformatf("%s: expected RESULT %h, got %h (%0d beats)", what, result_header(tag, flags),
                       r.beat[0], r.length));
        return;
      end
      for (int b = 1; b < RESULT_BEATS; b++) begin
        if (r.beat[b] !== 64'd0) bus.fail($sformatf("%s: RESULT beat %0d is %h, expected 0", what, b, r.beat[b]));
      end
    endfunction

    task automatic abort_acquisition(string what);
      logic [7:0] tag;
      tag = new_tag();
      send_one(header(OP_ABORT, tag, 48'd0));
      expect_short_result(acquisition_tag, FLAGS_ABORTED, what);
      expect_ack(OP_ABORT, tag, what);
    endtask

    // ========================================================================
    // Power-up
    // ========================================================================
    // A STATUS offered while rst_n is low must wait for the ready window and
    // then report the reset state.
    task automatic release_with_status(string what);
      logic [7:0] tag;
      response_t  r;
      tag = new_tag();
      to_falling_edge();
      bus.request_data = header(OP_STATUS, tag, 48'd0);
      bus.request_header = 1'b1;
      bus.request_last = 1'b1;
      bus.request_valid = 1'b1;
      ->bus.apply;
      #(bus.clk_low * 0.4);
      drive_rst_n(1'b1);
      bus.power_up = 1'b0;
      forget_state();
      do @(negedge bus.clk); while (bus.beats_in == 0 || bus.first_take == 0);
      if (bus.first_take < 4 || bus.first_take > 6) begin
        bus.fail($sformatf("%s: beat taken in cycle %0d after rst_n rose", what, bus.first_take));
      end
      bus.request_valid = 1'b0;
      bus.request_last = 1'b0;
      ->bus.apply;
      next_response(r, 64, what);
      if (r.length != 0 && (r.beat[0][63:56] != OP_STATE || r.beat[0][55:48] != tag ||
                            state_from_word(r.beat[0]) !== STATE_RESET)) begin
        bus.fail($sformatf("%s: STATUS %h, expected the reset state", what, r.beat[0]));
      end
    endtask

    task automatic power_up_reset();
      drive_rst_n(1'b0);
      drive_fe_rst_n(1'b0);
      repeat (12) @(posedge bus.clk);
      repeat (2) @(posedge bus.fe_clk);
      #(bus.fe_period * 0.3);
      off_clock_edges();
      drive_fe_rst_n(1'b1);
      release_with_status("first STATUS");
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================
    // The capture runs at the real fe_clk period. The two reuse acquisitions
    // differ only in bin count, which gives the cost of one bin from ports.
    task automatic test_workload();
      test_case    base;
      test_case    other;
      response_t   r;
      logic [63:0] first_result [RESULT_BEATS];
      int          base_bins;
      int          other_bins;
      longint      base_latency;
      longint      other_latency;
      longint      base_corr;
      longint      other_corr;
      longint      bin_lane;
      longint      corr_latency;

      bus.fe_period = FE_PERIOD;
      base = case_argument("case");
      other = case_argument("case2");
      if (base == null || other == null) return;
      base_bins = base.bin_count();
      other_bins = other.bin_count();
      if (((base.config_word ^ other.config_word) & ~64'h0000_0000_00FF_0000) != 64'd0 || base_bins == other_bins) begin
        bus.fail("workload cases must differ in the bin count alone");
      end
      foreach (base.snap[i]) begin
        if (base.snap[i] !== other.snap[i]) begin
          bus.fail("workload cases must share their snapshot");
          break;
        end
      end
      bus.cycle_limit = acquisition_timeout(base_bins, 1'b0, ARM_EDGES) + acquisition_timeout(base_bins, 1'b1, 0) +
                        acquisition_timeout(other_bins, 1'b1, 0) + 20000;
      power_up_reset();

      prepare_case(base);
      acquire(base, 1'b0, ARM_EDGES, FE_IDLE, {base.name, " capture"}, r);
      for (int b = 0; b < RESULT_BEATS; b++) first_result[b] = r.beat[b];

      configure(other.config_word, {other.name, " config"});
      acquire(other, 1'b1, 0, FE_IDLE, {other.name, " reuse"}, r);
      other_latency = r.offer_cycle - acquisition_start;
      other_corr = other_latency - (T_ARM + T_PREPARE + longint'(other_bins) * T_B + T_L);

      configure(base.config_word, {base.name, " config"});
      acquire(base, 1'b1, 0, FE_IDLE, {base.name, " reuse"}, r);
      base_latency = r.offer_cycle - acquisition_start;
      base_corr = base_latency - (T_ARM + T_PREPARE + longint'(base_bins) * T_B + T_L);
      for (int b = 1; b < RESULT_BEATS; b++) begin
        if (r.beat[b] !== first_result[b]) bus.fail($sformatf("reuse beat %0d differs from the captured run", b));
      end

        // R2: figures from port timing alone
      bin_lane = LANES * (base_latency - other_latency) / (base_bins - other_bins);
      corr_latency = (base_corr > other_corr) ? base_corr : other_corr;
      $display("FIGURE bin_lane_cycles %0d", bin_lane);
      $display("FIGURE corr_latency_cycles %0d", corr_latency);
      if (bin_lane > BIN_LANE_LIMIT) bus.fail($sformatf("R2 bin_lane_cycles %0d over %0d", bin_lane, BIN_LANE_LIMIT));
      if (corr_latency > CORR_LATENCY_LIMIT || corr_latency < 0) begin
        bus.fail($sformatf("R2 corr_latency_cycles %0d outside 0 to %0d", corr_latency, CORR_LATENCY_LIMIT));
      end

      // R2: the result's own counters against the same port timing
      if (longint'(r.beat[3][23:0]) * (base_bins - other_bins) != (base_latency - other_latency) * base_bins) begin
        bus.fail($sformatf("R2 search counter %0d disagrees with %0d cycles per bin at the ports",
                           r.beat[3][23:0], (base_latency - other_latency) / (base_bins - other_bins)));
      end
      if (longint'(r.beat[3][63:48]) != base_corr + T_L) begin
        bus.fail($sformatf("R2 correlation counter %0d, ports give %0d", r.beat[3][63:48], base_corr + T_L));
      end
      if (longint'(r.beat[3][47:24]) + longint'(r.beat[3][23:0]) + longint'(r.beat[3][63:48]) + T_ARM != base_latency) begin
        bus.fail($sformatf("R2 counters add up to %0d cycles, ports give %0d", longint'(r.beat[3][47:24]) +
                           longint'(r.beat[3][23:0]) + longint'(r.beat[3][63:48]) + T_ARM, base_latency));
      end
    endtask

    // ========================================================================
    // Test: detection and refinement
    // ========================================================================
    task automatic test_detect();
      string    list;
      string    entries [$];
      test_case cases [$];
      longint   budget;
      if (!$value$plusargs("cases=%s", list)) begin
        bus.fail("test detect needs +cases=NAME,NAME:DELAY,NAME:noise");
        return;
      end
      split_list(list, entries);
      budget = 20000;
      foreach (entries[i]) begin
        test_case c;
        c = load_entry(entries[i]);
        if (c == null) return;
        cases.push_back(c);
        budget += acquisition_timeout(c.bin_count(), 1'b0, ARM_EDGES + 4);
      end
      bus.cycle_limit = budget;
      power_up_reset();
      foreach (cases[i]) begin
        bus.sink_percent = (i % 2 == 1) ? 40 : 100;
        gap_percent = (i % 2 == 1) ? 30 : 0;
        spare_chips = (i % 2 == 1);
        run_case(cases[i], ARM_EDGES + (i % 5), cases[i].name);
      end
      bus.sink_percent = 100;
      gap_percent = 0;
      spare_chips = 1'b0;
      check_status("after detection", PHASE_IDLE);
    endtask

    // ========================================================================
    // Test: errors and requests that meet
    // ========================================================================
    task automatic test_errors();
      test_case    c;
      logic [63:0] beats [$];
      logic [63:0] code [CODE_BEATS];
      logic [7:0]  tag;
      logic [7:0]  unknown [6] = '{8'h00, 8'h06, 8'h7F, 8'h80, 8'h83, 8'hFF};
      logic [7:0]  single [4] = '{OP_CONFIG, OP_START, OP_STATUS, OP_ABORT};

      c = case_argument("case");
      if (c == null) return;
      bus.cycle_limit = acquisition_timeout(c.bin_count(), 1'b0, ARM_EDGES) + 60000;
      power_up_reset();
      foreach (code[i]) code[i] = {$urandom, $urandom};

      // R5: START with empty slots is refused and leaves capture unarmed, so
      // none of the bytes offered meanwhile may reach the later snapshot
      bus.section("R5 start with empty slots");
      bus.fe_mode = FE_JUNK;
      tag = new_tag();
      send_one(header(OP_START, tag, 48'd0));
      expect_error(OP_START, tag, ERR_SLOT_INVALID, "START after reset");
      tag = new_tag();
      send_one(header(OP_START, tag, 48'd1));
      expect_error(OP_START, tag, ERR_SLOT_INVALID, "reuse START after reset");

      bus.section("R5 short and long code loads leave the slot invalid");
      for (int data_beats = 0; data_beats <= 66; data_beats += 22) begin
        tag = new_tag();
        beats.delete();
        beats.push_back(header(OP_CODE_LOAD, tag, {47'd0, c.slot()}));
        for (int i = 0; i < data_beats + (data_beats == 66); i++) beats.push_back(code[i % CODE_BEATS]);
        send(beats);
        expect_error(OP_CODE_LOAD, tag, ERR_LENGTH, $sformatf("code load with %0d data beats", beats.size() - 1));
      end
      configure(c.config_word, "CONFIG before the refused START");
      tag = new_tag();
      send_one(header(OP_START, tag, 48'd0));
      expect_error(OP_START, tag, ERR_SLOT_INVALID, "START after cut code loads");
      repeat (300) @(posedge bus.fe_clk);
      check_status("after refused starts", PHASE_IDLE);

      bus.section("R5 valid start afterwards");
      run_case(c, ARM_EDGES, {c.name, " after refused starts"});
      check_status("after acquisition", PHASE_IDLE);

      bus.section("unknown opcodes, one beat and several");
      foreach (unknown[i]) begin
        tag = new_tag();
        beats.delete();
        beats.push_back(header(unknown[i], tag, 48'hFFFF_FFFF_FFFF));
        for (int extra = 0; extra < i % 3; extra++) beats.push_back({$urandom, $urandom});
        send(beats);
        expect_error(unknown[i], tag, ERR_UNKNOWN, $sformatf("opcode %h, %0d beats", unknown[i], beats.size()));
      end

      bus.section("LENGTH on one-beat requests");
      foreach (single[i]) begin
        tag = new_tag();
        beats.delete();
        beats.push_back(header(single[i], tag, (single[i] == OP_CONFIG) ? 48'h00_0C00_0000 : 48'd0));
        beats.push_back(64'd0);
        send(beats);
        expect_error(single[i], tag, ERR_LENGTH, $sformatf("two-beat %h", single[i]));
      end
      check_status("after LENGTH", PHASE_IDLE);

      bus.section("a cut load clears a valid slot");
      code_load(1'b1, code, "slot 1 load");
      check_status("slot 1 valid", PHASE_IDLE);
      tag = new_tag();
      beats.delete();
      beats.push_back(header(OP_CODE_LOAD, tag, 48'd1));
      for (int i = 0; i < 63; i++) beats.push_back(code[i]);
      send(beats);
      expect_error(OP_CODE_LOAD, tag, ERR_LENGTH, "code load of 63 beats over a valid slot");
      expected_state.slot1_valid = 1'b0;
      check_status("slot 1 cleared by a cut load", PHASE_IDLE);

      bus.section("configuration errors change nothing");
      tag = new_tag();
      send_one(config_header(tag, 1'b1, 8'h05, 8'd0, 16'h0100));
      expect_error(OP_CONFIG, tag, ERR_BAD_CONFIG, "CONFIG with no bins");
      tag = new_tag();
      beats.delete();
      beats.push_back(config_header(tag, 1'b1, 8'h05, 8'd0, 16'h0100));
      beats.push_back(config_header(tag, 1'b1, 8'h05, 8'd3, 16'h0100));
      send(beats);
      expect_error(OP_CONFIG, tag, ERR_LENGTH, "two-beat CONFIG with no bins");
      check_status("after refused CONFIG", PHASE_IDLE);

      bus.section("requests while an acquisition waits for samples");
      configure(c.config_word, "CONFIG before the busy checks");
      start_acquisition(c, 1'b0, ARM_EDGES, FE_IDLE);
      bus.fe_mode = FE_IDLE;
      repeat (20) @(negedge bus.clk);
      check_status("STATUS while capturing", PHASE_CAPTURE);
      for (int length = 1; length <= 68; length += 33) begin
        tag = new_tag();
        beats.delete();
        beats.push_back(header(OP_CODE_LOAD, tag, {47'd0, length == 34}));
        for (int i = 0; i < length; i++) beats.push_back(code[i % CODE_BEATS]);
        send(beats);
        expect_error(OP_CODE_LOAD, tag, ERR_BUSY, $sformatf("code load of %0d beats while busy", length));
      end
      tag = new_tag();
      send_one(config_header(tag, 1'b0, 8'h01, 8'd0, 16'h0001));
      expect_error(OP_CONFIG, tag, ERR_BUSY, "CONFIG with no bins while busy");
      tag = new_tag();
      beats.delete();
      beats.push_back(config_header(tag, 1'b0, 8'h01, 8'd1, 16'h0001));
      beats.push_back(64'd0);
      send(beats);
      expect_error(OP_CONFIG, tag, ERR_LENGTH, "two-beat CONFIG while busy");
      tag = new_tag();
      send_one(header(OP_START, tag, 48'd0));
      expect_error(OP_START, tag, ERR_BUSY, "START while busy");
      tag = new_tag();
      send_one(header(OP_START, tag, 48'd1));
      expect_error(OP_START, tag, ERR_BUSY, "reuse START while busy");
      tag = new_tag();
      beats.delete();
      beats.push_back(header(OP_ABORT, tag, 48'd0));
      beats.push_back(64'd0);
      send(beats);
      expect_error(OP_ABORT, tag, ERR_LENGTH, "two-beat ABORT while busy");
      check_status("still capturing", PHASE_CAPTURE);

      bus.section("RESULT comes ahead of the ABORT's own ACK");
      abort_acquisition("ABORT while capturing");
      check_status("no snapshot after ABORT", PHASE_IDLE);

      bus.section("START priorities while idle, with unused header bits set");
      configure(config_header(8'h00, 1'b1, 8'h7F, 8'd2, 16'hABCD) | 64'h0000_FF00_0000_00FE, "CONFIG with spare bits");
      check_status("CONFIG applied", PHASE_IDLE);
      tag = new_tag();
      send_one(header(OP_START, tag, 48'hFFFF_FFFF_FFFF));
      expect_error(OP_START, tag, ERR_SLOT_INVALID, "reuse START on an invalid slot");
      code_load(1'b1, code, "slot 1 reload");
      tag = new_tag();
      send_one(header(OP_START, tag, 48'hF0F0_0000_0001));
      expect_error(OP_START, tag, ERR_NO_SNAPSHOT, "reuse START without snapshot");
      tag = new_tag();
      send_one(header(OP_ABORT, tag, 48'd0));
      expect_ack(OP_ABORT, tag, "ABORT while idle");
      expect_quiet(100, "after idle ABORT");

      bus.section("R5 slots empty after a core reset");
      pulse_core_reset(8);
      forget_state();
      repeat (8) @(negedge bus.clk);
      check_status("after core reset", PHASE_IDLE);
      tag = new_tag();
      send_one(header(OP_START, tag, 48'd0));
      expect_error(OP_START, tag, ERR_SLOT_INVALID, "START after core reset");
      configure(config_header(8'h00, 1'b1, 8'h00, 8'd1, 16'h0100), "CONFIG of slot 1 after core reset");
      tag = new_tag();
      send_one(header(OP_START, tag, 48'd0));
      expect_error(OP_START, tag, ERR_SLOT_INVALID, "START on slot 1 after core reset");
      check_status("end of error test", PHASE_IDLE);
    endtask

    // ========================================================================
    // Test: back-pressure
    // ========================================================================
    function automatic int phase_at(longint at, longint filter_start, int bin_total);
      longint offset;
      offset = at - filter_start;
      if (offset < 0) return PHASE_CAPTURE;
      if (offset < T_F) return PHASE_FILTER;
      if (offset < T_F + T_R) return PHASE_REPLICA;
      if (offset < T_PREPARE) return PHASE_FORWARD;
      if (offset < T_PREPARE + longint'(bin_total) * T_B) return PHASE_SEARCH;
      if (offset < T_PREPARE + longint'(bin_total) * T_B + T_CORRELATE) return PHASE_CORRELATE;
      return PHASE_IDLE;
    endfunction

    task automatic test_backpressure();
      test_case    c;
      logic [7:0]  tags [$];
      logic [7:0]  tag;
      longint      accepted;
      response_t   r;
      probe_t      probes [$];
      logic [3:0]  phases [$];
      longint      offsets [$];
      longint      filter_start;

      c = case_argument("case");
      if (c == null) return;
      bus.cycle_limit = acquisition_timeout(c.bin_count(), 1'b0, ARM_EDGES) + 60000;
      power_up_reset();

      bus.section("a held response stops the request stream");
      bus.sink_percent = 0;
      tag = new_tag();
      send_one(header(OP_STATUS, tag, 48'd0));
      tags.push_back(tag);
      while (bus.seen_m_tvalid !== 1'b1) @(negedge bus.clk);
      tag = new_tag();
      tags.push_back(tag);
      accepted = bus.beats_in;
      fork
        send_one(header(OP_STATUS, tag, 48'd0));
        begin
          repeat (200) @(negedge bus.clk);
          if (bus.beats_in != accepted) bus.fail("request taken while a response waited");
          if (bus.seen_m_tvalid !== 1'b1) bus.fail("response not offered while m_axis_tready is low");
          bus.sink_percent = 100;
        end
      join
      foreach (tags[i]) begin
        next_response(r, 200, "held STATUS");
        if (r.length != 0 && (r.beat[0][63:56] != OP_STATE || r.beat[0][55:48] != tags[i])) begin
          bus.fail($sformatf("held STATUS %0d: got %h", i, r.beat[0]));
        end
      end

      bus.section("a burst of requests against random back-pressure");
      bus.sink_percent = 25;
      gap_percent = 20;
      prepare_case(c);
      tags.delete();
      fork
        begin
          for (int i = 0; i < 24; i++) begin
            logic [7:0] t;
            t = 8'(8'h40 + i);
            case (i % 3)
              0: send_one(header(OP_STATUS, t, 48'd0));
              1: send_one(header(8'h09, t, 48'd0));
              default: send_one(retag(c.config_word, t));
            endcase
          end
        end
        begin
          for (int i = 0; i < 24; i++) begin
            logic [7:0] t;
            logic [7:0] want;
            t = 8'(8'h40 + i);
            want = (i % 3 == 0) ? OP_STATE : (i % 3 == 1) ? OP_ERROR : OP_ACK;
            next_response(r, 4000, "burst");
            if (r.length != 0 && (r.beat[0][63:56] != want || r.beat[0][55:48] != t)) begin
              bus.fail($sformatf("burst response %0d: got %h, expected opcode %h tag %h", i, r.beat[0], want, t));
            end
          end
        end
      join

      bus.section("STATUS probes through every phase of a full acquisition");
      start_acquisition(c, 1'b0, ARM_EDGES, FE_IDLE);
      repeat (500) @(negedge bus.clk);
      tag = new_tag();
      send_one(header(OP_STATUS, tag, 48'd0));
      probes.push_back('{sent: last_end_cycle, tag: tag});
      wait (bus.fe_done);
      offsets = '{100, T_F - 300, T_F + 200, T_F + T_R + 2000,
                  T_PREPARE + 500, T_PREPARE + longint'(c.bin_count()) * T_B - 400,
                  T_PREPARE + longint'(c.bin_count()) * T_B + 300};
      foreach (offsets[i]) begin
        while (bus.cycle < bus.fe_last_cycle + 30 + offsets[i]) @(negedge bus.clk);
        tag = new_tag();
        send_one(header(OP_STATUS, tag, 48'd0));
        probes.push_back('{sent: last_end_cycle, tag: tag});
      end

      bus.section("the STATUS answers come first, then the RESULT");
      foreach (probes[i]) begin
        next_response(r, 4000, "phase probe");
        if (r.length == 0) return;
        if (r.beat[0][63:56] != OP_STATE || r.beat[0][55:48] != probes[i].tag) begin
          bus.fail($sformatf("phase probe %0d: got %h", i, r.beat[0]));
        end
        phases.push_back(r.beat[0][47:44]);
      end
      next_response(r, acquisition_timeout(c.bin_count(), 1'b0, ARM_EDGES), "RESULT under back-pressure");
      check_result(r, c, acquisition_tag, acquisition_start, 1'b0, "RESULT under back-pressure");
      filter_start = r.offer_cycle - T_CORRELATE - longint'(c.bin_count()) * T_B - T_PREPARE;
      foreach (probes[i]) begin
        int want;
        want = phase_at(probes[i].sent, filter_start, c.bin_count());
        if (phases[i] != 4'(want)) begin
          bus.fail($sformatf("STATUS at FILTER start plus %0d reports phase %0d, expected %0d", probes[i].sent - filter_start,
                         phases[i], want));
        end
      end
      held_valid = 1'b1;
      foreach (held_snap[i]) held_snap[i] = c.snap[i];
      expected_state.snapshot = 1'b1;
      bus.sink_percent = 100;
      gap_percent = 0;
      check_status("after back-pressure", PHASE_IDLE);
    endtask

    // ========================================================================
    // Test: resets
    // ========================================================================
    task automatic test_reset();
      test_case    c;
      logic [63:0] beats [$];
      logic [7:0]  tag;
      response_t   r;

      c = case_argument("case");
      if (c == null) return;
      bus.cycle_limit = 3 * acquisition_timeout(c.bin_count(), 1'b0, ARM_EDGES) + 100000;
      power_up_reset();
      prepare_case(c);

      bus.section("core reset in the middle of an incoming code load");
      tag = new_tag();
      beats.push_back(header(OP_CODE_LOAD, tag, 48'd1));
      foreach (c.code[i]) beats.push_back(c.code[i]);
      fork
        send(beats);
        begin
          repeat (24) @(negedge bus.clk);
          #(bus.clk_low * 0.3);
          drive_rst_n(1'b0);
        end
      join
      if (!last_cut) bus.fail("code load was not cut by the reset");
      repeat (6) @(negedge bus.clk);
      release_with_status("STATUS offered as the reset ends");

      bus.section("core reset while a RESULT leaves");
      prepare_case(c);
      start_acquisition(c, 1'b0, ARM_EDGES, FE_IDLE);
      bus.fe_mode = FE_IDLE;
      repeat (20) @(negedge bus.clk);
      bus.sink_percent = 0;
      tag = new_tag();
      send_one(header(OP_ABORT, tag, 48'd0));
      while (bus.seen_m_tvalid !== 1'b1) @(negedge bus.clk);
      bus.sink_percent = 100;
      repeat (2) @(negedge bus.clk);
      bus.sink_percent = 0;
      repeat (10) @(negedge bus.clk);
      pulse_core_reset(4);
      forget_state();
      bus.sink_percent = 100;
      expect_quiet(300, "after reset during a RESULT");
      check_status("after reset during a RESULT", PHASE_IDLE);

      bus.section("core reset in mid-capture");
      prepare_case(c);
      start_acquisition(c, 1'b0, ARM_EDGES, FE_IDLE);
      wait (bus.fe_index >= 3000);
      pulse_core_reset(20);
      bus.fe_mode = FE_IDLE;
      forget_state();
      expect_quiet(500, "after reset during capture");
      check_status("after reset during capture", PHASE_IDLE);
      pulse_front_end_reset(2);
      expect_quiet(200, "front-end reset after a core reset in capture");

      // R3: core reset shorter than an fe_clk period, while bytes arrive at the
      // real rate and the FIFO holds one; the next capture must match the model
      bus.section("R3 short core reset in mid-capture");
      prepare_case(c);
      set_fe_period(FE_PERIOD);
      start_acquisition(c, 1'b0, ARM_EDGES, FE_JUNK);
      wait (bus.fe_index >= 300);
      @(posedge bus.fe_clk);
      #(0.5);
      off_clock_edges();
      drive_rst_n(1'b0);
      #(5.0);
      off_clock_edges();
      drive_rst_n(1'b1);
      forget_state();
      expect_quiet(400, "after short reset");
      check_status("after short reset", PHASE_IDLE);
      set_fe_period(4.0);
      prepare_case(c);
      acquire(c, 1'b0, ARM_EDGES, FE_IDLE, "R3 capture after short reset", r);

      bus.section("front-end reset with a snapshot held and no capture");
      bus.fe_mode = FE_JUNK;
      pulse_front_end_reset(3);
      repeat (20) @(posedge bus.fe_clk);
      quiet_front_end();
      check_status("after idle front-end reset", PHASE_IDLE);

      bus.section("core reset in mid-search");
      start_acquisition(c, 1'b1, 0, FE_IDLE);
      while (bus.cycle < acquisition_start + T_ARM + T_PREPARE + T_B / 2) @(negedge bus.clk);
      check_status("before reset in search", PHASE_SEARCH);
      pulse_core_reset(10);
      forget_state();
      expect_quiet(2000, "after reset during search");
      check_status("after reset during search", PHASE_IDLE);
      tag = new_tag();
      send_one(header(OP_START, tag, 48'd1));
      expect_error(OP_START, tag, ERR_SLOT_INVALID, "reuse START after reset");

      bus.section("front-end reset in mid-capture, bytes offered through it");
      prepare_case(c);
      start_acquisition(c, 1'b0, ARM_EDGES, FE_JUNK);
      wait (bus.fe_index >= 2000);
      pulse_front_end_reset(3);
      expect_short_result(acquisition_tag, FLAGS_CAPTURE, "front-end reset during capture");
      check_status("after front-end reset", PHASE_IDLE);
      tag = new_tag();
      send_one(header(OP_START, tag, 48'd1));
      expect_error(OP_START, tag, ERR_NO_SNAPSHOT, "reuse START after capture error");

      bus.section("configuration and slots survived, so START goes straight on");
      acquire(c, 1'b0, ARM_EDGES + 2, FE_IDLE, "capture after front-end reset", r);
      check_status("end of reset test", PHASE_IDLE);
    endtask

    // ========================================================================
    // Test: bytes past the end of a capture
    // ========================================================================
    task automatic test_overrun();
      test_case  first;
      test_case  second;
      response_t r;

      first = case_argument("case");
      second = case_argument("case2");
      if (first == null || second == null) return;
      bus.cycle_limit = acquisition_timeout(first.bin_count(), 1'b0, ARM_EDGES) +
                        9 * acquisition_timeout(second.bin_count(), 1'b0, ARM_EDGES) + 60000;
      power_up_reset();

      bus.section("R4 bytes on every fe_clk cycle after the 8,192nd");
      prepare_case(first);
      acquire(first, 1'b0, ARM_EDGES, FE_JUNK, {first.name, " with bytes past its end"}, r);

      bus.section("abort in FORWARD keeps the snapshot");
      start_acquisition(first, 1'b1, 0, FE_JUNK);
      while (bus.cycle < acquisition_start + T_ARM + T_F + T_R + 3000) @(negedge bus.clk);
      abort_acquisition("ABORT in FORWARD");
      check_status("snapshot kept after ABORT in FORWARD", PHASE_IDLE);

      bus.section("R4 abort in mid-capture while bytes keep coming");
      prepare_case(second);
      start_acquisition(second, 1'b0, ARM_EDGES + 1, FE_JUNK);
      wait (bus.fe_index >= 4000);
      abort_acquisition("ABORT in mid-capture");

      // An abort soon after START leaves the front end a short arming pulse.
      // Bytes keep coming up to the next START, which follows at once, and
      // none offered before that START may enter its snapshot. The waits
      // span the whole arming round trip of the front end.
      bus.section("R4 aborts soon after START while bytes arrive");
      for (int wait_cycles = 1; wait_cycles <= 16; wait_cycles *= 2) begin
        logic [7:0] tag;
        bus.fe_mode = FE_JUNK;
        tag = new_tag();
        send_one(header(OP_START, tag, 48'd0));
        acquisition_tag = tag;
        repeat (wait_cycles) @(negedge bus.clk);
        abort_acquisition($sformatf("ABORT %0d cycles after START", wait_cycles + 1));
        held_valid = 1'b0;
        expected_state.snapshot = 1'b0;
        keep_bytes = 1'b1;
        acquire(second, 1'b0, ARM_EDGES, FE_JUNK,
                $sformatf("%s after an ABORT %0d cycles after START", second.name, wait_cycles + 1), r);
        keep_bytes = 1'b0;
      end
      quiet_front_end();
      check_status("end of overrun test", PHASE_IDLE);
    endtask

    // ========================================================================
    // Test: capture hand-over, reset pulses, late aborts and stream resets
    // ========================================================================
    // Bytes keep arriving up to the START. The stream switches to a 1.5 ns
    // fe_clk after its first 16 bytes to keep the run short, since the
    // hazards lie in the arming and not in the bulk of the capture. The
    // core still reads faster than that, so the FIFO never fills.
    task automatic start_checked(test_case c);
      keep_bytes = 1'b1;
      bus.fast_after = 16;
      bus.fast_period = 1.5;
      start_acquisition(c, 1'b0, ARM_EDGES, FE_IDLE);
      keep_bytes = 1'b0;
    endtask

    task automatic finish_checked(test_case c, string what);
      response_t r;
      finish_acquisition(c, 1'b0, ARM_EDGES, what, r);
      bus.fast_after = -1;
    endtask

    // sample overflow, with bytes arriving faster than the core reads them
    task automatic review_overflow(test_case c);
      response_t r;
      bus.section("sample overflow with fe_clk faster than clk");
      set_fe_period(0.5);
      start_acquisition(c, 1'b0, 40, FE_JUNK);
      next_response(r, acquisition_timeout(c.bin_count(), 1'b0, 40) + 20000, "overflow capture");
      if (r.length != RESULT_BEATS || r.beat[0][63:48] !== {OP_RESULT, acquisition_tag} ||
          r.beat[0][3:1] !== 3'b100 || r.beat[3] !== counters_word(c.bin_count())) begin
        bus.fail($sformatf("overflow capture: RESULT %h / %h, expected the overflow flag alone and full counters",
                           r.beat[0], r.beat[3]));
      end
      bus.fe_mode = FE_IDLE;
      expected_state.snapshot = 1'b1;
      check_status("snapshot held after the overflow", PHASE_IDLE);
    endtask

    // The overflow flag of the previous capture is still set when the core
    // reset comes. An acquisition aborted at once after the reset has taken
    // no byte, so its RESULT must carry the aborted flag alone. Without the
    // reset the design still shows the old flag here, because it clears the
    // flag only when the new capture starts.
    task automatic review_overflow_reset(test_case c);
      logic [7:0] tag;
      longint     started;
      bus.section("core reset after the overflow, then START and ABORT back to back");
      pulse_core_reset(4);
      forget_state();
      repeat (8) @(negedge bus.clk);
      check_status("reset state after the overflow", PHASE_IDLE);
      prepare_case(c);

      tag = new_tag();
      send_one(header(OP_START, tag, 48'd0));
      started = last_end_cycle;
      acquisition_tag = tag;
      held_valid = 1'b0;
      expected_state.snapshot = 1'b0;
      abort_acquisition("ABORT right after the first START after a core reset");
      if (last_end_cycle - started != 1) begin
        bus.fail($sformatf("ABORT transferred %0d cycles after START, meant 1", last_end_cycle - started));
      end
      check_status("no snapshot after the early ABORT", PHASE_IDLE);
    endtask

    // ABORT five cycles after START, with bytes on every fe_clk cycle. The
    // arm level is high for about 4.7 ns from the START alone, so only some
    // phases of fe_clk sample it: phases 10 and 12 always do, 0 and 4 never.
    // The next START follows the ABORT's ACK at once, before the second
    // fe_clk edge after the arming, where a late arm pulse would write a byte.
    task automatic review_short_arming(test_case c);
      int         phases [5] = '{0, 4, 8, 10, 12};
      logic [7:0] tag;
      longint     started;
      bus.section("START, then ABORT five cycles later, at five phases of fe_clk");
      foreach (phases[i]) begin
        set_fe_period(FE_PERIOD);
        bus.fe_mode = FE_JUNK;
        @(posedge bus.fe_clk);
        repeat (phases[i]) @(negedge bus.clk);
        tag = new_tag();
        send_one(header(OP_START, tag, 48'd0));
        started = last_end_cycle;
        acquisition_tag = tag;
        held_valid = 1'b0;
        expected_state.snapshot = 1'b0;
        repeat (4) @(negedge bus.clk);
        abort_acquisition($sformatf("ABORT 5 cycles after START, phase %0d", phases[i]));
        if (last_end_cycle - started != 5) begin
          bus.fail($sformatf("phase %0d: ABORT transferred %0d cycles after START", phases[i],
                             last_end_cycle - started));
        end
        start_checked(c);
        finish_checked(c, $sformatf("capture after START and ABORT at phase %0d", phases[i]));
      end
    endtask

    // ABORT in mid-capture at three phases, next START at once
    task automatic review_capture_abort(test_case c);
      bus.section("ABORT in mid-capture at three phases of fe_clk");
      for (int phase = 3; phase < 16; phase += 5) begin
        set_fe_period(FE_PERIOD);
        start_acquisition(c, 1'b0, ARM_EDGES, FE_JUNK);
        wait (bus.fe_index >= 40);
        @(posedge bus.fe_clk);
        repeat (phase) @(negedge bus.clk);
        abort_acquisition($sformatf("ABORT in mid-capture, phase %0d", phase));
        start_checked(c);
        finish_checked(c, $sformatf("capture after an ABORT in mid-capture at phase %0d", phase));
      end
    endtask

    // A 5 ns fe_rst_n pulse between two fe_clk edges, with the FIFO pointers
    // away from 0. The next START transfers before the write side leaves
    // its reset on the second fe_clk edge after the pulse.
    task automatic review_front_end_pulse(test_case c);
      real    offsets [2] = '{0.5, 9.5};
      longint pulse_edges;
      longint edges_before;
      bus.section("5 ns front-end reset in mid-capture, START at once");
      foreach (offsets[i]) begin
        set_fe_period(FE_PERIOD);
        start_acquisition(c, 1'b0, ARM_EDGES, FE_JUNK);
        wait (bus.fe_index >= 300 && bus.fe_index % 16 == 7);
        @(posedge bus.fe_clk);
        #(offsets[i]);
        off_clock_edges();
        drive_fe_rst_n(1'b0);
        #(5.0);
        off_clock_edges();
        drive_fe_rst_n(1'b1);
        pulse_edges = bus.fe_edges;
        expect_short_result(acquisition_tag, FLAGS_CAPTURE,
                            $sformatf("5 ns front-end reset %.1f ns after an fe_clk edge", offsets[i]));

        start_checked(c);
        edges_before = bus.fe_edges - pulse_edges - ((bus.fe_seen_time > last_end_time) ? 1 : 0);
        if (edges_before >= 2) begin
          bus.fail($sformatf("START came %0d fe_clk edges after the pulse, when the write side had left reset",
                             edges_before));
        end
        finish_checked(c, $sformatf("capture after a 5 ns front-end reset %.1f ns after an edge", offsets[i]));
      end

`ifdef ACQ_REVB
      review_start_against_reset(c);
`else
      // fe_rst_n rises in cycle t_s + 2, then in cycle t_s + 1
      bus.section("START against the rise of fe_rst_n");
      set_fe_period(FE_PERIOD);
      for (int late = 1; late >= 0; late--) begin
        bus.fe_mode = FE_JUNK;
        @(negedge bus.fe_clk);
        off_clock_edges();
        drive_fe_rst_n(1'b0);
        repeat (3) @(posedge bus.fe_clk);
        if (late) begin
          start_acquisition(c, 1'b0, ARM_EDGES, FE_IDLE);
          @(negedge bus.clk);
        end else begin
          start_checked(c);
        end
        off_clock_edges();
        drive_fe_rst_n(1'b1);
        if (bus.cycle + 1 - last_end_cycle != 1 + late) begin
          bus.fail($sformatf("fe_rst_n rose in cycle t_s + %0d, meant + %0d", bus.cycle + 1 - last_end_cycle, 1 + late));
        end
        if (late) begin
          expect_short_result(acquisition_tag, FLAGS_CAPTURE, "fe_rst_n rising in cycle t_s + 2");
        end else begin
          finish_checked(c, "fe_rst_n rising in cycle t_s + 1");
        end
      end
`endif
    endtask

`ifdef ACQ_REVB
    // A START that finds fe_rst_n low, or a front-end reset that fell before
    // it was parsed, waits for the front end and is captured as usual. A
    // front-end reset that falls from cycle t_s + 1 on meets the armed
    // capture and ends it with a capture error.
    localparam real FE_PULSE = 5.0;

    task automatic review_start_against_reset(test_case c);
      longint fell;
      bus.section("START against fe_rst_n");

      // 5 ns pulse falling in t_s + 1 and t_s + 2
      for (int later = 1; later <= 2; later++) begin
        string what;
        what = $sformatf("5 ns front-end reset falling in cycle t_s + %0d", later);
        set_fe_period(FE_PERIOD);
        start_acquisition(c, 1'b0, ARM_EDGES, FE_IDLE);
        repeat (later - 1) @(negedge bus.clk);
        #(bus.clk_low * 0.4);
        off_clock_edges();
        fell = bus.cycle + 1;
        drive_fe_rst_n(1'b0);
        #(FE_PULSE);
        off_clock_edges();
        drive_fe_rst_n(1'b1);
        if (fell != last_end_cycle + later) begin
          bus.fail($sformatf("%s: fell in cycle t_s + %0d", what, fell - last_end_cycle));
        end
        expect_short_result(acquisition_tag, FLAGS_CAPTURE, what);
        bus.fe_mode = FE_IDLE;
      end

      // fe_rst_n low across the START, rising in t_s + 2 and t_s + 1
      for (int late = 1; late >= 0; late--) begin
        set_fe_period(FE_PERIOD);
        bus.fe_mode = FE_JUNK;
        @(negedge bus.fe_clk);
        off_clock_edges();
        drive_fe_rst_n(1'b0);
        repeat (3) @(posedge bus.fe_clk);
        start_checked(c);
        if (late) @(negedge bus.clk);
        off_clock_edges();
        drive_fe_rst_n(1'b1);
        if (bus.cycle + 1 - last_end_cycle != 1 + late) begin
          bus.fail($sformatf("fe_rst_n rose in cycle t_s + %0d, meant + %0d", bus.cycle + 1 - last_end_cycle, 1 + late));
        end
        finish_checked(c, $sformatf("fe_rst_n rising in cycle t_s + %0d", 1 + late));
      end

      // 5 ns pulse falling in cycle t_s, while the START is offered
      set_fe_period(FE_PERIOD);
      bus.fe_mode = FE_JUNK;
      to_falling_edge();
      fork
        start_checked(c);
        begin
          #(bus.clk_low * 0.4);
          off_clock_edges();
          fell = bus.cycle + 1;
          drive_fe_rst_n(1'b0);
          #(FE_PULSE);
          off_clock_edges();
          drive_fe_rst_n(1'b1);
        end
      join
      if (fell != last_end_cycle) begin
        bus.fail($sformatf("fe_rst_n fell in cycle t_s + %0d, meant + 0", fell - last_end_cycle));
      end
      finish_checked(c, "5 ns front-end reset falling in cycle t_s");
    endtask
`endif

    // ABORT with tag 8 at every cycle around the end of a tag-7 acquisition.
    // An ABORT that transfers before cycle T_ABORT_LATE of CORRELATE aborts
    // it. Either way one RESULT comes first, then the ACK, then nothing.
    task automatic review_abort_race(test_case c);
      response_t r;
      longint    result_cycle;
      longint    offset;
      int        late;
      int        aborted;
      int        finished;
      string     what;
      bus.section("ABORT around the end of an acquisition");
      late = T_ABORT_LATE - T_CORRELATE;
      aborted = 0;
      finished = 0;
      for (int lead = late - 3; lead <= late + 3; lead++) begin
        send_one(header(OP_START, 8'h07, 48'd1));
        acquisition_start = last_end_cycle;
        acquisition_tag = 8'h07;
        result_cycle = last_end_cycle + T_ARM + T_PREPARE + longint'(c.bin_count()) * T_B + T_CORRELATE;
        while (bus.cycle < result_cycle + lead - 1) @(negedge bus.clk);
        send_one(header(OP_ABORT, 8'h08, 48'd0));
        offset = last_end_cycle - result_cycle;
        what = $sformatf("ABORT %0d cycles from the RESULT header", offset);

        next_response(r, 200, what);
        if (r.length == 0) return;
        if (r.beat[0][63:56] == OP_RESULT && r.beat[0][1] === 1'b1) begin
          aborted++;
          check_short_result(r, 8'h07, FLAGS_ABORTED, what);
          if (offset >= late) bus.fail($sformatf("%s: RESULT marked aborted", what));
        end else begin
          finished++;
          check_result(r, c, 8'h07, acquisition_start, 1'b1, what);
          if (offset < late) bus.fail($sformatf("%s: acquisition not aborted", what));
        end
        expect_ack(OP_ABORT, 8'h08, what);
        expect_quiet(200, {what, ", after the ACK"});
      end
      if (aborted == 0 || finished == 0) begin
        bus.fail($sformatf("ABORT window: %0d aborted, %0d finished, so it missed the end", aborted, finished));
      end
    endtask

    // rst_n cuts a CODE_LOAD before its last data beat and a RESULT after
    // two beats. Both partners restart at a packet boundary, and a header
    // offered in the first cycle after the reset is answered.
    task automatic review_stream_resets(test_case c);
      logic [63:0] beats [$];
      logic [63:0] code [CODE_BEATS];
      logic [7:0]  tag;
      longint      beats_before;
      int          cut_before;
      response_t   r;

      bus.section("core reset after 63 of the 64 data beats of a CODE_LOAD");
      code_of(c, code);
      tag = new_tag();
      beats.push_back(header(OP_CODE_LOAD, tag, 48'd1));
      foreach (code[i]) beats.push_back(code[i]);
      beats_before = bus.beats_in;
      fork
        send(beats);
        begin
          wait (bus.beats_in == beats_before + CODE_BEATS);
          @(negedge bus.clk);
          #(bus.clk_low * 0.3);
          drive_rst_n(1'b0);
          repeat (4) @(posedge bus.clk);
          @(negedge bus.clk);
          drive_rst_n(1'b1);
        end
      join
      if (!last_cut) bus.fail("CODE_LOAD not cut by the reset");
      if (bus.beats_in != beats_before + CODE_BEATS) begin
        bus.fail($sformatf("%0d beats of the cut CODE_LOAD taken, expected %0d", bus.beats_in - beats_before, CODE_BEATS));
      end
      forget_state();
      code_load(1'b1, code, "CODE_LOAD offered in the first cycle after the reset");
      if (bus.first_take < 4 || bus.first_take > 6) begin
        bus.fail($sformatf("CODE_LOAD header taken in cycle %0d after rst_n rose", bus.first_take));
      end
      check_status("slot 1 loaded after the cut load", PHASE_IDLE);

      bus.section("core reset after two beats of a RESULT");
      prepare_case(c);
      start_acquisition(c, 1'b0, ARM_EDGES, FE_IDLE);
      bus.fe_mode = FE_IDLE;
      repeat (20) @(negedge bus.clk);
      bus.sink_budget = 0;
      tag = new_tag();
      send_one(header(OP_ABORT, tag, 48'd0));
      while (bus.seen_m_tvalid !== 1'b1) @(negedge bus.clk);
      bus.sink_budget = 2;
      while (bus.sink_budget > 0) @(negedge bus.clk);
      repeat (3) @(negedge bus.clk);
      if (bus.building.length != 2 || bus.m_axis_tvalid !== 1'b1 || bus.m_axis_tlast !== 1'b0) begin
        bus.fail($sformatf("RESULT not held after two beats: %0d beats, tvalid %b tlast %b", bus.building.length,
                           bus.m_axis_tvalid, bus.m_axis_tlast));
      end
      cut_before = bus.cut_responses;
      #(bus.clk_low * 0.3);
      drive_rst_n(1'b0);
      repeat (4) @(posedge bus.clk);
      @(negedge bus.clk);
      drive_rst_n(1'b1);
      bus.sink_budget = -1;
      forget_state();
      tag = new_tag();
      send_one(header(OP_STATUS, tag, 48'd0));
      if (bus.first_take < 4 || bus.first_take > 6) begin
        bus.fail($sformatf("STATUS taken in cycle %0d after rst_n rose", bus.first_take));
      end
      if (bus.cut_responses != cut_before + 1) begin
        bus.fail($sformatf("%0d responses cut by the reset, expected 1", bus.cut_responses - cut_before));
      end
      next_response(r, 64, "STATUS offered in the first cycle after the reset");
      if (r.length != 0 && (r.beat[0][63:56] != OP_STATE || r.beat[0][55:48] != tag ||
                            state_from_word(r.beat[0]) !== STATE_RESET)) begin
        bus.fail($sformatf("first response after the cut RESULT is %h, expected STATUS of the reset state", r.beat[0]));
      end
      expect_quiet(100, "after the cut RESULT");
    endtask

    // ========================================================================
    // Core reset pulses shorter than a clk period
    // ========================================================================
    // A pulse starts PULSE_LEAD after a falling clk edge. At the 943 ps clock
    // a 0.40 ns pulse ends just before the next rising edge and a 0.42 ns
    // pulse just after it, so every pulse is checked against its intent.
    localparam real PULSE_LEAD  = 0.06;
    localparam real PULSE_SHORT = 0.30;

    task automatic short_core_pulse(real width, bit across, string what);
      longint fall_cycle;
      to_falling_edge();
      #(PULSE_LEAD);
      fall_cycle = bus.cycle;
      drive_rst_n(1'b0);
      #(width);
      drive_rst_n(1'b1);
      if ((bus.cycle != fall_cycle) != across) begin
        bus.fail($sformatf("%s: the pulse %s a rising clk edge", what, across ? "misses" : "contains"));
      end
    endtask

    // R6: the reset window also follows a pulse between two edges
    task automatic review_idle_pulse();
      logic [7:0] tag;
      response_t  r;
      string      what;
      bus.section("core reset pulse between two clk edges while idle, STATUS after it");
      for (int lead = 1; lead <= 3; lead++) begin
        what = $sformatf("STATUS offered at falling edge %0d after a pulse between edges", lead);
        short_core_pulse(PULSE_SHORT, 1'b0, what);
        forget_state();
        repeat (lead) @(negedge bus.clk);
        tag = new_tag();
        send_one(header(OP_STATUS, tag, 48'd0));
        if (bus.first_take < 4 || bus.first_take > 6) begin
          bus.fail($sformatf("%s: taken in cycle %0d after rst_n rose", what, bus.first_take));
        end
        next_response(r, 64, what);
        if (r.length != 0 && (r.beat[0][63:56] != OP_STATE || r.beat[0][55:48] != tag ||
                              state_from_word(r.beat[0]) !== STATE_RESET)) begin
          bus.fail($sformatf("%s: STATUS %h, expected the reset state", what, r.beat[0]));
        end
      end
    endtask

    // The sequencer has parsed the START when the pulse comes, and the
    // capture unit must not arm a capture that no acquisition owns. The
    // block must come back quiet and in its reset state, and a capture
    // after CODE_LOAD and CONFIG must match the model.
    task automatic review_start_pulse(test_case c, int later, real width, bit across, bit bytes);
      string what;
      string offered;
      offered = "no bytes";
      if (bytes) offered = "bytes arriving";
      what = $sformatf("%.2f ns pulse in cycle t_s + %0d, %s", width, later + 1, offered);
      bus.section($sformatf("%.2f ns core reset pulse in cycle t_s + %0d after a START, %s", width, later + 1,
                            offered));
      prepare_case(c);
      bus.fe_mode = bytes ? FE_JUNK : FE_IDLE;
      send_one(header(OP_START, new_tag(), 48'd0));
      repeat (later) @(negedge bus.clk);
      short_core_pulse(width, across, what);
      forget_state();
      expect_quiet(200, {what, ", after the pulse"});
      check_status({what, ", after the pulse"}, PHASE_IDLE);
      prepare_case(c);
      start_checked(c);
      finish_checked(c, {what, ", next capture"});
    endtask

    // pulse in one phase of a reuse acquisition, at a cycle after FILTER starts
    task automatic review_phase_pulse(test_case c, int phase, longint offset, string name);
      string what;
      what = $sformatf("pulse between two edges in %s", name);
      bus.section(what);
      start_acquisition(c, 1'b1, 0, FE_IDLE);
      while (bus.cycle < acquisition_start + T_ARM + offset) @(negedge bus.clk);
      check_status({what, ", STATUS before it"}, phase);
      short_core_pulse(PULSE_SHORT, 1'b0, what);
      forget_state();
      expect_quiet(200, {what, ", after the pulse"});
      check_status({what, ", after the pulse"}, PHASE_IDLE);
    endtask

    // The START waits in FLUSH until the arm level of the capture aborted
    // just before has made its round trip, which at the real front-end rate
    // takes tens of cycles, so the pulse must come within that bound.
    task automatic review_flush_pulse(test_case c);
      longint aborted;
      int     flush_floor;
      string  what;
      what = "pulse between two edges while a START waits in FLUSH";
      bus.section(what);
      set_fe_period(FE_PERIOD);
      keep_bytes = 1'b1;
      start_acquisition(c, 1'b0, ARM_EDGES, FE_JUNK);
      keep_bytes = 1'b0;
      wait (bus.fe_mode == FE_STREAM && bus.fe_index >= 2);
      abort_acquisition({what, ", ABORT before it"});
      aborted = last_end_cycle;
      flush_floor = 2 + int'($floor(2.0 * FE_PERIOD / bus.clk_period));
      send_one(header(OP_START, new_tag(), 48'd0));
      check_status({what, ", STATUS before it"}, PHASE_CAPTURE);
      short_core_pulse(PULSE_SHORT, 1'b0, what);
      if (bus.cycle - aborted > flush_floor) begin
        bus.fail($sformatf("%s: pulse %0d cycles after the ABORT, when the flush may have ended", what,
                           bus.cycle - aborted));
      end
      bus.fe_mode = FE_IDLE;
      forget_state();
      expect_quiet(200, {what, ", after the pulse"});
      check_status({what, ", after the pulse"}, PHASE_IDLE);
      set_fe_period(1.5);
    endtask

    // pulse while the capture takes bytes
    task automatic review_capture_pulse(test_case c);
      string what;
      what = "pulse between two edges in mid-capture";
      bus.section(what);
      start_acquisition(c, 1'b0, ARM_EDGES, FE_IDLE);
      wait (bus.fe_mode == FE_STREAM && bus.fe_index >= 300);
      check_status({what, ", STATUS before it"}, PHASE_CAPTURE);
      short_core_pulse(PULSE_SHORT, 1'b0, what);
      bus.fe_mode = FE_IDLE;
      forget_state();
      expect_quiet(200, {what, ", after the pulse"});
      check_status({what, ", after the pulse"}, PHASE_IDLE);
    endtask

    // pulse while an aborted RESULT waits after two of its beats
    task automatic review_result_pulse(test_case c);
      logic [7:0] tag;
      int         cut_before;
      string      what;
      what = "pulse between two edges after two beats of a RESULT";
      bus.section(what);
      start_acquisition(c, 1'b1, 0, FE_IDLE);
      repeat (20) @(negedge bus.clk);
      bus.sink_budget = 0;
      tag = new_tag();
      send_one(header(OP_ABORT, tag, 48'd0));
      while (bus.seen_m_tvalid !== 1'b1) @(negedge bus.clk);
      bus.sink_budget = 2;
      while (bus.sink_budget > 0) @(negedge bus.clk);
      repeat (3) @(negedge bus.clk);
      if (bus.building.length != 2 || bus.m_axis_tvalid !== 1'b1 || bus.m_axis_tlast !== 1'b0) begin
        bus.fail($sformatf("%s: RESULT not held after two beats", what));
      end
      cut_before = bus.cut_responses;
      short_core_pulse(PULSE_SHORT, 1'b0, what);
      bus.sink_budget = -1;
      forget_state();
      expect_quiet(200, {what, ", after the pulse"});
      if (bus.cut_responses != cut_before + 1) begin
        bus.fail($sformatf("%s: %0d responses cut, expected 1", what, bus.cut_responses - cut_before));
      end
      check_status({what, ", after the pulse"}, PHASE_IDLE);
    endtask

    // Twelve START cases, pulse widths in ns and placements below. After
    // each of the first eight, a pulse goes into one phase of another
    // acquisition, a reuse START on the snapshot just captured from FILTER
    // on, and the next START case and its checked capture follow it.
    task automatic review_short_pulses(test_case c);
      real widths [6] = '{0.10, 0.40, 0.42, 0.80, PULSE_SHORT, PULSE_SHORT};
      int  later  [6] = '{0, 0, 0, 0, 1, 2};
      bit  across [6] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
      review_idle_pulse();
      set_fe_period(1.5);
      for (int i = 0; i < 12; i++) begin
        review_start_pulse(c, later[i / 2], widths[i / 2], across[i / 2], i % 2);
        case (i)
          0: review_flush_pulse(c);
          1: review_capture_pulse(c);
          2: review_phase_pulse(c, PHASE_FILTER, T_F / 2, "FILTER");
          3: review_phase_pulse(c, PHASE_REPLICA, T_F + T_R / 2, "REPLICA");
          4: review_phase_pulse(c, PHASE_FORWARD, T_F + T_R + T_S / 2, "FORWARD");
          5: review_phase_pulse(c, PHASE_SEARCH, T_PREPARE + T_B / 2, "SEARCH");
          6: review_phase_pulse(c, PHASE_CORRELATE, T_PREPARE + longint'(c.bin_count()) * T_B + T_L / 2,
                                "CORRELATE");
          7: review_result_pulse(c);
          default: ;
        endcase
      end
      bus.fe_mode = FE_IDLE;
    endtask

    task automatic test_review();
      test_case c;
      c = case_argument("case");
      if (c == null) return;
      bus.cycle_limit = 24 * acquisition_timeout(c.bin_count(), 1'b0, ARM_EDGES) +
                        14 * acquisition_timeout(c.bin_count(), 1'b1, 0) + 100000;
      power_up_reset();
      prepare_case(c);
      review_overflow(c);
      review_overflow_reset(c);
      review_short_arming(c);
      review_capture_abort(c);
      review_front_end_pulse(c);
      review_abort_race(c);
      review_stream_resets(c);
      review_short_pulses(c);
      check_status("end of review test", PHASE_IDLE);
    endtask

    // ========================================================================
    // Test: ABORT soon after START, over the last capture's overflow flag
    // ========================================================================
    // An acquisition aborted before it takes a byte reports the aborted flag
    // alone, whatever the capture before it saw. Its START either goes
    // straight to CAPTURE, long after the previous capture, or waits in
    // FLUSH for the arm level of a capture aborted just before.
    //
    // The arm level rises in cycle t_s + 2 and crosses two fe_clk flops, and
    // its acknowledgement comes back through one more fe_clk flop and two clk
    // flops. The arming round trip therefore ends by cycle
    // t_s + 4 + ceil(3 x 15.258 / 0.943) = t_s + 53. A START in FLUSH first
    // waits for the previous arm level to fall along the same path, so its
    // own round trip ends by t_s + 106. The ABORT offsets run four cycles
    // past each bound, with offset 0 in cycle t_s + 1.
    //
    // The aborted acquisition gets bytes at 15.258 ns, slower than the core
    // reads them, from the eighth fe_clk edge on, so it never overflows and
    // takes no byte before its ABORT. The capture before it gets bytes every
    // 0.5 ns when it is to overflow.
    localparam logic [4:0] FLAGS_OVERFLOW = 5'b01000;

    int early_aborts = 0;
    int flag_misses  = 0;

    // A flag miss is reported like bus.fail, but without its stop after 25
    // errors, so that a failing run lists every offset.
    function automatic void flag_miss(string message);
      bus.errors++;
      flag_misses++;
      $display("BENCH FAIL cycle %0d: %s", bus.cycle, message);
    endfunction

    function automatic void check_early_result(response_t r, string what);
      logic [63:0] want;
      if (r.length == 0) return;
      want = result_header(acquisition_tag, FLAGS_ABORTED);
      if (r.length != RESULT_BEATS || r.beat[0][63:5] !== want[63:5]) begin
        bus.fail($sformatf("%s: expected RESULT %h, got %h (%0d beats)", what, want, r.beat[0], r.length));
        return;
      end
      if (r.beat[0][4:0] !== FLAGS_ABORTED) begin
        flag_miss($sformatf("%s: RESULT flags %02h, expected %02h", what, r.beat[0][4:0], FLAGS_ABORTED));
      end
      for (int b = 1; b < RESULT_BEATS; b++) begin
        if (r.beat[b] !== 64'd0) bus.fail($sformatf("%s: RESULT beat %0d is %h, expected 0", what, b, r.beat[b]));
      end
    endfunction

    // capture ahead of the early ABORT, aborted once bytes flow
    task automatic early_prior(test_case c, bit overflow, string what);
      logic [7:0] tag;
      response_t  r;
      set_fe_period(overflow ? 0.5 : FE_PERIOD);
      keep_bytes = 1'b1;
      start_acquisition(c, 1'b0, ARM_EDGES, FE_JUNK);
      keep_bytes = 1'b0;
      wait (bus.fe_mode == FE_STREAM && bus.fe_index >= (overflow ? 64 : 2));
      repeat (8) @(negedge bus.clk);
      set_fe_period(FE_PERIOD);
      tag = new_tag();
      send_one(header(OP_ABORT, tag, 48'd0));
      next_response(r, 4000, what);
      check_short_result(r, acquisition_tag, overflow ? (FLAGS_ABORTED | FLAGS_OVERFLOW) : FLAGS_ABORTED, what);
      expect_ack(OP_ABORT, tag, what);
    endtask

    task automatic early_abort(test_case c, int offset, string what);
      logic [7:0] tag;
      response_t  r;
      keep_bytes = 1'b1;
      start_acquisition(c, 1'b0, ARM_EDGES, FE_JUNK);
      keep_bytes = 1'b0;
      repeat (offset) @(negedge bus.clk);
      tag = new_tag();
      send_one(header(OP_ABORT, tag, 48'd0));
      if (last_end_cycle - acquisition_start != offset + 1) begin
        bus.fail($sformatf("%s: ABORT transferred %0d cycles after START", what, last_end_cycle - acquisition_start));
      end
      next_response(r, 4000, what);
      check_early_result(r, what);
      expect_ack(OP_ABORT, tag, what);
      early_aborts++;
    endtask

    // The same ABORT right behind a STATUS request, with m_axis_tready low
    // until the sequencer is back in IDLE. The STATUS answer holds the output
    // register when the ABORT is parsed, so the RESULT header waits in the
    // queue and is formed from the flag registers of the idle sequencer, not
    // in the ABORT's cycle.
    task automatic early_abort_behind_status(test_case c, int offset, string what);
      logic [7:0] status_tag;
      logic [7:0] tag;
      response_t  r;
      bus.sink_budget = 0;
      keep_bytes = 1'b1;
      start_acquisition(c, 1'b0, ARM_EDGES, FE_JUNK);
      keep_bytes = 1'b0;
      repeat (offset - 1) @(negedge bus.clk);
      status_tag = new_tag();
      send_one(header(OP_STATUS, status_tag, 48'd0));
      tag = new_tag();
      send_one(header(OP_ABORT, tag, 48'd0));
      if (last_end_cycle - acquisition_start != offset + 1) begin
        bus.fail($sformatf("%s: ABORT transferred %0d cycles after START", what, last_end_cycle - acquisition_start));
      end
      repeat (8) @(negedge bus.clk);
      if (bus.responses.size() != 0 || bus.seen_m_tvalid !== 1'b1) begin
        bus.fail($sformatf("%s: the STATUS answer is not held at m_axis_tready", what));
      end
      bus.sink_budget = -1;
      next_response(r, 4000, what);
      if (r.length != 0 && (r.beat[0][63:56] != OP_STATE || r.beat[0][55:48] != status_tag)) begin
        bus.fail($sformatf("%s: expected the STATUS answer, got %h", what, r.beat[0]));
      end
      next_response(r, 4000, what);
      check_early_result(r, what);
      expect_ack(OP_ABORT, tag, what);
      early_aborts++;
    endtask

    task automatic test_early_abort();
      test_case c;
      int       round_trip;
      int       flush_floor;
      int       aborts;
      longint   prior_end;
      string    prior;

      c = case_argument("case");
      if (c == null) return;
      round_trip = 4 + int'($ceil(3.0 * FE_PERIOD / bus.clk_period));
      aborts = 2 * (round_trip + 5) + 2 * (2 * round_trip + 5) + 2 * (2 * round_trip + 4);
      bus.cycle_limit = longint'(aborts) * (8 * round_trip + 400) + 20000;
      bus.fe_period = FE_PERIOD;
      power_up_reset();
      prepare_case(c);

      bus.section($sformatf("START straight to CAPTURE, ABORT at offsets 0 to %0d", round_trip + 4));
      for (int offset = 0; offset <= round_trip + 4; offset++) begin
        for (int overflow = 1; overflow >= 0; overflow--) begin
          prior = overflow ? "a capture with overflow" : "a capture without overflow";
          early_prior(c, overflow, prior);
          repeat (2 * round_trip) @(negedge bus.clk);
          early_abort(c, offset, $sformatf("offset %0d, START straight to CAPTURE after %s", offset, prior));
          while (bus.cycle < acquisition_start + 3 * round_trip) @(negedge bus.clk);
        end
      end

      // The previous arm level falls in cycle a + 2 after its ABORT in cycle
      // a, and its acknowledgement cannot follow before two more fe_clk
      // edges and the clk synchronizer. A START by a + 2 + 2 x 15.258 / 0.943
      // is therefore sure to wait in FLUSH.
      flush_floor = 2 + int'($floor(2.0 * FE_PERIOD / bus.clk_period));
      bus.section($sformatf("START waiting in FLUSH, ABORT at offsets 0 to %0d", 2 * round_trip + 4));
      for (int offset = 0; offset <= 2 * round_trip + 4; offset++) begin
        for (int overflow = 1; overflow >= 0; overflow--) begin
          prior = overflow ? "a capture with overflow" : "a capture without overflow";
          early_prior(c, overflow, prior);
          prior_end = last_end_cycle;
          early_abort(c, offset, $sformatf("offset %0d, START waiting in FLUSH after %s", offset, prior));
          if (acquisition_start - prior_end > flush_floor) begin
            bus.fail($sformatf("offset %0d: START came %0d cycles after the previous ABORT, when the flush may have ended",
                               offset, acquisition_start - prior_end));
          end
          while (bus.cycle < acquisition_start + 3 * round_trip) @(negedge bus.clk);
        end
      end

      bus.section($sformatf("START waiting in FLUSH, ABORT behind a STATUS at offsets 1 to %0d", 2 * round_trip + 4));
      for (int offset = 1; offset <= 2 * round_trip + 4; offset++) begin
        for (int overflow = 1; overflow >= 0; overflow--) begin
          prior = overflow ? "a capture with overflow" : "a capture without overflow";
          early_prior(c, overflow, prior);
          prior_end = last_end_cycle;
          early_abort_behind_status(c, offset,
                                    $sformatf("offset %0d, START waiting in FLUSH, ABORT behind a STATUS after %s", offset, prior));
          if (acquisition_start - prior_end > flush_floor) begin
            bus.fail($sformatf("offset %0d: START came %0d cycles after the previous ABORT, when the flush may have ended",
                               offset, acquisition_start - prior_end));
          end
          while (bus.cycle < acquisition_start + 3 * round_trip) @(negedge bus.clk);
        end
      end

      quiet_front_end();
      check_status("end of early ABORT test", PHASE_IDLE);
      bus.note($sformatf("%0d early ABORTs, %0d flag misses", early_aborts, flag_misses));
`ifdef ACQ_REVB
      // A design that serves the late requests keeps running, and every
      // case after it reports, so the run lists them all.
      bus.error_limit = 200;
      bus.cycle_limit = bus.cycle + 10 * acquisition_timeout(c.bin_count(), 1'b0, ARM_EDGES) + 100000;
      early_late_requests(c);
      early_idle_pulses(c);
      check_status("end of revision B cases", PHASE_IDLE);
`endif
    endtask

`ifdef ACQ_REVB
    // ========================================================================
    // Revision B: requests right behind a cycle with two responses
    // ========================================================================
    // A request beat that transfers in the cycle in which two responses
    // become ready is parsed at once. While the RESULT is owed, START,
    // CONFIG and CODE_LOAD are refused BUSY.

    // ABORT while idle, and every response up to its ACK. An idle block
    // answers with the ACK alone; a block that still runs an acquisition
    // sends its RESULT first and is idle after it.
    task automatic abort_to_idle(string what);
      logic [7:0] tag;
      response_t  r;
      tag = new_tag();
      send_one(header(OP_ABORT, tag, 48'd0));
      forever begin
        next_response(r, 4000, what);
        if (r.length == 0) return;
        if (r.beat[0][63:56] == OP_ACK && r.beat[0][55:40] == {tag, OP_ABORT}) return;
        bus.fail($sformatf("%s: response %h ahead of the ACK of an ABORT while idle", what, r.beat[0]));
      end
    endtask

    task automatic check_next_cycle(longint first, string what);
      if (last_end_cycle != first + 1) begin
        bus.fail($sformatf("%s: transferred %0d cycles after the request ahead of it", what, last_end_cycle - first));
      end
    endtask

    task automatic early_late_requests(test_case c);
      logic [7:0]  abort_tag;
      logic [7:0]  late_tag;
      logic [7:0]  status_tag;
      longint      ahead;
      longint      result_cycle;
      response_t   r;
      string       what;

      bus.section("requests right behind an ABORT or an ending acquisition");
      set_fe_period(FE_PERIOD);
      start_checked(c);
      finish_checked(c, "capture ahead of the requests right behind");

      // START with reuse in the cycle after an ABORT in SEARCH
      what = "START with reuse right behind an ABORT in SEARCH";
      start_acquisition(c, 1'b1, 0, FE_IDLE);
      while (bus.cycle < acquisition_start + T_ARM + T_PREPARE + T_B / 2) @(negedge bus.clk);
      check_status({what, ", STATUS before it"}, PHASE_SEARCH);
      abort_tag = new_tag();
      late_tag = new_tag();
      send_one(header(OP_ABORT, abort_tag, 48'd0));
      ahead = last_end_cycle;
      send_one(header(OP_START, late_tag, 48'd1));
      check_next_cycle(ahead, what);
      expect_short_result(acquisition_tag, FLAGS_ABORTED, what);
      expect_ack(OP_ABORT, abort_tag, what);
      expect_error(OP_START, late_tag, ERR_BUSY, what);
      expect_quiet(200, what);
      abort_to_idle({what, ", ABORT after it"});

      // The next START has the timing of section 4.1. A STATUS parsed in
      // the cycle in which it ends, and a START with reuse right behind it.
      what = "START with reuse right behind a STATUS parsed as the acquisition ends";
      start_acquisition(c, 1'b1, 0, FE_IDLE);
      result_cycle = acquisition_start + T_ARM + T_PREPARE + longint'(c.bin_count()) * T_B + T_CORRELATE;
      while (bus.cycle < result_cycle - 3) @(negedge bus.clk);
      status_tag = new_tag();
      late_tag = new_tag();
      send_one(header(OP_STATUS, status_tag, 48'd0));
      ahead = last_end_cycle;
      send_one(header(OP_START, late_tag, 48'd1));
      check_next_cycle(ahead, what);
      if (ahead != result_cycle - 2) begin
        bus.fail($sformatf("%s: STATUS transferred %0d cycles before the RESULT header, meant 2", what,
                           result_cycle - ahead));
      end
      next_response(r, 200, what);
      check_result(r, c, acquisition_tag, acquisition_start, 1'b1,
                   "START with reuse after one right behind an ABORT");
      next_response(r, short_timeout(), what);
      if (r.length != 0 && r.beat[0][63:48] != {OP_STATE, status_tag}) begin
        bus.fail($sformatf("%s: expected the STATUS answer, got %h", what, r.beat[0]));
      end
      expect_error(OP_START, late_tag, ERR_BUSY, what);
      expect_quiet(200, what);
      abort_to_idle({what, ", ABORT after it"});

      // CONFIG in the cycle after an ABORT in FILTER changes nothing
      what = "CONFIG right behind an ABORT in FILTER";
      start_acquisition(c, 1'b1, 0, FE_IDLE);
      repeat (20) @(negedge bus.clk);
      abort_tag = new_tag();
      late_tag = new_tag();
      send_one(header(OP_ABORT, abort_tag, 48'd0));
      ahead = last_end_cycle;
      send_one(config_header(late_tag, ~c.slot(), 8'h11, 8'd7, 16'h0123));
      check_next_cycle(ahead, what);
      expect_short_result(acquisition_tag, FLAGS_ABORTED, what);
      expect_ack(OP_ABORT, abort_tag, what);
      expect_error(OP_CONFIG, late_tag, ERR_BUSY, what);
      expect_quiet(200, what);
      check_status({what, ", STATUS after it"}, PHASE_IDLE);
      configure(c.config_word, {what, ", configuration again"});

      // START without reuse in the cycle after an ABORT of a capture, with
      // m_axis_tready low from the cycle before the ABORT for 200 cycles
      what = "START right behind an ABORT in CAPTURE, m_axis_tready low";
      start_acquisition(c, 1'b0, ARM_EDGES, FE_IDLE);
      bus.fe_mode = FE_IDLE;
      repeat (20) @(negedge bus.clk);
      bus.sink_budget = 0;
      abort_tag = new_tag();
      late_tag = new_tag();
      @(negedge bus.clk);
      send_one(header(OP_ABORT, abort_tag, 48'd0));
      ahead = last_end_cycle;
      send_one(header(OP_START, late_tag, 48'd0));
      check_next_cycle(ahead, what);
      repeat (200) @(negedge bus.clk);
      if (bus.responses.size() != 0 || bus.seen_m_tvalid !== 1'b1) begin
        bus.fail($sformatf("%s: the RESULT is not held at m_axis_tready", what));
      end
      bus.sink_budget = -1;
      expect_short_result(acquisition_tag, FLAGS_ABORTED, what);
      expect_ack(OP_ABORT, abort_tag, what);
      expect_error(OP_START, late_tag, ERR_BUSY, what);
      expect_quiet(200, what);
      abort_to_idle({what, ", ABORT after it"});
      check_status({what, ", STATUS after it"}, PHASE_IDLE);
    endtask

    // ========================================================================
    // Revision B: START after a short front-end reset while idle
    // ========================================================================
    // A 0.5 ns fe_rst_n pulse between two fe_clk edges in cycle p, START
    // without reuse in p + 2, ABORT later, and the next START in the cycle
    // after the ABORT's ACK. That START must meet the arming deadline of
    // the eighth fe_clk edge, where its bytes begin. Bytes keep coming after
    // the snapshot, so a capture that lost bytes still ends, with the wrong
    // RESULT.
    localparam real IDLE_PULSE = 0.5;
    localparam real PULSE_AFTER_CLK = 0.2;

    task automatic idle_pulse_start(test_case c, real phase, int abort_offset);
      logic [7:0] tag;
      longint     pulse_cycle;
      longint     edges_before;
      real        fell;
      response_t  r;
      string      what;

      what = $sformatf("START after a %.1f ns fe_rst_n pulse while idle, %.1f ns after fe_clk, ABORT at p + %0d",
                       IDLE_PULSE, phase, abort_offset);
      bus.section(what);
      set_fe_period(FE_PERIOD);
      bus.fe_mode = FE_IDLE;
      repeat (4) @(posedge bus.fe_clk);

      // pulse in cycle p, clear of both clocks' rising edges
      @(posedge bus.fe_clk);
      #(phase);
      @(posedge bus.clk);
      #(PULSE_AFTER_CLK);
      pulse_cycle = bus.cycle + 1;
      edges_before = bus.fe_edges;
      fell = $realtime - bus.fe_seen_time;
      drive_fe_rst_n(1'b0);
      #(IDLE_PULSE);
      drive_fe_rst_n(1'b1);
      if (bus.fe_edges != edges_before) begin
        bus.fail($sformatf("%s: an fe_clk edge fell inside the pulse", what));
      end
      bus.note($sformatf("pulse %.3f ns after an fe_clk edge in cycle %0d", fell, pulse_cycle));

      // START in p + 2 and ABORT in p + abort_offset
      while (bus.cycle < pulse_cycle + 1) @(negedge bus.clk);
      tag = new_tag();
      send_one(header(OP_START, tag, 48'd0));
      acquisition_tag = tag;
      held_valid = 1'b0;
      expected_state.snapshot = 1'b0;
      if (last_end_cycle != pulse_cycle + 2) begin
        bus.fail($sformatf("%s: START transferred in p + %0d", what, last_end_cycle - pulse_cycle));
      end
      while (bus.cycle < pulse_cycle + abort_offset - 1) @(negedge bus.clk);
      tag = new_tag();
      send_one(header(OP_ABORT, tag, 48'd0));
      if (last_end_cycle != pulse_cycle + abort_offset) begin
        bus.fail($sformatf("%s: ABORT transferred in p + %0d", what, last_end_cycle - pulse_cycle));
      end
      next_response(r, short_timeout(), what);
      check_short_result(r, acquisition_tag, FLAGS_ABORTED, what);
      next_response(r, short_timeout(), what);
      if (r.length == 0) return;
      if (r.beat[0][63:40] != {OP_ACK, tag, OP_ABORT}) begin
        bus.fail($sformatf("%s: expected ACK of the ABORT, got %h", what, r.beat[0]));
      end

      // next START in the cycle after the ACK, bytes from the eighth edge
      keep_bytes = 1'b1;
      bus.fast_after = 16;
      bus.fast_period = 1.5;
      start_acquisition(c, 1'b0, ARM_EDGES, FE_JUNK);
      keep_bytes = 1'b0;
      if (last_end_cycle != r.end_cycle + 1) begin
        bus.fail($sformatf("%s: START transferred %0d cycles after the ACK", what, last_end_cycle - r.end_cycle));
      end
      finish_acquisition(c, 1'b0, ARM_EDGES, what, r);
      bus.fast_after = -1;
      bus.fe_mode = FE_IDLE;
    endtask

    task automatic early_idle_pulses(test_case c);
      real phases  [4] = '{1.0, 5.0, 9.0, 13.0};
      int  offsets [4] = '{17, 12, 17, 22};
      foreach (phases[i]) idle_pulse_start(c, phases[i], offsets[i]);
    endtask
`endif

    // ========================================================================
    // Test: random requests against a reference of the packet rules
    // ========================================================================

    expected_t predicted [$];
    int        predicted_checked = 0;
    int        random_resets = 0;
    int        random_starts = 0;
    bit        model_busy = 1'b0;
    logic [7:0] model_start_tag = '0;
`ifdef ACQ_REVB
    longint    model_start_edges = 0;
`endif

    // Predicts the responses of one request and updates the expected state.
    // Captures never complete here because no bytes are offered while armed.
    function automatic void predict(logic [63:0] beats [$]);
      logic [7:0] opcode;
      logic [7:0] tag;
      int         want_length;
      logic [63:0] head;
      head = beats[0];
      opcode = head[63:56];
      tag = head[55:48];
      case (opcode)
        OP_CODE_LOAD: want_length = CODE_BEATS + 1;
        OP_CONFIG, OP_START, OP_STATUS, OP_ABORT: want_length = 1;
        default: want_length = 0;
      endcase

      if (want_length == 0) begin
        predicted.push_back('{{OP_ERROR, tag, opcode, 32'd0, ERR_UNKNOWN}, MASK_ERROR, 1'b0});
        return;
      end
      if (opcode == OP_CODE_LOAD && model_busy) begin
        predicted.push_back('{{OP_ERROR, tag, opcode, 32'd0, ERR_BUSY}, MASK_ERROR, 1'b0});
        return;
      end
      if (beats.size() != want_length) begin
        if (opcode == OP_CODE_LOAD) begin
          if (head[0]) expected_state.slot1_valid = 1'b0;
          else expected_state.slot0_valid = 1'b0;
        end
        predicted.push_back('{{OP_ERROR, tag, opcode, 32'd0, ERR_LENGTH}, MASK_ERROR, 1'b0});
        return;
      end
      case (opcode)
        OP_CODE_LOAD: begin
          if (head[0]) expected_state.slot1_valid = 1'b1;
          else expected_state.slot0_valid = 1'b1;
          predicted.push_back('{{OP_ACK, tag, opcode, 40'd0}, MASK_ACK, 1'b0});
        end
        OP_CONFIG: begin
          if (model_busy) begin
            predicted.push_back('{{OP_ERROR, tag, opcode, 32'd0, ERR_BUSY}, MASK_ERROR, 1'b0});
          end else if (head[23:16] == 8'd0) begin
            predicted.push_back('{{OP_ERROR, tag, opcode, 32'd0, ERR_BAD_CONFIG}, MASK_ERROR, 1'b0});
          end else begin
            expected_state.slot = head[0];
            expected_state.first_bin = head[15:8];
            expected_state.bin_count = head[23:16];
            expected_state.threshold = head[39:24];
            predicted.push_back('{{OP_ACK, tag, opcode, 40'd0}, MASK_ACK, 1'b0});
          end
        end
        OP_START: begin
          if (model_busy) begin
            predicted.push_back('{{OP_ERROR, tag, opcode, 32'd0, ERR_BUSY}, MASK_ERROR, 1'b0});
          end else if (!(expected_state.slot ? expected_state.slot1_valid : expected_state.slot0_valid)) begin
            predicted.push_back('{{OP_ERROR, tag, opcode, 32'd0, ERR_SLOT_INVALID}, MASK_ERROR, 1'b0});
          end else if (head[0] && !expected_state.snapshot) begin
            predicted.push_back('{{OP_ERROR, tag, opcode, 32'd0, ERR_NO_SNAPSHOT}, MASK_ERROR, 1'b0});
          end else begin
            model_busy = 1'b1;
            model_start_tag = tag;
            random_starts++;
            expected_state.snapshot = 1'b0;
          end
        end
        OP_STATUS: begin
          state_t s;
          s = expected_state;
          s.phase = model_busy ? PHASE_CAPTURE : PHASE_IDLE;
          predicted.push_back('{{OP_STATE, tag, s.phase, 4'(LANES), s.slot1_valid, s.slot0_valid, s.snapshot,
                                s.slot, s.first_bin, s.bin_count, 4'd0, s.threshold}, MASK_STATE, 1'b0});
        end
        default: begin
          if (model_busy) begin
            predicted.push_back('{result_header(model_start_tag, FLAGS_ABORTED), MASK_RESULT, 1'b1});
            model_busy = 1'b0;
          end
          predicted.push_back('{{OP_ACK, tag, opcode, 40'd0}, MASK_ACK, 1'b0});
        end
      endcase
    endfunction

    function automatic logic [63:0] random_request_beats(ref logic [63:0] beats [$]);
      logic [7:0] tag;
      int         kind;
      int         length;
      logic [7:0] opcode;
      beats.delete();
      tag = 8'($urandom);
      kind = $urandom_range(99);
      if (kind < 28) opcode = OP_STATUS;
      else if (kind < 44) opcode = OP_CONFIG;
      else if (kind < 58) opcode = OP_CODE_LOAD;
      else if (kind < 74) opcode = OP_START;
      else if (kind < 88) opcode = OP_ABORT;
      else begin
        opcode = 8'($urandom);
        while (opcode >= OP_CODE_LOAD && opcode <= OP_ABORT) opcode = 8'($urandom);
      end

      length = (opcode == OP_CODE_LOAD) ? CODE_BEATS + 1 : 1;
      if ($urandom_range(99) < 12) length = (opcode == OP_CODE_LOAD) ? $urandom_range(CODE_BEATS + 4, 1) :
                                             $urandom_range(3, 2);
      if (opcode == OP_CONFIG) begin
        beats.push_back(config_header(tag, 1'($urandom), 8'($urandom), ($urandom_range(99) < 15) ? 8'd0 :
                                      8'($urandom_range(255, 1)), 16'($urandom)) | {8'd0, 8'd0, 8'($urandom), 40'd0});
      end else if (opcode == OP_START) begin
        beats.push_back(header(opcode, tag, {47'($urandom) << 1, 1'($urandom_range(99) < 30)}));
      end else begin
        beats.push_back(header(opcode, tag, {$urandom, 16'($urandom)}));
      end
      for (int i = 1; i < length; i++) beats.push_back({$urandom, $urandom});
      return beats[0];
    endfunction

    task automatic check_predicted(string what);
      response_t r;
      while (predicted.size() != 0) begin
        expected_t e;
        e = predicted.pop_front();
        predicted_checked++;
        next_response(r, 6000, what);
        if (r.length == 0) return;
        if ((r.beat[0] & e.mask) !== e.word) begin
          bus.fail($sformatf("%s: response %h, expected %h", what, r.beat[0], e.word));
        end
        if (e.result) begin
          for (int b = 1; b < RESULT_BEATS; b++) begin
            if (r.beat[b] !== 64'd0) bus.fail($sformatf("%s: aborted RESULT beat %0d is %h", what, b, r.beat[b]));
          end
        end
      end
    endtask

    task automatic test_random();
      logic [63:0] beats [$];
      int          steps;
      steps = 4000;
      void'($value$plusargs("steps=%d", steps));
      bus.cycle_limit = longint'(steps) * 300 + 20000;
      power_up_reset();
      model_busy = 1'b0;

      for (int step = 0; step < steps; step++) begin
        int action;
        action = $urandom_range(99);
        if (step % 40 == 0) begin
          bus.sink_percent = (step % 120 == 0) ? 100 : (step % 120 == 40) ? 50 : 10;
          gap_percent = $urandom_range(40);
        end

        if (action < 4) begin
          // core reset between packets, cutting a packet, or cutting a response
          check_predicted($sformatf("step %0d before reset", step));
          case ($urandom_range(2))
            0: pulse_core_reset($urandom_range(12, 1));
            1: begin
              longint beats_before;
              beats.delete();
              beats.push_back(header(OP_CODE_LOAD, 8'($urandom), 48'($urandom)));
              for (int i = 0; i < CODE_BEATS; i++) beats.push_back({$urandom, $urandom});
              beats_before = bus.beats_in;
              fork
                send(beats);
                begin
                  wait (bus.beats_in > beats_before);
                  repeat ($urandom_range(40, 1)) @(negedge bus.clk);
                  pulse_core_reset($urandom_range(12, 1));
                end
              join
              if (!last_cut) bus.fail("random code load was not cut by the reset");
            end
            default: begin
              bus.sink_percent = 0;
              send_one(header(OP_STATUS, 8'($urandom), 48'd0));
              while (bus.seen_m_tvalid !== 1'b1) @(negedge bus.clk);
              repeat ($urandom_range(5)) @(negedge bus.clk);
              pulse_core_reset($urandom_range(12, 1));
              bus.sink_percent = 100;
            end
          endcase
          forget_state();
          random_resets++;
          model_busy = 1'b0;
          predicted.delete();
          repeat (10) @(negedge bus.clk);
          if (bus.responses.size() != 0) bus.fail($sformatf("step %0d: response %h survived a core reset", step,
                                                    bus.responses[0].beat[0]));
          bus.responses.delete();
        end else if (action < 7) begin
          // front-end reset ends an armed capture with a capture error
          check_predicted($sformatf("step %0d before front-end reset", step));
`ifdef ACQ_REVB
          // A START that still waits for the front end is not armed, and a
          // reset then only delays it. The pulse waits for the arming
          // deadline of the eighth fe_clk edge after the START.
          if (model_busy) begin
            while (bus.fe_edges < model_start_edges + ARM_EDGES) @(negedge bus.clk);
          end
`endif
          pulse_front_end_reset($urandom_range(3, 1));
          if (model_busy) begin
            predicted.push_back('{result_header(model_start_tag, FLAGS_CAPTURE), MASK_RESULT, 1'b1});
            model_busy = 1'b0;
          end
          check_predicted("front-end reset");
        end else begin
          logic [63:0] head;
          head = random_request_beats(beats);
`ifdef ACQ_REVB
          begin
            bit idle_before;
            idle_before = !model_busy;
            predict(beats);
            send(beats);
            if (idle_before && model_busy) begin
              model_start_edges = bus.fe_edges - ((bus.fe_seen_time > last_end_time) ? 1 : 0);
            end
          end
`else
          predict(beats);
          send(beats);
`endif
          // a START that arms or an ABORT changes the phase: let it settle
          if (head[63:56] == OP_START || head[63:56] == OP_ABORT || $urandom_range(3) == 0) begin
            check_predicted($sformatf("step %0d %h", step, head));
            repeat (4) @(negedge bus.clk);
          end
        end
      end
      check_predicted("last step");
      bus.sink_percent = 100;
      gap_percent = 0;
      if (model_busy) begin
        logic [63:0] last [$];
        last.push_back(header(OP_ABORT, 8'h5A, 48'd0));
        predict(last);
        send(last);
        check_predicted("final ABORT");
      end
      check_status("end of random test", PHASE_IDLE);
      bus.note($sformatf("%0d steps, %0d responses checked, %0d acquisitions started, %0d core resets",
                     steps, predicted_checked, random_starts, random_resets));
    endtask

    // ========================================================================
    // Main
    // ========================================================================
    task automatic run();
      bus.note($sformatf("test %s, seed %0d, clk %.3f ns", bus.test_name, bus.seed, bus.clk_period));
      case (bus.test_name)
        "workload":     test_workload();
        "detect":       test_detect();
        "errors":       test_errors();
        "backpressure": test_backpressure();
        "reset":        test_reset();
        "overrun":      test_overrun();
        "review":       test_review();
        "early_abort":  test_early_abort();
        "random":       test_random();
        default:        bus.fail($sformatf("unknown test '%s'", bus.test_name));
      endcase
      finish_bench();
    endtask
  endclass

  // ==========================================================================
  // Build options
  // ==========================================================================
  // Under -Wno-fatal Verilator only warns about an elaboration $fatal, so a
  // refused value also stops the run at time 0.
  if (!(LANES inside {2, 4, 8})) begin : lanes_refused
    $fatal(1, "ACQ_LANES is %0d, allowed are 2, 4 and 8", LANES);
    initial $fatal(1, "ACQ_LANES is %0d, allowed are 2, 4 and 8", LANES);
  end

  if (!(CORR_SAMPLES inside {4, 8, 16})) begin : samples_refused
    $fatal(1, "ACQ_CORR_SAMPLES is %0d, allowed are 4, 8 and 16", CORR_SAMPLES);
    initial $fatal(1, "ACQ_CORR_SAMPLES is %0d, allowed are 4, 8 and 16", CORR_SAMPLES);
  end

  initial begin : main
    acq_bench bench;
    wait (ports.clocks_ready);
    bench = new(ports);
    bench.run();
  end

endmodule
