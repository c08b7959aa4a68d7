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
  localparam int FIRST_TERM   = FIRST_DATA + 1;
  localparam int FIRST_SUM    = FIRST_TERM + 1;
  localparam int LAST_SUM     = FIRST_SUM + CHUNKS - 1;
  localparam int FIRST_PHASE  = FIRST_TERM - 1;
  localparam int FIRST_CHIPS  = FIRST_TERM - 2;
  localparam int RESULT_CYCLE = LAST_REQUEST + 1 + CORR_RESULT;
  localparam int LAST_CYCLE   = RESULT_CYCLE;

  localparam int CODE_WORDS   = 64;

  // batch A squared after the last chunk, batch B one cycle later
  localparam int POWER_B      = LAST_SUM + 2;
  localparam int FINAL_MAX    = RESULT_CYCLE - 1;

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
  logic [23:0]        term_replica [3][2];
  logic signed [17:0] sum_re [27];
  logic signed [17:0] sum_im [27];
  logic               term_flush;

  always_ff @(posedge gated_clk) begin
    if (stop) begin
      term_flush <= 1'b0;
    end else begin
      term_flush <= active && cycle == 11'(LAST_SUM - 1);
    end
  end

  // Rotated terms, one cycle ahead of the adder trees. Each part has a copy
  // of the replica window to keep its fan-out low. All are cleared after the
  // last chunk, so that the trees add nothing while batch B moves.
  always_ff @(posedge gated_clk) begin
    for (int o = 0; o < 3; o++) begin
      for (int i = 0; i < 16; i++) begin
        if (term_flush) begin
          term_re[o][i] <= '0;
          term_im[o][i] <= '0;
        end else begin
          term_re[o][i] <= term_code(sample_word[4 * i +: 4], swap[o][i], negate_re[o][i], opposed[o][i]);
          term_im[o][i] <= term_code(sample_word[4 * i +: 4], ~swap[o][i], negate_im[o][i], ~opposed[o][i]);
        end
      end
      for (int part = 0; part < 2; part++) begin
        term_replica[o][part] <= term_flush ? 24'd0 : replica_window;
      end
    end
  end

  for (genvar o = 0; o < 3; o++) begin : g_offset
    for (genvar d = 0; d < 9; d++) begin : g_delay
      localparam int J = 9 * o + d;
      logic signed [17:0] next_re;
      logic signed [17:0] next_im;
      logic [1:0]         sum_first;
      logic [1:0]         sum_move;

      // each part has its own copy of the controls to keep their fan-out low
      always_ff @(posedge gated_clk) begin
        if (stop) begin
          sum_first <= '0;
        end else begin
          sum_first <= {2{active && cycle == 11'(FIRST_SUM - 1)}};
        end
      end

      if (J < 13) begin : g_move
        always_ff @(posedge gated_clk) begin
          if (stop) begin
            sum_move <= '0;
          end else begin
            sum_move <= {2{active && cycle == 11'(LAST_SUM)}};
          end
        end
      end else begin : g_stay
        assign sum_move = '0;
      end

      // The start value and batch B, which moves into batch A after the last
      // chunk to share the squarers, enter on the accumulator row. That row is
      // early, so the sum register needs no multiplexer of its own.
      always_comb begin
        if (sum_first[0]) begin
          next_re = SUM_START;
        end else if (sum_move[0]) begin
          next_re = sum_re[(J + 14) % 27];
        end else begin
          next_re = sum_re[J];
        end
        if (sum_first[1]) begin
          next_im = SUM_START;
        end else if (sum_move[1]) begin
          next_im = sum_im[(J + 14) % 27];
        end else begin
          next_im = sum_im[J];
        end
        for (int i = 0; i < 16; i++) begin
          next_re = next_re + 18'(term_re[o][i] ^ {4{term_replica[o][0][i + 8 - d]}});
          next_im = next_im + 18'(term_im[o][i] ^ {4{term_replica[o][1][i + 8 - d]}});
        end
      end

      // The sums run freely outside the chunks, where their value is not used.
      always_ff @(posedge gated_clk) begin
        sum_re[J] <= next_re;
        sum_im[J] <= next_im;
      end
    end
  end

  // ==========================================================================
  // Powers
  // ==========================================================================
  // Fourteen squarer pairs take batch A (0 to 13), then batch B (14 to 26),
  // in two stages: the squares, then their sum and the first comparison.
  // Powers are kept as a quarter, because every sum is even. A sum stays
  // within 9 x 16,384 / 2 = 73,728, so each square fits 33 bits. Bit 1 of a
  // square is always zero and is not stored. The squares are packed words,
  // because readers join the rows of an unpacked array with constant
  // indexes in different ways, and the register names then no longer pair.
  logic [13:0][31:0] square_re;
  logic [13:0][31:0] square_im;
  logic        batch_b;

  always_ff @(posedge gated_clk) begin
    for (int u = 0; u < 14; u++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [32:0] real_square;
      logic [32:0] imag_square;
      /* verilator lint_on UNUSEDSIGNAL */
      real_square  = 33'(sum_re[u] * sum_re[u]);
      imag_square  = 33'(sum_im[u] * sum_im[u]);
      square_re[u] <= {real_square[32:2], real_square[0]};
      square_im[u] <= {imag_square[32:2], imag_square[0]};
    end
    batch_b <= (cycle == 11'(POWER_B));
  end

  function automatic logic [33:0] square_of(input logic [31:0] stored);
    return {1'b0, stored[31:1], 1'b0, stored[0]};
  endfunction

  // index 9 (o + 1) + d to offset code and delay
  function automatic logic [5:0] place(input logic [4:0] index);
    if (index >= 5'd18) begin
      return {2'd1, 4'(index - 5'd18)};
    end else if (index >= 5'd9) begin
      return {2'd0, 4'(index - 5'd9)};
    end
    return {2'd3, 4'(index)};
  endfunction

  // refined delay of each delay index, ready before the comparisons
  logic [13:0] delay_choice [9];

  always_comb begin
    for (int d = 0; d < 9; d++) begin
      delay_choice[d] = delay_base + 14'(d);
    end
  end

  // pairs of squarers, 14 to 7
  logic [33:0] level_value [7];
  logic [1:0]  level_offset [7];
  logic [13:0] level_delay [7];

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 7; p++) begin
      logic [33:0] lower;
      logic [33:0] upper;
      logic [4:0]  index;
      logic [1:0]  offset;
      logic [3:0]  delay;
      lower = square_of(square_re[2 * p]) + square_of(square_im[2 * p]);
      upper = square_of(square_re[2 * p + 1]) + square_of(square_im[2 * p + 1]);
      if (batch_b && p == 6) begin
        upper = '0;
      end
      index = batch_b ? 5'(2 * p + 14) : 5'(2 * p);
      if (upper > lower) begin
        level_value[p] <= upper;
        index = index + 5'd1;
      end else begin
        level_value[p] <= lower;
      end
      {offset, delay} = place(index);
      level_offset[p] <= offset;
      level_delay[p]  <= delay_choice[(delay > 4'd8) ? 4'd8 : delay];
    end
  end

  // ==========================================================================
  // Maximum
  // ==========================================================================
  // Every pair of the seven entries is compared once, and the same results
  // pick the best of batch A and, a cycle later, the winner of batch B. An
  // entry wins a tie only against later ones, and batch A against batch B.
  logic        greater [7][7];
  logic        level_win [7];
  logic        above_best [7];
  logic        best_win;
  logic [33:0] best_value;
  logic [1:0]  best_offset;
  logic [13:0] best_delay;

  always_comb begin
    for (int c = 0; c < 7; c++) begin
      for (int l = 0; l < 7; l++) begin
        greater[c][l] = (l < c) && level_value[c] > level_value[l];
      end
    end
    best_win = 1'b1;
    for (int c = 0; c < 7; c++) begin
      level_win[c] = 1'b1;
      for (int l = 0; l < 7; l++) begin
        if (l < c && !greater[c][l]) begin
          level_win[c] = 1'b0;
        end
        if (l > c && greater[l][c]) begin
          level_win[c] = 1'b0;
        end
      end
      above_best[c] = level_value[c] > best_value;
      if (above_best[c]) begin
        best_win = 1'b0;
      end
    end
  end

  // best of batch A
  always_ff @(posedge gated_clk) begin
    logic [33:0] value;
    logic [15:0] place_code;
    value      = '0;
    place_code = '0;
    for (int c = 0; c < 7; c++) begin
      value      = value | (level_win[c] ? level_value[c] : 34'd0);
      place_code = place_code | (level_win[c] ? {level_offset[c], level_delay[c]} : 16'd0);
    end
    best_value <= value;
    {best_offset, best_delay} <= place_code;
  end

  // best of A against the winner of B
  logic [33:0] win_value;
  logic [1:0]  win_offset;
  logic [13:0] win_delay;

  always_comb begin
    win_value = best_win ? best_value : 34'd0;
    {win_offset, win_delay} = best_win ? {best_offset, best_delay} : 16'd0;
    for (int c = 0; c < 7; c++) begin
      if (level_win[c] && above_best[c]) begin
        win_value = win_value | level_value[c];
        {win_offset, win_delay} = {win_offset, win_delay} | {level_offset[c], level_delay[c]};
      end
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
      refined_delay  <= win_delay;
      doppler_offset <= win_offset;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The wrapper registers each request once, so the macro reads the last word
  // one cycle after the request. The result must follow that read within 12
  // cycles, because the sequencer adds one before the RESULT header and the
  // header may leave at most 13 cycles after the read. The unit leaves active
  // only after its result or an abort.
  logic last_request;

  assign last_request = snap_req_en && snap_req_addr == 8'(WORDS - 1);

  /* verilator lint_off TICKCOUNT */
  assert property (@(posedge clk) disable iff (reset)
                   $past(last_request, 13) |-> result_valid || !active);
  /* verilator lint_on TICKCOUNT */

endmodule
