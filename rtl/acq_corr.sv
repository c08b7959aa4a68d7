// ============================================================================
// acq_corr.sv : 27 time-domain correlators with power maximum
// ============================================================================

module acq_corr
  import acq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         abort,
  input  logic         slot,
  input  logic [11:0]  coarse_delay,
  input  logic [7:0]   bin,
  output logic         result_valid,
  output logic [13:0]  refined_delay,
  output logic [1:0]   doppler_offset,
  output logic [39:0]  power,
  output logic         snap_req_en,
  output logic [7:0]   snap_req_addr,
  input  logic [255:0] snap_rdata,
  output logic         code_req_en,
  output logic [6:0]   code_req_addr,
  input  logic [63:0]  code_rdata
);

  // ==========================================================================
  // Schedule in cycles after start
  // ==========================================================================
  localparam int WORDS        = RAW_SAMPLES / 64;
  localparam int CHUNKS       = RAW_SAMPLES / 16;
  localparam int LAST_REQUEST = CORR_FIRST_READ + CORR_READ_STEP * (WORDS - 1);
  localparam int FIRST_DATA   = CORR_FIRST_READ + 3;
  localparam int FIRST_SUM    = FIRST_DATA + 1;
  localparam int LAST_SUM     = FIRST_SUM + CHUNKS - 1;
  localparam int FIRST_PHASE  = FIRST_SUM - 1;
  localparam int FIRST_CHIPS  = FIRST_SUM - 2;
  localparam int RESULT_CYCLE = LAST_REQUEST + 1 + CORR_RESULT;
  localparam int LAST_CYCLE   = RESULT_CYCLE;

  localparam int CODE_WORDS   = 64;

  // batch A squared after the last chunk, batch B one cycle later
  localparam int POWER_B      = LAST_SUM + 2;
  localparam int FINAL_MAX    = LAST_SUM + 4;

  // replica phase in 1/4096 chip: sample m sits at m x 1023
  localparam logic [23:0] PHASE_WRAP = 24'(RAW_SAMPLES * (CODE_CHIPS / 4));
  localparam logic [23:0] PHASE_STEP = 24'(16 * (CODE_CHIPS / 4));

  // a chunk adds 16 codes (term + 15) / 2, which is 120 above half its terms
  localparam logic signed [17:0] SUM_START = -18'(120 * CHUNKS);

  // ==========================================================================
  // Reset and clock gate
  // ==========================================================================
  logic rst_q;
  logic reset;
  logic active;
  logic gated_clk;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = ~rst_q;

  acq_icg u_icg (
    .clk         (clk),
    .enable      (start | active | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  logic [10:0] cycle;
  logic        stop;

  assign stop = reset | abort;

  always_ff @(posedge gated_clk) begin
    if (stop) begin
      active <= 1'b0;
      cycle  <= '0;
    end else if (start) begin
      active <= 1'b1;
      cycle  <= 11'd1;
    end else if (active && cycle == 11'(LAST_CYCLE)) begin
      active <= 1'b0;
      cycle  <= '0;
    end else if (active) begin
      cycle  <= cycle + 11'd1;
    end
  end

  // captured parameters
  logic              slot_q;
  logic [11:0]       coarse_q;
  logic signed [7:0] bin_q;
  logic [13:0]       delay_base;
  logic [13:0]       first_sample;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      slot_q   <= slot;
      coarse_q <= coarse_delay;
      bin_q    <= bin;
    end
    delay_base   <= {coarse_q, 2'b00} - 14'd4;
    first_sample <= 14'd0 - 14'd12 - {coarse_q, 2'b00};
  end

  // ==========================================================================
  // Snapshot requests and sample word
  // ==========================================================================
  logic         snap_request;
  logic [255:0] sample_word;

  assign snap_request = active && cycle >= 11'(CORR_FIRST_READ - 1) && cycle <= 11'(LAST_REQUEST - 1)
                        && cycle[1:0] == 2'((CORR_FIRST_READ - 1) % CORR_READ_STEP);

  always_ff @(posedge gated_clk) begin
    if (stop || !snap_request) begin
      snap_req_en   <= 1'b0;
      snap_req_addr <= '0;
    end else begin
      snap_req_en   <= 1'b1;
      snap_req_addr <= 8'(cycle[10:2] - 9'(CORR_FIRST_READ / 4 - 1));
    end
  end

  // read data is taken once a word and shifted one chunk a cycle
  always_ff @(posedge gated_clk) begin
    if (cycle[1:0] == 2'(FIRST_DATA % CORR_READ_STEP)) begin
      sample_word <= snap_rdata;
    end else begin
      sample_word <= {64'd0, sample_word[255:64]};
    end
  end

  // ==========================================================================
  // Replica chips
  // ==========================================================================
  logic [23:0]  code_phase;
  logic [23:0]  code_phase_step;
  logic [23:0]  code_phase_next;
  logic [5:0]   chip_word;
  logic [63:0]  chips_current;
  logic [3:0]   chips_ahead;
  logic [67:0]  chip_stream;
  logic [7:0]   chip_window;
  logic [15:0]  replica_new;
  logic [23:0]  replica_window;
  logic         replica_run;
  logic         chip_advance;
  logic [3:0]   code_pending;
  logic         code_request;
  logic [5:0]   code_request_word;

  assign replica_run = active && cycle >= 11'(FIRST_CHIPS) && cycle <= 11'(FIRST_CHIPS + CHUNKS);

  assign code_phase_step = code_phase + PHASE_STEP;
  assign code_phase_next = (code_phase_step >= PHASE_WRAP) ? code_phase_step - PHASE_WRAP
                                                           : code_phase_step;

  assign chip_advance = replica_run && code_phase_next[23:18] != chip_word;

  // The next code word waits in the read register until the window moves
  // onto it, and only its first chips are copied ahead of that. The last
  // code word holds only 60 chips, so chip 0 of word 0 follows at bit 60.
  assign chip_stream = (chip_word == 6'(CODE_WORDS - 1)) ? {4'd0, chips_ahead, chips_current[59:0]}
                                                         : {chips_ahead, chips_current};
  assign chip_window = {3'd0, chip_stream[{1'b0, code_phase[17:12]} +: 5]};

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [3:0] offset;
      offset = 4'(({3'd0, code_phase[11:0]} + 15'(j * (CODE_CHIPS / 4))) >> 11);
      replica_new[j] = chip_window[offset[3:1]] ^ offset[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cycle == 11'd2) begin
      code_phase <= ({first_sample, 10'd0}) - {10'd0, first_sample};
    end else if (replica_run) begin
      code_phase <= code_phase_next;
    end

    if (cycle == 11'd3) begin
      chip_word <= code_phase[23:18];
    end else if (chip_advance) begin
      chip_word <= code_phase_next[23:18];
    end

    if (cycle == 11'd7 || chip_advance) begin
      chips_current <= code_rdata;
    end

    if (code_pending[3]) begin
      chips_ahead <= code_rdata[3:0];
    end

    replica_window <= {replica_new, replica_window[23:16]};
  end

  // first two words at the start, then one word ahead of each advance
  always_comb begin
    code_request      = 1'b0;
    code_request_word = code_phase[23:18];
    if (active && cycle == 11'd3) begin
      code_request = 1'b1;
    end else if (active && cycle == 11'd4) begin
      code_request      = 1'b1;
      code_request_word = chip_word + 6'd1;
    end else if (chip_advance) begin
      code_request      = 1'b1;
      code_request_word = code_phase_next[23:18] + 6'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stop || !code_request) begin
      code_req_en   <= 1'b0;
      code_req_addr <= '0;
    end else begin
      code_req_en   <= 1'b1;
      code_req_addr <= {slot_q, code_request_word};
    end

    if (stop) begin
      code_pending <= '0;
    end else begin
      code_pending <= {code_pending[2:0], code_request && !(cycle == 11'd3)};
    end
  end

  // ==========================================================================
  // Carrier phases
  // ==========================================================================
  // Phase top bits follow from a 14-bit count, because the step is
  // k x 2^18 + o x (2^18 - 1) / 3 and n stays below 2^14:
  // o = 0 gives n k, o = +1 gives n k + ceil(n/3) - 1 (0 at n = 0),
  // o = -1 gives n k - ceil(n/3).
  logic [13:0]       phase_base [3];
  logic [1:0]        third;
  logic [11:0]       lane_step [1:15];
  logic [11:0]       lane_sum;
  logic              swap [3][16];
  logic              negate_re [3][16];
  logic              negate_im [3][16];
  logic              opposed [3][16];
  logic              phase_run;
  logic [13:0]       chunk_step;

  assign phase_run  = active && cycle >= 11'(FIRST_PHASE);
  assign chunk_step = {{2{bin_q[7]}}, bin_q, 4'd0};

  always_ff @(posedge gated_clk) begin
    if (start) begin
      lane_sum <= '0;
    end else if (cycle >= 11'd1 && cycle <= 11'd15) begin
      lane_sum      <= lane_sum + {{4{bin_q[7]}}, bin_q};
      lane_step[15] <= lane_sum + {{4{bin_q[7]}}, bin_q};
      for (int i = 1; i < 15; i++) begin
        lane_step[i] <= lane_step[i + 1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      phase_base[0] <= 14'd0;
      phase_base[1] <= 14'd0;
      phase_base[2] <= 14'h3fff;
      third         <= 2'd0;
    end else if (phase_run) begin
      phase_base[0] <= phase_base[0] + chunk_step - 14'd5 - 14'(third == 2'd2);
      phase_base[1] <= phase_base[1] + chunk_step;
      phase_base[2] <= phase_base[2] + chunk_step + 14'd5 + 14'(third == 2'd2);
      third         <= (third == 2'd2) ? 2'd0 : third + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 16; i++) begin
      logic [13:0] step;
      logic [2:0]  ceiling;
      logic [2:0]  phase [3];
      step    = '0;
      if (i > 0) begin
        step = {{2{lane_step[i][11]}}, lane_step[i]};
      end
      ceiling = 3'((5'(third) + 5'(i) + 5'd2) / 5'd3);
      phase[0] = 3'((phase_base[0] + step - 14'(ceiling)) >> 11);
      phase[1] = 3'((phase_base[1] + step) >> 11);
      phase[2] = 3'((phase_base[2] + step + 14'(ceiling)) >> 11);
      if (cycle == 11'(FIRST_PHASE) && i == 0) begin
        phase[2] = 3'd0;
      end
      for (int o = 0; o < 3; o++) begin
        swap[o][i]      <= phase[o][0] ^ phase[o][1];
        negate_re[o][i] <= phase[o][2] ^ (phase[o][0] & phase[o][1]);
        negate_im[o][i] <= phase[o][2] ^ phase[o][1] ^ (phase[o][0] & ~phase[o][1]);
        opposed[o][i]   <= phase[o][1];
      end
    end
  end

  // ==========================================================================
  // Correlators
  // ==========================================================================
  // Each part of x (cos - j sin) has the form 2a + b, where a and b are the
  // sample's I and Q in an order and with signs set by the phase. The part is
  // odd, so (2a + b + 15) / 2 fits four bits, and negation only inverts it.
  function automatic logic [3:0] term_code(input logic [3:0] sample, input logic order,
                                           input logic negate, input logic opposite);
    logic       first_sign;
    logic       first_large;
    logic       second_large;
    logic       signs_differ;
    logic [3:0] code;
    first_large  = order ? sample[3] : sample[1];
    second_large = order ? sample[1] : sample[3];
    first_sign   = (order ? sample[2] : sample[0]) ^ negate;
    signs_differ = sample[0] ^ sample[2] ^ opposite;
    case ({signs_differ, first_large, second_large})
      3'b000:  code = 4'd9;
      3'b001:  code = 4'd10;
      3'b010:  code = 4'd11;
      3'b011:  code = 4'd12;
      3'b100:  code = 4'd8;
      3'b101:  code = 4'd7;
      3'b110:  code = 4'd10;
      default: code = 4'd9;
    endcase
    return code ^ {4{first_sign}};
  endfunction

  logic [3:0]         term_re [3][16];
  logic [3:0]         term_im [3][16];
  logic signed [17:0] sum_re [27];
  logic signed [17:0] sum_im [27];
  logic               sum_clear;
  logic               sum_move;

  always_ff @(posedge gated_clk) begin
    if (stop) begin
      sum_clear <= 1'b0;
      sum_move  <= 1'b0;
    end else begin
      sum_clear <= active && cycle == 11'(FIRST_SUM - 2);
      sum_move  <= active && cycle == 11'(LAST_SUM);
    end
  end

  always_comb begin
    for (int o = 0; o < 3; o++) begin
      for (int i = 0; i < 16; i++) begin
        term_re[o][i] = term_code(sample_word[4 * i +: 4], swap[o][i], negate_re[o][i], opposed[o][i]);
        term_im[o][i] = term_code(sample_word[4 * i +: 4], ~swap[o][i], negate_im[o][i], ~opposed[o][i]);
      end
    end
  end

  for (genvar o = 0; o < 3; o++) begin : g_offset
    for (genvar d = 0; d < 9; d++) begin : g_delay
      localparam int J = 9 * o + d;
      logic signed [17:0] next_re;
      logic signed [17:0] next_im;

      always_comb begin
        next_re = sum_re[J];
        next_im = sum_im[J];
        for (int i = 0; i < 16; i++) begin
          next_re = next_re + 18'(term_re[o][i] ^ {4{replica_window[i + 8 - d]}});
          next_im = next_im + 18'(term_im[o][i] ^ {4{replica_window[i + 8 - d]}});
        end
      end

      // The sums run freely outside the chunks, where their value is not used.
      // Batch B moves into batch A after the last chunk to share the squarers.
      always_ff @(posedge gated_clk) begin
        if (sum_clear) begin
          sum_re[J] <= SUM_START;
          sum_im[J] <= SUM_START;
        end else if (sum_move && J < 13) begin
          sum_re[J] <= sum_re[(J + 14) % 27];
          sum_im[J] <= sum_im[(J + 14) % 27];
        end else begin
          sum_re[J] <= next_re;
          sum_im[J] <= next_im;
        end
      end
    end
  end

  // ==========================================================================
  // Powers and maximum
  // ==========================================================================
  // Fourteen squarers take batch A (0 to 13), then batch B (14 to 26).
  // Powers are kept as a quarter, because every sum is even.
  logic [33:0] quarter_power [14];
  logic        batch_b;

  always_ff @(posedge gated_clk) begin
    for (int u = 0; u < 14; u++) begin
      quarter_power[u] <= 34'(sum_re[u] * sum_re[u]) + 34'(sum_im[u] * sum_im[u]);
    end
    batch_b <= (cycle == 11'(POWER_B));
  end

  // 14 to 4, shared by both batches
  logic [33:0] level_value [7];
  logic [3:0]  level_unit [7];
  logic [33:0] group_value [4];
  logic [3:0]  group_unit [4];

  always_comb begin
    for (int p = 0; p < 7; p++) begin
      logic [33:0] upper;
      upper = (batch_b && p == 6) ? 34'd0 : quarter_power[2 * p + 1];
      if (upper > quarter_power[2 * p]) begin
        level_value[p] = upper;
        level_unit[p]  = 4'(2 * p + 1);
      end else begin
        level_value[p] = quarter_power[2 * p];
        level_unit[p]  = 4'(2 * p);
      end
    end
    for (int p = 0; p < 3; p++) begin
      if (level_value[2 * p + 1] > level_value[2 * p]) begin
        group_value[p] = level_value[2 * p + 1];
        group_unit[p]  = level_unit[2 * p + 1];
      end else begin
        group_value[p] = level_value[2 * p];
        group_unit[p]  = level_unit[2 * p];
      end
    end
    group_value[3] = level_value[6];
    group_unit[3]  = level_unit[6];
  end

  logic [33:0] candidate_value [4];
  logic [3:0]  candidate_unit [4];

  always_ff @(posedge gated_clk) begin
    candidate_value <= group_value;
    candidate_unit  <= group_unit;
  end

  // 4 to 1 for batch A
  logic [33:0] best_value;
  logic [3:0]  best_unit;

  always_ff @(posedge gated_clk) begin
    logic [33:0] low_value;
    logic [3:0]  low_unit;
    logic [33:0] high_value;
    logic [3:0]  high_unit;
    if (candidate_value[1] > candidate_value[0]) begin
      low_value = candidate_value[1];
      low_unit  = candidate_unit[1];
    end else begin
      low_value = candidate_value[0];
      low_unit  = candidate_unit[0];
    end
    if (candidate_value[3] > candidate_value[2]) begin
      high_value = candidate_value[3];
      high_unit  = candidate_unit[3];
    end else begin
      high_value = candidate_value[2];
      high_unit  = candidate_unit[2];
    end
    if (high_value > low_value) begin
      best_value <= high_value;
      best_unit  <= high_unit;
    end else begin
      best_value <= low_value;
      best_unit  <= low_unit;
    end
  end

  // Final choice among the best of A and the four of B, compared all at once.
  // Entries are in index order, so an entry wins a tie only against later ones.
  logic [33:0] final_value [5];
  logic [4:0]  final_index [5];
  logic [4:0]  final_win;
  logic [33:0] win_value;
  logic [4:0]  win_index;
  logic [1:0]  win_offset;
  logic [3:0]  win_delay;

  always_comb begin
    final_value[0] = best_value;
    final_index[0] = {1'b0, best_unit};
    for (int c = 0; c < 4; c++) begin
      final_value[c + 1] = candidate_value[c];
      final_index[c + 1] = 5'(candidate_unit[c]) + 5'd14;
    end
    for (int c = 0; c < 5; c++) begin
      final_win[c] = 1'b1;
      for (int l = 0; l < 5; l++) begin
        if (l < c && !(final_value[c] > final_value[l])) begin
          final_win[c] = 1'b0;
        end
        if (l > c && final_value[l] > final_value[c]) begin
          final_win[c] = 1'b0;
        end
      end
    end
    win_value = '0;
    win_index = '0;
    for (int c = 0; c < 5; c++) begin
      win_value = win_value | (final_win[c] ? final_value[c] : 34'd0);
      win_index = win_index | (final_win[c] ? final_index[c] : 5'd0);
    end
    if (win_index >= 5'd18) begin
      win_offset = 2'd1;
      win_delay  = 4'(win_index - 5'd18);
    end else if (win_index >= 5'd9) begin
      win_offset = 2'd0;
      win_delay  = 4'(win_index - 5'd9);
    end else begin
      win_offset = 2'd3;
      win_delay  = 4'(win_index);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stop) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= active && cycle == 11'(FINAL_MAX);
    end

    if (active && cycle == 11'(FINAL_MAX)) begin
      power          <= {4'd0, win_value, 2'b00};
      refined_delay  <= delay_base + 14'(win_delay);
      doppler_offset <= win_offset;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The wrapper registers each request once, so the macro reads the last word
  // one cycle after the request and 13 cycles before the check below. The
  // unit leaves active only after its result or an abort.
  logic last_request;

  assign last_request = snap_req_en && snap_req_addr == 8'(WORDS - 1);

  /* verilator lint_off TICKCOUNT */
  assert property (@(posedge clk) disable iff (reset)
                   $past(last_request, 14) |-> result_valid || !active);
  /* verilator lint_on TICKCOUNT */

endmodule
