// ============================================================================
// acq_bench_if.sv : testbench clocks, ports and port monitors
// ============================================================================

interface acq_bench_if;
  import acq_bench_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  string   test_name    = "";
  int      seed         = 0;
  real     clk_period   = 0.0;
  real     fe_period    = 4.0;
  longint  cycle_limit  = 64'd2_000_000;
  int      errors       = 0;
  int      error_limit  = 25;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic    clk          = 1'b0;
  logic    fe_clk       = 1'b0;
  longint  cycle        = 0;
  real     clk_high     = 0.0;
  real     clk_low      = 0.0;
  real     clk_edge     = 0.0;
  real     clk_next     = 0.0;
  bit      clocks_ready = 1'b0;

  // Every rising clk edge carries the number of the cycle it closes, so a
  // transfer seen at an edge belongs to that cycle. The bench samples at
  // rising edges and drives at falling ones, because a blocking write made
  // by a process woken at a rising edge reaches the design at that edge.
  initial begin : core_clock
    string text;
    int    period_ps;
    int    high_ps;

    // +seed picks the random stream, otherwise the simulator's seed does
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("period_ns=%s", text)) begin
      $display("BENCH FAIL: +period_ns is missing");
      $finish;
    end
    clk_period = text.atoreal();
    if (clk_period < 0.1 || clk_period > 100.0) begin
      $display("BENCH FAIL: +period_ns=%s is out of range", text);
      $finish;
    end
    period_ps = int'(clk_period * 1000.0);
    high_ps = period_ps / 2;
    clk_high = real'(high_ps) / 1000.0;
    clk_low = real'(period_ps - high_ps) / 1000.0;
    clocks_ready = 1'b1;

    clk_next = clk_low;
    forever begin
      #(clk_low);
      cycle = cycle + 1;
      clk_edge = $realtime;
      clk_next = $realtime + clk_high;
      clk = 1'b1;
      #(clk_high);
      clk_edge = $realtime;
      clk_next = $realtime + clk_low;
      clk = 1'b0;
    end
  end

  // The front-end clock is asynchronous, so its period may change between
  // phases of a test. It starts off the core edges to avoid equal times.
  initial begin : front_end_clock
    wait (clocks_ready);
    #(0.311);
    forever begin
      #(fe_period / 2.0);
      fe_clk = 1'b1;
      #(fe_period / 2.0);
      fe_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        rst_n         = 1'b0;
  logic        fe_rst_n      = 1'b0;
  logic [7:0]  fe_data       = '0;
  logic        fe_valid      = 1'b0;
  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic [15:0] scan_out;

  // The tests write these copies and trigger apply. Written straight through
  // a virtual interface, a reset port did not reach the logic behind an
  // asynchronous reset in Verilator, so the interface makes every write.
  logic        reset_level    = 1'b0;
  logic        fe_reset_level = 1'b0;
  logic [63:0] request_data   = '0;
  logic        request_valid  = 1'b0;
  logic        request_last   = 1'b0;
  bit          request_header = 1'b0;
  event        apply;

  always @(apply) begin : port_writes
    rst_n = reset_level;
    fe_rst_n = fe_reset_level;
    s_axis_tdata = request_data;
    s_axis_tvalid = request_valid;
    s_axis_tlast = request_last;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void section(string name);
    $display("cycle %0d: -- %s", cycle, name);
  endfunction

  always @(posedge clk) begin : watchdog
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL cycle %0d: watchdog, test %s did not finish", cycle, test_name);
      $finish;
    end
  end

  // ==========================================================================
  // Reset bookkeeping
  // ==========================================================================
  int     core_resets     = 0;
  int     fe_resets       = 0;
  longint edges_in_reset  = 0;
  longint edges_out_reset = 0;
  longint first_take      = 0;
  bit     ready_seen      = 1'b0;
  bit     power_up        = 1'b1;

  // Falls are counted as events, so that a pulse that falls and rises
  // between two clock edges is seen as well.
  always @(negedge rst_n) core_resets++;
  always @(negedge fe_rst_n) fe_resets++;

  // R6: both handshake outputs fall with rst_n itself. They are read a
  // moment after the fall, once the block's asynchronous reset has settled.
  localparam real RESET_SETTLE = 0.02;

  always @(negedge rst_n) begin : reset_outputs
    #(RESET_SETTLE);
    if (rst_n === 1'b0 && !power_up) begin
      if (s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b during core reset, %.2f ns after rst_n fell",
                       s_axis_tready, RESET_SETTLE));
      end
      if (m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid is %b during core reset, %.2f ns after rst_n fell",
                       m_axis_tvalid, RESET_SETTLE));
      end
    end
  end

  // ==========================================================================
  // Response monitor and port rules
  // ==========================================================================
  response_t   responses [$];
  response_t   building;
  bit          building_offered = 1'b0;
  int          sink_percent     = 100;
  bit          prev_waiting     = 1'b0;
  logic [63:0] prev_data        = '0;
  logic        prev_last        = 1'b0;
  int          ready_low_run    = 0;
  longint      beats_in         = 0;
  longint      beat_cycle       = 0;
  real         beat_time        = 0.0;
  logic        seen_m_tvalid    = 1'b0;
  logic [63:0] seen_m_tdata     = '0;
  int          sink_budget      = -1;
  int          cut_responses    = 0;
  bit          request_open     = 1'b0;
  int          resets_at_edge   = 0;
  bit          pulse_seen       = 1'b0;
  int          fe_resets_seen   = 0;

  function automatic int response_length(logic [7:0] opcode);
    case (opcode)
      OP_ACK, OP_STATE, OP_ERROR: return 1;
      OP_RESULT:                  return RESULT_BEATS;
      default:                    return 0;
    endcase
  endfunction

  // A pulse that fell and rose since the last edge makes this edge the
  // first one after rst_n rose, so the reset window opens from the pulse.
  always @(posedge clk) begin : response_monitor
    pulse_seen = (core_resets != resets_at_edge) && rst_n === 1'b1;
    resets_at_edge = core_resets;
    if (pulse_seen) begin
      edges_out_reset = 1;
      edges_in_reset = 0;
      first_take = 0;
      ready_seen = 1'b0;
    end else if (rst_n === 1'b1) begin
      edges_out_reset++;
      edges_in_reset = 0;
    end else begin
      edges_in_reset++;
      edges_out_reset = 0;
      first_take = 0;
      ready_seen = 1'b0;
    end

    if (rst_n !== 1'b1 || pulse_seen) begin
      // R6: both handshake outputs are low from the first edge of a reset
      if (rst_n !== 1'b1 && (!power_up || edges_in_reset > 6)) begin
        if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready is %b during core reset", s_axis_tready));
        if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid is %b during core reset", m_axis_tvalid));
      end
      // A reset ends both streams at a packet boundary. A response cut
      // after some beats has no tlast and is dropped.
      if (building.length > 0) begin
        cut_responses++;
        note($sformatf("response %h cut after %0d beats by a core reset", building.beat[0], building.length));
      end
      building.length = 0;
      building_offered = 1'b0;
      prev_waiting = 1'b0;
      ready_low_run = 0;
      request_open = 1'b0;
    end

    if (rst_n === 1'b1) begin
      // R6: control outputs known from the end of reset on
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
        fail($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast));
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        fail($sformatf("m_axis_tdata unknown while valid: %h", m_axis_tdata));
      end

      // ready window after the core reset ends
      if (edges_out_reset >= 1 && edges_out_reset <= 3 && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready high in cycle %0d after rst_n rose", edges_out_reset));
      end
      if (s_axis_tready === 1'b1) ready_seen = 1'b1;
      if (edges_out_reset == 6 && !ready_seen) begin
        fail("s_axis_tready still low in the sixth cycle after rst_n rose");
      end

      // a waiting beat holds its value
      if (prev_waiting) begin
        if (m_axis_tvalid !== 1'b1) begin
          fail("m_axis_tvalid fell before its beat transferred");
        end else if (m_axis_tdata !== prev_data || m_axis_tlast !== prev_last) begin
          fail($sformatf("m_axis beat changed while waiting: %h/%b to %h/%b",
                         prev_data, prev_last, m_axis_tdata, m_axis_tlast));
        end
      end

      // no request is taken while a response waits
      if (m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1 && s_axis_tready === 1'b1 && edges_out_reset > 3) begin
        fail("s_axis_tready high while a response waits on m_axis_tready");
      end

      // s_axis_tready falls only for a response that is ready
      if (edges_out_reset > 6 && s_axis_tready !== 1'b1 && m_axis_tvalid !== 1'b1) begin
        ready_low_run++;
        if (ready_low_run == 4) fail("s_axis_tready low for 4 cycles with no response offered");
      end else begin
        ready_low_run = 0;
      end

      // collect packets
      if (m_axis_tvalid === 1'b1 && !building_offered) begin
        building.offer_cycle = cycle;
        building_offered = 1'b1;
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (sink_budget > 0) sink_budget--;
        if (building.length < RESULT_BEATS) building.beat[building.length] = m_axis_tdata;
        building.length++;
        if (building.length == 1 && response_length(m_axis_tdata[63:56]) == 0) begin
          fail($sformatf("response with unknown opcode %h", m_axis_tdata[63:56]));
        end
        // A capture error needs a front-end reset since the previous RESULT.
        // A reset still asserted at a RESULT counts for the next one too.
        if (building.length == 1 && m_axis_tdata[63:56] == OP_RESULT) begin
          if (m_axis_tdata[2] === 1'b1 && fe_resets == fe_resets_seen) begin
            fail($sformatf("RESULT %h reports a capture error with no fe_rst_n fall since the previous RESULT",
                           m_axis_tdata));
          end
          fe_resets_seen = (fe_rst_n === 1'b1) ? fe_resets : fe_resets - 1;
        end
        if (m_axis_tlast === 1'b1) begin
          building.end_cycle = cycle;
          if (building.length != response_length(building.beat[0][63:56])) begin
            fail($sformatf("response %h has %0d beats", building.beat[0][63:56], building.length));
          end
          responses.push_back(building);
          building.length = 0;
          building_offered = 1'b0;
        end else if (building.length >= RESULT_BEATS) begin
          fail("response runs past five beats without m_axis_tlast");
        end
      end

      prev_waiting = (m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1);
      prev_data = m_axis_tdata;
      prev_last = m_axis_tlast;
    end
    seen_m_tvalid = m_axis_tvalid;
    seen_m_tdata = m_axis_tdata;

    // request side
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (rst_n !== 1'b1) fail("request beat taken during core reset");
      if (first_take == 0) first_take = edges_out_reset;
      // the first beat after a reset or a tlast must be the driver's header
      if (request_open && request_header) fail("request header taken inside an open packet");
      if (!request_open && !request_header) fail("request beat taken as a header that the driver sent as data");
      request_open = (s_axis_tlast !== 1'b1);
      beats_in++;
      beat_cycle = cycle;
      beat_time = $realtime;
    end
  end

  // A sink budget of zero or more takes that many beats and then holds
  // m_axis_tready low.
  always @(negedge clk) begin : sink_ready
    if (sink_budget >= 0) begin
      m_axis_tready = (sink_budget > 0);
    end else begin
      m_axis_tready = ($urandom_range(99) < sink_percent);
    end
  end

  // ==========================================================================
  // Front-end sample source
  // ==========================================================================
  logic [7:0] stream [SNAPSHOT_BYTES];
  fe_mode_t   fe_mode       = FE_IDLE;
  fe_mode_t   fe_after      = FE_IDLE;
  int         fe_index      = 0;
  int         fe_wait_count = 0;
  int         fe_first_edge = ARM_EDGES;
  real        fe_arm_time   = 0.0;
  real        fe_seen_time  = 0.0;
  longint     fe_last_cycle = 0;
  bit         fe_done       = 1'b0;
  longint     fe_edges      = 0;
  int         fast_after    = -1;
  real        fast_period   = 1.5;

  // Byte k of a stream is sampled on edge fe_first_edge + k counted after
  // the START transfer, so the first byte meets the arming deadline exactly
  // when fe_first_edge is 8. With fast_after set, the clock changes to
  // fast_period once that many bytes of the stream have been offered.
  always @(posedge fe_clk) begin : front_end_source
    fe_seen_time = $realtime;
    fe_edges++;
    case (fe_mode)
      FE_IDLE: begin
        fe_valid <= 1'b0;
        fe_data <= 8'($urandom);
      end
      FE_JUNK: begin
        fe_valid <= 1'b1;
        fe_data <= 8'($urandom);
      end
      FE_WAIT: begin
        fe_valid <= 1'b0;
        fe_data <= 8'($urandom);
        if ($realtime > fe_arm_time) fe_wait_count++;
        if (fe_wait_count == fe_first_edge - 1) begin
          fe_valid <= 1'b1;
          fe_data <= stream[0];
          fe_index = 1;
          fe_mode = FE_STREAM;
        end
      end
      FE_STREAM: begin
        if (fe_index == fast_after) fe_period = fast_period;
        if (fe_index < SNAPSHOT_BYTES) begin
          fe_valid <= 1'b1;
          fe_data <= stream[fe_index];
          fe_index++;
        end else begin
          fe_last_cycle = cycle;
          fe_done = 1'b1;
          fe_mode = fe_after;
          fe_valid <= (fe_after == FE_JUNK);
          fe_data <= 8'($urandom);
        end
      end
      default: fe_valid <= 1'b0;
    endcase
  end

endinterface
