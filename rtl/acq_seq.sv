// ============================================================================
// acq_seq.sv : request parser, phase sequencer and responses
// ============================================================================

module acq_seq
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic        code_req_en,
  output logic        code_req_we,
  output logic [6:0]  code_req_addr,
  output logic [63:0] code_req_wdata,
  output logic        abort,
  output logic        capture_start,
  input  logic        capture_done,
  input  logic        capture_error,
  input  logic        capture_flushed,
  input  logic        capture_overflow,
  output logic        sideband_start,
  input  logic        sideband_done,
  output logic        replica_start,
  input  logic        replica_done,
  output logic        code_slot,
  output logic        fft_start,
  output logic [1:0]  fft_cmd,
  output logic [7:0]  first_bin,
  output logic [7:0]  bin_count,
  input  logic        fft_done,
  input  logic        power_saturated,
  output logic        peak_clear,
  output logic [15:0] threshold,
  input  logic [15:0] best_power,
  input  logic [11:0] best_delay,
  input  logic [7:0]  best_bin,
  input  logic [27:0] best_sum,
  input  logic        detected,
  output logic        corr_start,
  input  logic        corr_result_valid,
  input  logic [13:0] refined_delay,
  input  logic [1:0]  doppler_offset,
  input  logic [39:0] corr_power
);

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_FLUSH,
    STEP_CAPTURE,
    STEP_FILTER,
    STEP_REPLICA,
    STEP_FWD_REPLICA,
    STEP_FWD_UPPER,
    STEP_FWD_LOWER,
    STEP_SEARCH,
    STEP_CORRELATE
  } step_t;

  localparam logic [1:0] REPLY_ACK    = 2'd0;
  localparam logic [1:0] REPLY_STATUS = 2'd1;
  localparam logic [1:0] REPLY_ERROR  = 2'd2;
  localparam logic [1:0] REPLY_RESULT = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] tag;
    logic [7:0] opcode;
    logic [2:0] error;
  } reply_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic        rst_n_q;
  logic        tready_q;
  logic        beat_valid_q;
  logic        beat_last_q;
  logic [63:0] beat_data_q;
  logic        hold_beat;

  logic        in_packet_q;
  logic [7:0]  packet_opcode_q;
  logic [7:0]  packet_tag_q;
  logic        packet_slot_q;
  logic        packet_busy_q;
  logic [6:0]  data_count_q;

  logic        parse;
  logic        header;
  logic        finish;
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic        is_code_load;
  logic        is_config;
  logic        is_start;
  logic        is_status;
  logic        is_abort;
  logic        known;
  logic [2:0]  error_kind;
  logic        accept;
  logic        start_accept;
  logic        code_write;
  logic        code_en_q;
  logic [6:0]  code_addr_q;
  logic [63:0] code_wdata_q;

  logic [1:0]  slot_valid_q;
  logic        snapshot_held_q;
  logic        config_slot_q;
  logic [7:0]  first_bin_q;
  logic [7:0]  bin_count_q;
  logic [15:0] threshold_q;

  step_t       step_q;
  step_t       step_d;
  logic        running;
  logic        busy;
  logic        result_owed_q;
  logic        ending_result;
  logic        ending_error;
  logic        abort_now;
  logic        result_now;

  logic        capture_start_d;
  logic        sideband_start_d;
  logic        replica_start_d;
  logic        fft_start_d;
  logic [1:0]  fft_cmd_d;
  logic        peak_clear_d;
  logic        corr_start_d;
  logic        abort_q;
  logic        capture_start_q;
  logic        sideband_start_q;
  logic        replica_start_q;
  logic        fft_start_q;
  logic [1:0]  fft_cmd_q;
  logic        peak_clear_q;
  logic        corr_start_q;

  logic [7:0]  start_tag_q;
  logic        aborted_q;
  logic        failed_q;
  logic        searched_q;
  logic [23:0] prepare_cycles_q;
  logic [23:0] search_cycles_q;
  logic [15:0] correlate_cycles_q;

  logic        detected_q;
  logic        overflow_q;
  logic        saturated_q;
  logic [15:0] best_power_q;
  logic [11:0] best_delay_q;
  logic [7:0]  best_bin_q;
  logic [27:0] best_sum_q;
  logic [13:0] refined_delay_q;
  logic [1:0]  doppler_offset_q;
  logic [39:0] corr_power_q;

  reply_t      queue_q [2];
  logic [1:0]  queue_count_q;
  logic [1:0]  queue_count_d;
  reply_t      candidate [4];
  logic [3:0]  candidate_valid;
  reply_t      order [4];
  logic [2:0]  order_count;
  reply_t      reply_entry;
  reply_t      result_entry;

  logic        m_valid_q;
  logic [63:0] m_data_q;
  logic        m_last_q;
  logic        m_result_q;
  logic [2:0]  m_beat_q;
  logic        taken;
  logic        more_beats;
  logic        pop_ready;
  logic        pop_idle;
  logic [1:0]  queue_count_ready;
  logic [1:0]  queue_count_idle;
  logic        valid_ready;
  logic        valid_idle;

  logic [3:0]  phase;
  logic [47:0] status_fields;
  logic [4:0]  result_flags;
  logic        result_empty;
  logic [63:0] first_beat;
  logic [63:0] next_result_beat;

  // ==========================================================================
  // Reset copy
  // ==========================================================================
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // ==========================================================================
  // Request input register
  // ==========================================================================
  // A beat stays in the register while an earlier response waits in the
  // queue, and tready is low for as long.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= (s_axis_tvalid & tready_q) | (beat_valid_q & hold_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (tready_q) begin
      beat_data_q <= s_axis_tdata;
      beat_last_q <= s_axis_tlast;
    end
  end

  // ==========================================================================
  // Parser
  // ==========================================================================
  assign parse  = beat_valid_q & ~hold_beat;
  assign header = ~in_packet_q;
  assign finish = parse & beat_last_q;
  assign opcode = header ? beat_data_q[63:56] : packet_opcode_q;
  assign tag    = header ? beat_data_q[55:48] : packet_tag_q;

  assign is_code_load = (opcode == OP_CODE_LOAD);
  assign is_config    = (opcode == OP_CONFIG);
  assign is_start     = (opcode == OP_START);
  assign is_status    = (opcode == OP_STATUS);
  assign is_abort     = (opcode == OP_ABORT);
  assign known        = is_code_load | is_config | is_start | is_status | is_abort;

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_packet_q     <= 1'b0;
      packet_opcode_q <= 8'd0;
      packet_tag_q    <= 8'd0;
      packet_slot_q   <= 1'b0;
      packet_busy_q   <= 1'b0;
      data_count_q    <= 7'd0;
    end else if (parse) begin
      in_packet_q <= ~beat_last_q;
      if (header) begin
        packet_opcode_q <= beat_data_q[63:56];
        packet_tag_q    <= beat_data_q[55:48];
        packet_slot_q   <= beat_data_q[0];
        packet_busy_q   <= busy;
        data_count_q    <= 7'd0;
      end else if (!data_count_q[6]) begin
        data_count_q <= data_count_q + 7'd1;
      end
    end
  end

  // Error kinds in priority order. A code load refused as busy at its
  // header stays busy whatever its length.
  always_comb begin
    error_kind = 3'd0;
    if (!known) begin
      error_kind = ERR_UNKNOWN[2:0];
    end else if (is_code_load) begin
      if (header ? busy : packet_busy_q) begin
        error_kind = ERR_BUSY[2:0];
      end else if (header || (data_count_q != 7'd63)) begin
        error_kind = ERR_LENGTH[2:0];
      end
    end else if (!header) begin
      error_kind = ERR_LENGTH[2:0];
    end else if ((is_config | is_start) & busy) begin
      error_kind = ERR_BUSY[2:0];
    end else if (is_start & ~slot_valid_q[config_slot_q]) begin
      error_kind = ERR_SLOT_INVALID[2:0];
    end else if (is_config & (beat_data_q[23:16] == 8'd0)) begin
      error_kind = ERR_BAD_CONFIG[2:0];
    end else if (is_start & beat_data_q[0] & ~snapshot_held_q) begin
      error_kind = ERR_NO_SNAPSHOT[2:0];
    end
  end

  assign accept       = finish & (error_kind == 3'd0);
  assign start_accept = accept & is_start;
  assign code_write   = parse & ~header & is_code_load & ~packet_busy_q & ~data_count_q[6];

  // ==========================================================================
  // Code slots and configuration
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      slot_valid_q <= 2'b00;
    end else if (parse & header & is_code_load & ~busy) begin
      slot_valid_q[beat_data_q[0]] <= 1'b0;
    end else if (accept & is_code_load) begin
      slot_valid_q[packet_slot_q] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      config_slot_q <= 1'b0;
      first_bin_q   <= DEFAULT_FIRST_BIN;
      bin_count_q   <= DEFAULT_BIN_COUNT;
      threshold_q   <= DEFAULT_THRESHOLD;
    end else if (accept & is_config) begin
      config_slot_q <= beat_data_q[0];
      first_bin_q   <= beat_data_q[15:8];
      bin_count_q   <= beat_data_q[23:16];
      threshold_q   <= beat_data_q[39:24];
    end
  end

  assign code_slot = config_slot_q;
  assign first_bin = first_bin_q;
  assign bin_count = bin_count_q;
  assign threshold = threshold_q;

  // code memory writes
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      code_en_q   <= 1'b0;
      code_addr_q <= 7'd0;
    end else begin
      code_en_q   <= code_write;
      code_addr_q <= code_write ? {packet_slot_q, data_count_q[5:0]} : 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    code_wdata_q <= beat_data_q;
  end

  assign code_req_en    = code_en_q;
  assign code_req_we    = code_en_q;
  assign code_req_addr  = code_addr_q;
  assign code_req_wdata = code_wdata_q;

  // ==========================================================================
  // Phase sequencer
  // ==========================================================================
  assign running = (step_q != STEP_IDLE);
  assign busy    = running | result_owed_q;

  // An acquisition that ends in the cycle of an ABORT keeps its own result,
  // and the ABORT is answered as if idle.
  assign ending_result = (step_q == STEP_CORRELATE) & corr_result_valid;
  assign ending_error  = (step_q == STEP_CAPTURE) & capture_error;
  assign abort_now     = accept & is_abort & running & ~ending_result & ~ending_error;
  assign result_now    = ending_result | ending_error | abort_now;

  always_comb begin
    step_d           = step_q;
    capture_start_d  = 1'b0;
    sideband_start_d = 1'b0;
    replica_start_d  = 1'b0;
    fft_start_d      = 1'b0;
    fft_cmd_d        = CMD_FWD_REPLICA;
    peak_clear_d     = 1'b0;
    corr_start_d     = 1'b0;

    if (result_now) begin
      step_d = STEP_IDLE;
    end else begin
      case (step_q)
        STEP_IDLE: begin
          if (start_accept) begin
            if (beat_data_q[0]) begin
              step_d           = STEP_FILTER;
              sideband_start_d = 1'b1;
            end else if (capture_flushed) begin
              step_d          = STEP_CAPTURE;
              capture_start_d = 1'b1;
            end else begin
              step_d = STEP_FLUSH;
            end
          end
        end
        STEP_FLUSH: begin
          if (capture_flushed) begin
            step_d          = STEP_CAPTURE;
            capture_start_d = 1'b1;
          end
        end
        STEP_CAPTURE: begin
          if (capture_done) begin
            step_d           = STEP_FILTER;
            sideband_start_d = 1'b1;
          end
        end
        STEP_FILTER: begin
          if (sideband_done) begin
            step_d          = STEP_REPLICA;
            replica_start_d = 1'b1;
          end
        end
        STEP_REPLICA: begin
          if (replica_done) begin
            step_d      = STEP_FWD_REPLICA;
            fft_start_d = 1'b1;
            fft_cmd_d   = CMD_FWD_REPLICA;
          end
        end
        STEP_FWD_REPLICA: begin
          if (fft_done) begin
            step_d      = STEP_FWD_UPPER;
            fft_start_d = 1'b1;
            fft_cmd_d   = CMD_FWD_UPPER;
          end
        end
        STEP_FWD_UPPER: begin
          if (fft_done) begin
            step_d      = STEP_FWD_LOWER;
            fft_start_d = 1'b1;
            fft_cmd_d   = CMD_FWD_LOWER;
          end
        end
        STEP_FWD_LOWER: begin
          if (fft_done) begin
            step_d       = STEP_SEARCH;
            fft_start_d  = 1'b1;
            fft_cmd_d    = CMD_SEARCH;
            peak_clear_d = 1'b1;
          end
        end
        STEP_SEARCH: begin
          if (fft_done) begin
            step_d       = STEP_CORRELATE;
            corr_start_d = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // unit controls
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      step_q           <= STEP_IDLE;
      abort_q          <= 1'b0;
      capture_start_q  <= 1'b0;
      sideband_start_q <= 1'b0;
      replica_start_q  <= 1'b0;
      fft_start_q      <= 1'b0;
      fft_cmd_q        <= CMD_FWD_REPLICA;
      peak_clear_q     <= 1'b0;
      corr_start_q     <= 1'b0;
    end else begin
      step_q           <= step_d;
      abort_q          <= abort_now | ending_error;
      capture_start_q  <= capture_start_d;
      sideband_start_q <= sideband_start_d;
      replica_start_q  <= replica_start_d;
      fft_start_q      <= fft_start_d;
      peak_clear_q     <= peak_clear_d;
      corr_start_q     <= corr_start_d;
      if (fft_start_d) begin
        fft_cmd_q <= fft_cmd_d;
      end
    end
  end

  assign abort          = abort_q;
  assign capture_start  = capture_start_q;
  assign sideband_start = sideband_start_q;
  assign replica_start  = replica_start_q;
  assign fft_start      = fft_start_q;
  assign fft_cmd        = fft_cmd_q;
  assign peak_clear     = peak_clear_q;
  assign corr_start     = corr_start_q;

  // An abort before the capture is armed also drops the held snapshot, as
  // the phase is already CAPTURE.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      snapshot_held_q <= 1'b0;
    end else if (capture_start_d |
                 (abort_now & ((step_q == STEP_FLUSH) | (step_q == STEP_CAPTURE)))) begin
      snapshot_held_q <= 1'b0;
    end else if ((step_q == STEP_CAPTURE) & capture_done & ~result_now) begin
      snapshot_held_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Result state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      start_tag_q <= 8'd0;
      aborted_q   <= 1'b0;
      failed_q    <= 1'b0;
      searched_q  <= 1'b0;
    end else if (start_accept) begin
      start_tag_q <= tag;
      aborted_q   <= 1'b0;
      failed_q    <= 1'b0;
      searched_q  <= 1'b0;
    end else begin
      if (abort_now) begin
        aborted_q <= 1'b1;
      end
      if (ending_error) begin
        failed_q <= 1'b1;
      end
      if (peak_clear_d) begin
        searched_q <= 1'b1;
      end
    end
  end

  // cycle counters
  always_ff @(posedge clk) begin
    if (!rst_n_q || start_accept) begin
      prepare_cycles_q   <= 24'd0;
      search_cycles_q    <= 24'd0;
      correlate_cycles_q <= 16'd0;
    end else begin
      case (step_q)
        STEP_FILTER, STEP_REPLICA, STEP_FWD_REPLICA, STEP_FWD_UPPER, STEP_FWD_LOWER: begin
          prepare_cycles_q <= prepare_cycles_q + 24'd1;
        end
        STEP_SEARCH: begin
          search_cycles_q <= search_cycles_q + 24'd1;
        end
        STEP_CORRELATE: begin
          correlate_cycles_q <= correlate_cycles_q + 16'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // Unit results are sampled every cycle. They hold still from their pulse
  // on, and no acquisition starts while a result is owed.
  always_ff @(posedge clk) begin
    detected_q       <= detected;
    overflow_q       <= capture_overflow;
    saturated_q      <= power_saturated;
    best_power_q     <= best_power;
    best_delay_q     <= best_delay;
    best_bin_q       <= best_bin;
    best_sum_q       <= best_sum;
    refined_delay_q  <= refined_delay;
    doppler_offset_q <= doppler_offset;
    corr_power_q     <= corr_power;
  end

  // ==========================================================================
  // Response queue
  // ==========================================================================
  always_comb begin
    reply_entry.tag    = tag;
    reply_entry.opcode = opcode;
    reply_entry.error  = error_kind;
    if (error_kind != 3'd0) begin
      reply_entry.kind = REPLY_ERROR;
    end else if (is_status) begin
      reply_entry.kind = REPLY_STATUS;
    end else begin
      reply_entry.kind = REPLY_ACK;
    end
  end

  assign result_entry = '{kind: REPLY_RESULT, tag: 8'd0, opcode: 8'd0, error: 3'd0};

  // Queue entries first, then a result ahead of a reply of the same cycle.
  assign candidate[0]    = queue_q[0];
  assign candidate[1]    = queue_q[1];
  assign candidate[2]    = result_entry;
  assign candidate[3]    = reply_entry;
  assign candidate_valid = {finish & ~start_accept, result_now,
                            queue_count_q == 2'd2, queue_count_q != 2'd0};

  always_comb begin
    order_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      order[i] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      if (candidate_valid[i]) begin
        order[order_count[1:0]] = candidate[i];
        order_count = order_count + 3'd1;
      end
    end
  end

  assign hold_beat = (queue_count_q != 2'd0);

  // m_axis_tready arrives late from its pin. Each register that depends on
  // it is given both outcomes, and the ready selects the last multiplexer.
  assign taken       = m_valid_q & m_axis_tready;
  assign more_beats  = m_result_q & (m_beat_q != 3'd4);
  assign pop_ready   = (~m_valid_q | ~more_beats) & (order_count != 3'd0);
  assign pop_idle    = ~m_valid_q & (order_count != 3'd0);

  assign queue_count_ready = pop_ready ? 2'(order_count - 3'd1) : order_count[1:0];
  assign queue_count_idle  = pop_idle  ? 2'(order_count - 3'd1) : order_count[1:0];
  assign queue_count_d     = m_axis_tready ? queue_count_ready : queue_count_idle;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      queue_count_q <= 2'd0;
      queue_q[0]    <= '0;
      queue_q[1]    <= '0;
    end else begin
      queue_count_q <= queue_count_d;
      if (m_axis_tready ? pop_ready : pop_idle) begin
        queue_q[0] <= order[1];
        queue_q[1] <= order[2];
      end else begin
        queue_q[0] <= order[0];
        queue_q[1] <= order[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      result_owed_q <= 1'b0;
    end else if (result_now) begin
      result_owed_q <= 1'b1;
    end else if (taken & m_result_q & m_last_q) begin
      result_owed_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Response beats
  // ==========================================================================
  always_comb begin
    case (step_q)
      STEP_FLUSH, STEP_CAPTURE:                           phase = PHASE_CAPTURE;
      STEP_FILTER:                                        phase = PHASE_FILTER;
      STEP_REPLICA:                                       phase = PHASE_REPLICA;
      STEP_FWD_REPLICA, STEP_FWD_UPPER, STEP_FWD_LOWER:   phase = PHASE_FORWARD;
      STEP_SEARCH:                                        phase = PHASE_SEARCH;
      STEP_CORRELATE:                                     phase = PHASE_CORRELATE;
      default:                                            phase = PHASE_IDLE;
    endcase
  end

  assign status_fields = {phase, 4'(LANES), slot_valid_q[1], slot_valid_q[0],
                          snapshot_held_q, config_slot_q, first_bin_q, bin_count_q,
                          4'd0, threshold_q};

  // The header can leave in the cycle the acquisition ends, before the flag
  // registers have loaded.
  assign result_flags = {saturated_q & searched_q,
                         overflow_q,
                         failed_q | ending_error,
                         aborted_q | abort_now,
                         detected_q & ~aborted_q & ~failed_q & ~abort_now & ~ending_error};

  always_comb begin
    case (order[0].kind)
      REPLY_ACK:    first_beat = {OP_ACK, order[0].tag, order[0].opcode, 40'd0};
      REPLY_STATUS: first_beat = {OP_STATUS_RSP, order[0].tag, status_fields};
      REPLY_ERROR:  first_beat = {OP_ERROR, order[0].tag, order[0].opcode, 37'd0, order[0].error};
      default:      first_beat = {OP_RESULT, start_tag_q, 43'd0, result_flags};
    endcase
  end

  assign result_empty = aborted_q | failed_q;

  always_comb begin
    case (m_beat_q)
      3'd0:    next_result_beat = {28'd0, doppler_offset_q, refined_delay_q, best_delay_q, best_bin_q};
      3'd1:    next_result_beat = {20'd0, best_sum_q, best_power_q};
      3'd2:    next_result_beat = {correlate_cycles_q, prepare_cycles_q, search_cycles_q};
      default: next_result_beat = {24'd0, corr_power_q};
    endcase
    if (result_empty) begin
      next_result_beat = 64'd0;
    end
  end

  // ==========================================================================
  // Response output register
  // ==========================================================================
  logic        last_ready;
  logic        last_idle;
  logic        result_ready;
  logic        result_idle;
  logic [2:0]  beat_ready;
  logic [2:0]  beat_idle;
  logic [63:0] data_ready;
  logic [63:0] data_idle;

  // outcome with the beat taken
  always_comb begin
    valid_ready  = m_valid_q;
    last_ready   = m_last_q;
    result_ready = m_result_q;
    beat_ready   = m_beat_q;
    data_ready   = m_data_q;
    if (m_valid_q & more_beats) begin
      last_ready = (m_beat_q == 3'd3);
      beat_ready = m_beat_q + 3'd1;
      data_ready = next_result_beat;
    end else if (pop_ready) begin
      valid_ready  = 1'b1;
      last_ready   = (order[0].kind != REPLY_RESULT);
      result_ready = (order[0].kind == REPLY_RESULT);
      beat_ready   = 3'd0;
      data_ready   = first_beat;
    end else if (m_valid_q) begin
      valid_ready  = 1'b0;
      last_ready   = 1'b0;
      result_ready = 1'b0;
    end
  end

  // outcome with the beat held
  always_comb begin
    valid_idle  = m_valid_q;
    last_idle   = m_last_q;
    result_idle = m_result_q;
    beat_idle   = m_beat_q;
    data_idle   = m_data_q;
    if (pop_idle) begin
      valid_idle  = 1'b1;
      last_idle   = (order[0].kind != REPLY_RESULT);
      result_idle = (order[0].kind == REPLY_RESULT);
      beat_idle   = 3'd0;
      data_idle   = first_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      m_valid_q  <= 1'b0;
      m_last_q   <= 1'b0;
      m_result_q <= 1'b0;
      m_beat_q   <= 3'd0;
      m_data_q   <= 64'd0;
    end else begin
      m_valid_q  <= m_axis_tready ? valid_ready  : valid_idle;
      m_last_q   <= m_axis_tready ? last_ready   : last_idle;
      m_result_q <= m_axis_tready ? result_ready : result_idle;
      m_beat_q   <= m_axis_tready ? beat_ready   : beat_idle;
      m_data_q   <= m_axis_tready ? data_ready   : data_idle;
    end
  end

  // Request beats wait while any response is held, so the queue never needs
  // more than two entries.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      tready_q <= 1'b0;
    end else if (m_axis_tready) begin
      tready_q <= ~valid_ready & (queue_count_ready == 2'd0);
    end else begin
      tready_q <= ~valid_idle & (queue_count_idle == 2'd0);
    end
  end

  // Both handshake outputs fall with the reset itself, not a cycle later.
  assign s_axis_tready = tready_q & rst_n;
  assign m_axis_tvalid = m_valid_q & rst_n;
  assign m_axis_tdata  = m_data_q;
  assign m_axis_tlast  = m_last_q;

endmodule
