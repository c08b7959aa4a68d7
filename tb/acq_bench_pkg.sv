// ============================================================================
// acq_bench_pkg.sv : testbench constants and packet helpers
// ============================================================================

// FFT lanes and correlator samples a cycle of the design under test
`ifndef ACQ_LANES
`define ACQ_LANES 4
`endif
`ifndef ACQ_CORR_SAMPLES
`define ACQ_CORR_SAMPLES 16
`endif

package acq_bench_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int LANES          = `ACQ_LANES;
  localparam int CORR_SAMPLES   = `ACQ_CORR_SAMPLES;
  localparam int SNAPSHOT_BYTES = 8192;
  localparam int SNAPSHOT_WORDS = 256;
  localparam int WORD_SAMPLES   = 64;
  localparam int CODE_BEATS     = 64;
  localparam int RESULT_BEATS   = 5;

  // ==========================================================================
  // Acquisition timing in core cycles
  // ==========================================================================
  localparam int T_S       = 4096 / LANES + 32;
  localparam int T_B       = 12 * T_S + 16;
  localparam int T_F       = 4096 + 32;
  localparam int T_R       = 512 + 32;
  localparam int T_FORWARD = 3 * 6 * T_S;
  localparam int T_PREPARE = T_F + T_R + T_FORWARD;
  localparam int T_ARM     = 2;
  localparam int ARM_EDGES = 8;

  // correlator, counted from the first cycle of CORRELATE
  localparam int T_WORD       = WORD_SAMPLES / CORR_SAMPLES;
  localparam int T_FIRST_READ = 17;
  localparam int T_L          = T_FIRST_READ + (SNAPSHOT_WORDS - 1) * T_WORD;
  localparam int T_RESULT     = 13;
  localparam int T_CORRELATE  = T_L + T_RESULT;

  // An ABORT from this cycle on no longer marks the RESULT aborted.
  localparam int T_ABORT_LATE = T_L + 11;

  // front-end clock of the specification, in ns
  localparam real FE_PERIOD = 15.258;

  // limits of the specification
  localparam int BIN_LANE_LIMIT     = 54000;
  localparam int CORR_LATENCY_LIMIT = 13;

  // ==========================================================================
  // Opcodes, error kinds and phases
  // ==========================================================================
  localparam logic [7:0] OP_CODE_LOAD = 8'h01;
  localparam logic [7:0] OP_CONFIG    = 8'h02;
  localparam logic [7:0] OP_START     = 8'h03;
  localparam logic [7:0] OP_STATUS    = 8'h04;
  localparam logic [7:0] OP_ABORT     = 8'h05;
  localparam logic [7:0] OP_ACK       = 8'h80;
  localparam logic [7:0] OP_RESULT    = 8'h81;
  localparam logic [7:0] OP_STATE     = 8'h82;
  localparam logic [7:0] OP_ERROR     = 8'h83;

  localparam logic [7:0] ERR_UNKNOWN      = 8'd1;
  localparam logic [7:0] ERR_LENGTH       = 8'd2;
  localparam logic [7:0] ERR_BUSY         = 8'd3;
  localparam logic [7:0] ERR_SLOT_INVALID = 8'd4;
  localparam logic [7:0] ERR_BAD_CONFIG   = 8'd5;
  localparam logic [7:0] ERR_NO_SNAPSHOT  = 8'd6;

  localparam logic [3:0] PHASE_IDLE      = 4'd0;
  localparam logic [3:0] PHASE_CAPTURE   = 4'd1;
  localparam logic [3:0] PHASE_FILTER    = 4'd2;
  localparam logic [3:0] PHASE_REPLICA   = 4'd3;
  localparam logic [3:0] PHASE_FORWARD   = 4'd4;
  localparam logic [3:0] PHASE_SEARCH    = 4'd5;
  localparam logic [3:0] PHASE_CORRELATE = 4'd6;

  // result flags in beat 0
  localparam int         FLAG_DETECTED = 0;
  localparam logic [4:0] FLAGS_ABORTED = 5'b00010;
  localparam logic [4:0] FLAGS_CAPTURE = 5'b00100;

  // ==========================================================================
  // Block state as STATUS reports it
  // ==========================================================================
  typedef struct packed {
    logic [3:0]  phase;
    logic        slot1_valid;
    logic        slot0_valid;
    logic        snapshot;
    logic        slot;
    logic [7:0]  first_bin;
    logic [7:0]  bin_count;
    logic [15:0] threshold;
  } state_t;

  localparam state_t STATE_RESET = '{
    phase:       PHASE_IDLE,
    slot1_valid: 1'b0,
    slot0_valid: 1'b0,
    snapshot:    1'b0,
    slot:        1'b0,
    first_bin:   8'hEC,
    bin_count:   8'd41,
    threshold:   16'h0C00
  };

  // ==========================================================================
  // Bench types
  // ==========================================================================
  typedef struct {
    logic [63:0] beat [RESULT_BEATS];
    int          length;
    longint      offer_cycle;
    longint      end_cycle;
  } response_t;

  typedef enum int {FE_IDLE, FE_JUNK, FE_WAIT, FE_STREAM} fe_mode_t;

  typedef struct {
    longint     sent;
    logic [7:0] tag;
  } probe_t;

  typedef struct {
    logic [63:0] word;
    logic [63:0] mask;
    bit          result;
  } expected_t;

  // response bits that the packet tables define
  localparam logic [63:0] MASK_ACK    = 64'hFFFF_FF00_0000_0000;
  localparam logic [63:0] MASK_ERROR  = 64'hFFFF_FF00_0000_00FF;
  localparam logic [63:0] MASK_STATE  = 64'hFFFF_FFFF_FFF0_FFFF;
  localparam logic [63:0] MASK_RESULT = 64'hFFFF_FFFF_FFFF_FFFF;

  // ==========================================================================
  // Test vectors
  // ==========================================================================
  class test_case;
    string       name;
    logic [7:0]  snap [SNAPSHOT_BYTES];
    logic [63:0] code [CODE_BEATS];
    logic [63:0] config_word;
    logic [63:0] result [RESULT_BEATS];
    int          injected_delay;
    bit          noise_only;

    function int bin_count();
      return int'(config_word[23:16]);
    endfunction

    function logic slot();
      return config_word[0];
    endfunction
  endclass

  // ==========================================================================
  // Request headers
  // ==========================================================================
  function automatic logic [63:0] header(logic [7:0] opcode, logic [7:0] tag, logic [47:0] fields);
    return {opcode, tag, fields};
  endfunction

  function automatic logic [63:0] config_header(logic [7:0] tag, logic slot, logic [7:0] first_bin,
                                                logic [7:0] bin_count, logic [15:0] threshold);
    return header(OP_CONFIG, tag, {8'h00, threshold, bin_count, first_bin, 7'd0, slot});
  endfunction

  function automatic logic [63:0] retag(logic [63:0] word, logic [7:0] tag);
    logic [63:0] retagged;
    retagged = word;
    retagged[55:48] = tag;
    return retagged;
  endfunction

  // ==========================================================================
  // Response fields
  // ==========================================================================
  function automatic logic [63:0] counters_word(int bin_total);
    logic [63:0] word;
    word = '0;
    word[23:0]  = 24'(bin_total * T_B);
    word[47:24] = 24'(T_PREPARE);
    word[63:48] = 16'(T_CORRELATE);
    return word;
  endfunction

  function automatic logic [63:0] result_header(logic [7:0] tag, logic [4:0] flags);
    return {OP_RESULT, tag, 43'd0, flags};
  endfunction

  function automatic string state_text(state_t state);
    return $sformatf("phase %0d slots %0d%0d snapshot %0d slot %0d first %0d count %0d threshold %h",
                     state.phase, state.slot1_valid, state.slot0_valid, state.snapshot, state.slot,
                     $signed(state.first_bin), state.bin_count, state.threshold);
  endfunction

  function automatic state_t state_from_word(logic [63:0] word);
    state_t state;
    state.phase       = word[47:44];
    state.slot1_valid = word[39];
    state.slot0_valid = word[38];
    state.snapshot    = word[37];
    state.slot        = word[36];
    state.first_bin   = word[35:28];
    state.bin_count   = word[27:20];
    state.threshold   = word[15:0];
    return state;
  endfunction

  function automatic string result_text(logic [63:0] beat [RESULT_BEATS]);
    return $sformatf("flags %b bin %0d coarse %0d refined %0d offset %0d peak %0d sum %0d search %0d prepare %0d correlate %0d power %0d",
                     beat[0][4:0], $signed(beat[1][7:0]), beat[1][19:8], beat[1][33:20], beat[1][35:34],
                     beat[2][15:0], beat[2][43:16], beat[3][23:0], beat[3][47:24], beat[3][63:48],
                     beat[4][39:0]);
  endfunction

  // circular distance on the 16,384 quarter-chip code period
  function automatic int delay_distance(int a, int b);
    int d;
    d = (a - b) % 16384;
    if (d < 0) d += 16384;
    if (d > 8192) d = 16384 - d;
    return d;
  endfunction

endpackage
