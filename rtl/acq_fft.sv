// ============================================================================
// acq_fft.sv : radix-4 FFT engine and Doppler search
// ============================================================================

module acq_fft
  import acq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              abort,
  input  logic [1:0]        cmd,
  input  logic [7:0]        first_bin,
  input  logic [7:0]        bin_count,
  output logic              done,
  output logic [1:0]        specu_req_en,
  output logic [1:0]        specu_req_we,
  output logic [1:0][7:0]   specu_req_addr,
  output logic [1:0][255:0] specu_req_wdata,
  input  logic [1:0][255:0] specu_rdata,
  output logic [1:0]        specl_req_en,
  output logic [1:0]        specl_req_we,
  output logic [1:0][7:0]   specl_req_addr,
  output logic [1:0][255:0] specl_req_wdata,
  input  logic [1:0][255:0] specl_rdata,
  output logic [1:0]        work_req_en,
  output logic [1:0]        work_req_we,
  output logic [1:0][7:0]   work_req_addr,
  output logic [1:0][255:0] work_req_wdata,
  input  logic [1:0][255:0] work_rdata,
  output logic              replica_req_en,
  output logic              replica_req_we,
  output logic [7:0]        replica_req_addr,
  output logic [255:0]      replica_req_wdata,
  input  logic [255:0]      replica_rdata,
  output logic              power_req_en,
  output logic              power_req_we,
  output logic [7:0]        power_req_addr,
  output logic [255:0]      power_req_wdata,
  input  logic [255:0]      power_rdata,
  output logic              peak_bin_start,
  output logic [7:0]        peak_bin,
  output logic              peak_valid,
  output logic [3:0][15:0]  peak_power,
  output logic [3:0][11:0]  peak_delay,
  output logic              peak_bin_end,
  output logic              power_saturated
);

  // ==========================================================================
  // Build checks
  // ==========================================================================
  // The datapath completes one radix-4 butterfly a cycle on 4,096 points,
  // the twiddle table holds 12-bit fractions, and the rounding supports
  // stage shifts of 1 and 2. Other settings stop elaboration on a module
  // that does not exist.
  function automatic logic settings_supported();
    if (POINTS != 4096 || TWIDDLE_BITS != 12) return 1'b0;
    for (int s = 0; s < 6; s++) begin
      if (!(SHIFT_SIDEBAND[s] inside {3'd1, 3'd2})) return 1'b0;
      if (!(SHIFT_REPLICA[s] inside {3'd1, 3'd2})) return 1'b0;
      if (!(SHIFT_INVERSE[s] inside {3'd1, 3'd2})) return 1'b0;
    end
    return 1'b1;
  endfunction

  if (LANES != 4) begin : g_lanes_unsupported
    acq_fft_lanes_unsupported u_stop ();
  end

  if (!settings_supported()) begin : g_settings_unsupported
    acq_fft_settings_unsupported u_stop ();
  end

  // ==========================================================================
  // Reset and clock gate
  // ==========================================================================
  logic unit_rst_n;
  logic busy;
  logic gated_clk;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  acq_icg u_icg (
    .clk         (clk),
    .enable      (busy | start | ~unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Stage settings
  // ==========================================================================
  typedef struct packed {
    logic        forward;
    logic [2:0]  step;
    logic        stride_wide;
    logic        stride_four;
    logic        stride_one;
    logic [2:0]  insert;
    logic        shift_two;
    logic        source_work;
    logic        source_upper;
    logic        source_lower;
    logic        dest_work;
    logic        dest_upper;
    logic        dest_lower;
    logic        dest_replica;
    logic        dest_power;
    logic        premultiply;
    logic        power_add;
    logic [11:0] delta;
  } stage_config_t;

  function automatic stage_config_t configure(input logic [1:0] command,
                                              input logic [3:0] stage,
                                              input logic [7:0] bin);
    stage_config_t config_value;
    logic          search;
    logic          lower_pass;
    logic [2:0]    step;
    logic [2:0]    digit;
    logic [2:0]    shift;
    logic          upper_band;
    logic          lower_band;

    search     = command == CMD_SEARCH;
    lower_pass = search && stage >= 4'd6;
    step       = lower_pass ? 3'(stage - 4'd6) : stage[2:0];
    digit      = search ? step : 3'd5 - step;

    // Idle stage numbers past 5 read the last entry, so no read leaves the tables.
    if (search) begin
      shift = SHIFT_INVERSE[(step > 3'd5) ? 3'd5 : step];
    end else if (command == CMD_FWD_REPLICA) begin
      shift = SHIFT_REPLICA[(step > 3'd5) ? 3'd5 : step];
    end else begin
      shift = SHIFT_SIDEBAND[(step > 3'd5) ? 3'd5 : step];
    end

    upper_band = command == CMD_FWD_UPPER || (search && !lower_pass);
    lower_band = command == CMD_FWD_LOWER || lower_pass;

    config_value.forward      = !search;
    config_value.step         = step;
    config_value.stride_wide  = digit >= 3'd2;
    config_value.stride_four  = digit == 3'd1;
    config_value.stride_one   = digit == 3'd0;
    config_value.insert       = digit >= 3'd2 ? 3'(2 * digit - 3) : 3'd0;
    config_value.shift_two    = shift == 3'd2;
    config_value.source_upper = step == 3'd0 && upper_band;
    config_value.source_lower = step == 3'd0 && lower_band;
    config_value.source_work  = !(step == 3'd0 && (upper_band || lower_band));
    config_value.dest_work    = step != 3'd5;
    config_value.dest_upper   = step == 3'd5 && command == CMD_FWD_UPPER;
    config_value.dest_lower   = step == 3'd5 && command == CMD_FWD_LOWER;
    config_value.dest_replica = step == 3'd5 && command == CMD_FWD_REPLICA;
    config_value.dest_power   = step == 3'd5 && search;
    config_value.premultiply  = step == 3'd0 && search;
    config_value.power_add    = step == 3'd5 && lower_pass;

    // replica bin = spectrum bin - k + 4 (upper) or - k - 4 (lower)
    config_value.delta = (lower_pass ? -12'sd4 : 12'sd4) - 12'(signed'(bin));
    return config_value;
  endfunction

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  // Stage cycle 0 of the first stage follows the start cycle. A bin is one
  // lead cycle, twelve stages and a tail of 15 cycles, and the next bin's
  // lead cycle counts as tail cycle 15. The last peak value of a bin leaves
  // in stage cycle 1040 of its last stage.
  localparam int TAIL_CYCLES   = T_BIN - 12 * T_STAGE;
  localparam int BIN_END_CYCLE = 1044;
  localparam int FORWARD_LAST  = T_TRANSFORM - 2 - 5 * T_STAGE;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    TAIL
  } state_t;

  state_t        state;
  logic [10:0]   cycle;
  logic [3:0]    stage;
  logic [1:0]    command;
  logic [7:0]    bin;
  logic [7:0]    bins_left;
  logic          bin_start_q;
  stage_config_t settings;

  logic search;
  logic running;

  assign search  = command == CMD_SEARCH;
  assign running = state == RUN;
  assign busy    = state != IDLE;

  always_ff @(posedge gated_clk) begin
    if (!unit_rst_n || abort) begin
      state        <= IDLE;
      cycle        <= '0;
      stage        <= '0;
      done         <= 1'b0;
      bin_start_q  <= 1'b0;
      peak_bin_end <= 1'b0;
    end else begin
      done         <= 1'b0;
      bin_start_q  <= 1'b0;
      peak_bin_end <= 1'b0;

      case (state)
        IDLE : begin
          if (start) begin
            state     <= RUN;
            cycle     <= '0;
            stage     <= '0;
            command   <= cmd;
            bin       <= first_bin;
            bins_left <= bin_count - 8'd1;
            settings  <= configure(cmd, 4'd0, first_bin);
          end
        end

        RUN : begin
          cycle <= cycle + 11'd1;
          if (cycle == 11'(T_STAGE - 1)) begin
            cycle <= '0;
            stage <= stage + 4'd1;
            if (stage == 4'd11) begin
              state <= TAIL;
            end else begin
              settings <= configure(command, stage + 4'd1, bin);
            end
          end
          if (!search && stage == 4'd5 && cycle == 11'(FORWARD_LAST - 1)) begin
            done <= 1'b1;
          end
          if (!search && stage == 4'd5 && cycle == 11'(FORWARD_LAST)) begin
            state <= IDLE;
          end
          if (search && stage == 4'd11 && cycle == 11'(BIN_END_CYCLE)) begin
            peak_bin_end <= 1'b1;
          end
        end

        TAIL : begin
          cycle <= cycle + 11'd1;
          if (cycle == 11'(TAIL_CYCLES - 3) && bins_left == 8'd0) begin
            done <= 1'b1;
          end
          if (cycle == 11'(TAIL_CYCLES - 2)) begin
            if (bins_left == 8'd0) begin
              state <= IDLE;
            end else begin
              bin_start_q <= 1'b1;
              bin         <= bin + 8'd1;
              bins_left   <= bins_left - 8'd1;
            end
          end
          if (cycle == 11'(TAIL_CYCLES - 1)) begin
            state    <= RUN;
            cycle    <= '0;
            stage    <= '0;
            settings <= configure(command, 4'd0, bin);
          end
        end

        default : begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The first bin of a search starts in the start cycle itself.
  logic search_start;

  assign search_start   = start && !abort && !busy && cmd == CMD_SEARCH;
  assign peak_bin_start = bin_start_q || search_start;
  assign peak_bin       = busy ? bin : first_bin;

  // ==========================================================================
  // Group addresses
  // ==========================================================================
  // Group g of a stride P >= 8 starts at word g with two zero bits inserted
  // at P/8, and its words step by P/8. For P = 4 and 1 the insert is at bit 0.
  function automatic logic [8:0] group_base(input logic [6:0] group, input logic [2:0] insert);
    case (insert)
      3'd1    : return {group[6:1], 2'b00, group[0]};
      3'd3    : return {group[6:3], 2'b00, group[2:0]};
      3'd5    : return {group[6:5], 2'b00, group[4:0]};
      3'd7    : return {2'b00, group};
      default : return {group, 2'b00};
    endcase
  endfunction

  // Words 0 and 3 of a group share a bank, words 1 and 2 the other one.
  function automatic logic [1:0][7:0] bank_address(input logic [6:0] group,
                                                   input logic [2:0] insert,
                                                   input logic       second);
    logic [8:0] base;
    logic [7:0] address [4];
    logic       parity;

    base   = group_base(group, insert);
    parity = ^group;
    for (int k = 0; k < 4; k++) begin
      address[k] = 8'((base | (9'(k) << insert)) >> 1);
    end
    if (second) begin
      return parity ? {address[3], address[2]} : {address[2], address[3]};
    end
    return parity ? {address[0], address[1]} : {address[1], address[0]};
  endfunction

  function automatic logic [11:0] reverse_digits(input logic [11:0] value);
    logic [11:0] reversed;
    for (int d = 0; d < 6; d++) begin
      reversed[2 * d +: 2] = value[2 * (5 - d) +: 2];
    end
    return reversed;
  endfunction

  // Replica bin of the first point of butterfly i in group g of the first
  // inverse stage. Its digit reversal gives the replica word (low digits)
  // and the quad and rotation of the four points (top digits).
  function automatic logic [11:0] replica_bin(input logic [6:0]  group,
                                              input logic [2:0]  index,
                                              input logic [11:0] delta);
    return reverse_digits({group, index, 2'b00}) + delta;
  endfunction

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Stage cycle of each step for group g, half h and butterfly t. A request
  // is decided in the cycle given and appears one cycle later.
  //   8g+4h, 8g+4h+1   point reads of half h (wide strides)
  //   8g+1, 8g+5       point reads of words 0-1 and 2-3 (strides 4 and 1)
  //   8g+1, 8g+5       replica reads for butterflies 0-3 and 4-7
  //   8g+10, 8g+11     power reads of a read-add-write stage
  //   8g+6+t           lane selection
  //   8g+7+t           replica products, twiddle exponent
  //   8g+8+t           replica sums, twiddle fold
  //   8g+9+t           butterfly first level, twiddle table
  //   8g+10+t          butterfly sums, twiddle sign
  //   8g+11+t          twiddle products, squares
  //   8g+12+t          product sums, power sums
  //   8g+13+t          shift and clamp
  //   8g+14+t          lane order
  //   8g+15+t          result words, outputs 0 and 1 of the power sums
  //   8g+16+t          outputs 2 and 3, peak stream
  //   8g+22, 8g+23     first and second writes
  // Point banks then see requests in stage cycles 1, 2, 5 and 6 modulo 8
  // for reads and 7 and 0 for writes, and the power bank reads in 3 and 4.
  logic [1:0]  early_time;
  logic [9:0]  twiddle_cycle;

  assign early_time    = cycle[1:0] - 2'd1;
  assign twiddle_cycle = cycle[9:0] - 10'd7;

  // Later steps take their stage cycle from a register loaded one cycle
  // ahead, which keeps the offset subtraction off their paths. Negative
  // offsets wrap above 1023, so bit 10 marks cycles outside.
  logic [9:0]  lane_ahead;
  logic [10:0] power_ahead;
  logic [6:0]  order_ahead;
  logic [10:0] result_ahead;
  logic [10:0] write_ahead;

  assign lane_ahead   = cycle[9:0] - 10'd5;
  assign power_ahead  = cycle - 11'd9;
  assign order_ahead  = 7'((cycle[9:0] - 10'd13) >> 3);
  assign result_ahead = cycle - 11'd14;
  assign write_ahead  = cycle - 11'd21;

  logic [9:0] lane_cycle;
  logic [6:0] power_group;
  logic [6:0] order_group;
  logic [9:0] result_cycle;
  logic [9:0] skew_cycle;
  logic [6:0] write_group;

  always_ff @(posedge gated_clk) begin
    lane_cycle   <= lane_ahead;
    power_group  <= power_ahead[9:3];
    order_group  <= order_ahead;
    result_cycle <= result_ahead[9:0];
    skew_cycle   <= result_cycle;
    write_group  <= write_ahead[9:3];
  end

  // The step registers have no reset. The flags that start an action are
  // therefore registered with the running state, and an abort clears them.
  logic in_groups;
  logic read_first;
  logic read_second;
  logic write_first;
  logic write_second;
  logic replica_read;
  logic power_read_first;
  logic power_read_second;
  logic result_valid;
  logic skew_valid;

  always_ff @(posedge gated_clk) begin
    if (!unit_rst_n || abort) begin
      write_first       <= 1'b0;
      write_second      <= 1'b0;
      power_read_first  <= 1'b0;
      power_read_second <= 1'b0;
      result_valid      <= 1'b0;
      skew_valid        <= 1'b0;
    end else begin
      write_first       <= running && !write_ahead[10] && write_ahead[2:0] == 3'd0;
      write_second      <= running && !write_ahead[10] && write_ahead[2:0] == 3'd1;
      power_read_first  <= running && !power_ahead[10] && power_ahead[2:0] == 3'd0
                        && settings.power_add;
      power_read_second <= running && !power_ahead[10] && power_ahead[2:0] == 3'd1
                        && settings.power_add;
      result_valid      <= running && !result_ahead[10];
      skew_valid        <= result_valid;
    end
  end

  // Wide strides read the first and second words of half h in cycles 4h
  // and 4h + 1. Strides 4 and 1 read both halves of words 0 and 1 in cycle
  // 1, and of words 2 and 3 in cycle 5.
  logic read_half_second;

  assign in_groups         = running && !cycle[10];
  assign read_first        = in_groups && settings.stride_wide && cycle[1:0] == 2'd0;
  assign read_second       = in_groups && cycle[1:0] == 2'd1;
  assign read_half_second  = settings.stride_wide ? cycle[1:0] == 2'd1 : cycle[2];
  assign replica_read      = in_groups && cycle[1:0] == 2'd1 && settings.premultiply;

  logic [6:0]       read_group;
  logic [1:0][7:0]  read_address;
  logic [1:0][7:0]  write_address;
  logic [7:0]       replica_read_low;
  logic [7:0]       replica_read_word;

  assign read_group        = cycle[9:3];
  assign read_address      = bank_address(read_group, settings.insert, read_half_second);
  assign write_address     = bank_address(write_group, settings.insert, write_second);
  assign replica_read_low  = 8'(replica_bin(read_group, {cycle[2], 2'b00}, settings.delta));
  assign replica_read_word = {replica_read_low[1:0], replica_read_low[3:2],
                              replica_read_low[5:4], replica_read_low[7:6]};

  // ==========================================================================
  // Memory requests
  // ==========================================================================
  logic point_read;
  logic point_write;

  assign point_read  = read_first || read_second;
  assign point_write = write_first || write_second;

  logic work_first;
  logic work_second;
  logic upper_first;
  logic upper_second;
  logic lower_first;
  logic lower_second;
  logic replica_first;
  logic replica_second;
  logic power_first;
  logic power_second;

  always_ff @(posedge gated_clk) begin
    if (!unit_rst_n || abort) begin
      specu_req_en        <= '0;
      specu_req_we        <= '0;
      specu_req_addr      <= '0;
      specl_req_en        <= '0;
      specl_req_we        <= '0;
      specl_req_addr      <= '0;
      work_req_en         <= '0;
      work_req_we         <= '0;
      work_req_addr       <= '0;
      replica_req_en      <= 1'b0;
      replica_req_we      <= 1'b0;
      replica_req_addr    <= '0;
      power_req_en        <= 1'b0;
      power_req_we        <= 1'b0;
      power_req_addr      <= '0;
      work_first          <= 1'b0;
      work_second         <= 1'b0;
      upper_first         <= 1'b0;
      upper_second        <= 1'b0;
      lower_first         <= 1'b0;
      lower_second        <= 1'b0;
      replica_first       <= 1'b0;
      replica_second      <= 1'b0;
      power_first         <= 1'b0;
      power_second        <= 1'b0;
    end else begin
      // point arrays
      for (int b = 0; b < 2; b++) begin
        work_req_en[b]    <= (point_read && settings.source_work) || (point_write && settings.dest_work);
        work_req_we[b]    <= point_write && settings.dest_work;
        work_req_addr[b]  <= (point_read && settings.source_work) ? read_address[b]
                           : (point_write && settings.dest_work) ? write_address[b] : 8'd0;
        specu_req_en[b]   <= (point_read && settings.source_upper) || (point_write && settings.dest_upper);
        specu_req_we[b]   <= point_write && settings.dest_upper;
        specu_req_addr[b] <= (point_read && settings.source_upper) ? read_address[b]
                           : (point_write && settings.dest_upper) ? write_address[b] : 8'd0;
        specl_req_en[b]   <= (point_read && settings.source_lower) || (point_write && settings.dest_lower);
        specl_req_we[b]   <= point_write && settings.dest_lower;
        specl_req_addr[b] <= (point_read && settings.source_lower) ? read_address[b]
                           : (point_write && settings.dest_lower) ? write_address[b] : 8'd0;
      end

      // replica array
      replica_req_en   <= replica_read || (point_write && settings.dest_replica);
      replica_req_we   <= point_write && settings.dest_replica;
      replica_req_addr <= replica_read ? replica_read_word
                        : (point_write && settings.dest_replica) ? {write_group, write_second} : 8'd0;

      // delay power array
      power_req_en   <= power_read_first || power_read_second || (point_write && settings.dest_power);
      power_req_we   <= point_write && settings.dest_power;
      power_req_addr <= power_read_first ? {power_group, 1'b0}
                      : power_read_second ? {power_group, 1'b1}
                      : (point_write && settings.dest_power) ? {write_group, write_second} : 8'd0;

      // write data selects
      work_first          <= write_first && settings.dest_work;
      work_second         <= write_second && settings.dest_work;
      upper_first         <= write_first && settings.dest_upper;
      upper_second        <= write_second && settings.dest_upper;
      lower_first         <= write_first && settings.dest_lower;
      lower_second        <= write_second && settings.dest_lower;
      replica_first       <= write_first && settings.dest_replica;
      replica_second      <= write_second && settings.dest_replica;
      power_first         <= write_first && settings.dest_power;
      power_second        <= write_second && settings.dest_power;
    end
  end

  // ==========================================================================
  // Datapath controls
  // ==========================================================================
  // Stride-1 groups of odd parity run butterflies 2, 3, 0, 1, 6, 7, 4, 5,
  // so that each lane keeps its word slot.
  logic [6:0]  lane_group;
  logic        lane_parity;
  logic [2:0]  lane_index;
  logic [3:0]  lane_replica_top;

  assign lane_group       = lane_cycle[9:3];
  assign lane_parity      = ^lane_group;
  assign lane_index       = {lane_cycle[2], lane_cycle[1] ^ lane_parity, lane_cycle[0]};
  assign lane_replica_top = 4'(replica_bin(lane_group, lane_index, settings.delta) >> 8);

  // twiddle exponent from the natural index of the butterfly's first point
  logic [6:0]  twiddle_group;
  logic [2:0]  twiddle_time;
  logic [2:0]  twiddle_index;
  logic [11:0] twiddle_position;
  logic [11:0] natural_index;
  logic [9:0]  exponent;

  assign twiddle_group = twiddle_cycle[9:3];
  assign twiddle_time  = twiddle_cycle[2:0];
  assign twiddle_index = settings.stride_one ? {twiddle_time[2], twiddle_time[1] ^ (^twiddle_group), twiddle_time[0]}
                       : twiddle_time;

  always_comb begin
    if (settings.stride_wide) begin
      twiddle_position = {group_base(twiddle_group, settings.insert), twiddle_index};
    end else if (settings.stride_four) begin
      twiddle_position = {twiddle_group, twiddle_index[2], 2'b00, twiddle_index[1:0]};
    end else begin
      twiddle_position = {twiddle_group, twiddle_index, 2'b00};
    end
  end

  assign natural_index = settings.forward ? twiddle_position : reverse_digits(twiddle_position);

  always_ff @(posedge gated_clk) begin
    exponent <= 10'(natural_index << (2 * settings.step));
  end

  logic       load_first;
  logic       load_second;
  logic       first_high;
  logic       second_high;
  logic       aux_load_replica;
  logic       aux_load_power;
  logic       power_high_load;
  logic       order_parity;
  logic       result_parity;

  // Loads past the last group only refill slots that are no longer read.
  assign load_first       = running && cycle[1:0] == (settings.stride_wide ? 2'd0 : 2'd1);
  assign load_second      = running && cycle[1:0] == 2'd1;
  assign first_high       = settings.stride_wide && !cycle[2];
  assign second_high      = !settings.stride_wide || !cycle[2];
  assign aux_load_replica = running && settings.premultiply && cycle[1:0] == 2'd1;
  assign aux_load_power   = running && settings.power_add && cycle[2:0] == 3'd6;
  assign power_high_load  = running && settings.power_add && cycle[2:0] == 3'd7;
  assign order_parity     = ^order_group;
  assign result_parity    = ^result_cycle[9:3];

  // ==========================================================================
  // Datapath
  // ==========================================================================
  logic [3:0][31:0] operand;
  logic [3:0][15:0] coefficient;
  logic [255:0]     aux_low;

  acq_fft_input u_input (
    .clk              (gated_clk),
    .work_rdata       (work_rdata),
    .specu_rdata      (specu_rdata),
    .specl_rdata      (specl_rdata),
    .replica_rdata    (replica_rdata),
    .power_rdata      (power_rdata),
    .source_work      (settings.source_work),
    .source_upper     (settings.source_upper),
    .source_lower     (settings.source_lower),
    .load_first       (load_first),
    .load_second      (load_second),
    .first_high       (first_high),
    .second_high      (second_high),
    .aux_load_replica (aux_load_replica),
    .aux_load_power   (aux_load_power),
    .stride_wide      (settings.stride_wide),
    .stride_four      (settings.stride_four),
    .stride_one       (settings.stride_one),
    .early_time       (early_time),
    .lane_time        (lane_cycle[2:0]),
    .lane_swap        (lane_parity),
    .premultiply      (settings.premultiply),
    .replica_quad     (lane_replica_top[1:0]),
    .replica_rotation (lane_replica_top[3:2]),
    .operand          (operand),
    .coefficient      (coefficient),
    .aux_low          (aux_low)
  );

  logic [3:0][31:0] point;

  acq_fft_premult u_premult (
    .clk         (gated_clk),
    .operand     (operand),
    .coefficient (coefficient),
    .product     (point)
  );

  logic [3:0][35:0] sum;

  acq_fft_butterfly u_butterfly (
    .clk     (gated_clk),
    .forward (settings.forward),
    .point   (point),
    .sum     (sum)
  );

  logic [3:1][13:0] twiddle_re;
  logic [3:1][13:0] twiddle_im;

  acq_fft_twiddle u_twiddle (
    .clk        (gated_clk),
    .forward    (settings.forward),
    .exponent   (exponent),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  logic [3:1][31:0] rotated;

  for (genvar k = 1; k < 4; k++) begin : g_cmul
    acq_fft_cmul u_cmul (
      .clk        (gated_clk),
      .sum        (sum[k]),
      .twiddle_re (twiddle_re[k]),
      .twiddle_im (twiddle_im[k]),
      .shift_two  (settings.shift_two),
      .replica    (settings.dest_replica),
      .result     (rotated[k])
    );
  end

  logic [3:0][15:0] power;
  logic [3:0]       power_clamped;

  acq_fft_power u_power (
    .clk     (gated_clk),
    .sum     (sum),
    .power   (power),
    .clamped (power_clamped)
  );

  logic saturated;

  acq_fft_output u_output (
    .clk                 (gated_clk),
    .sum_zero            (sum[0]),
    .rotated             (rotated),
    .power               (power),
    .power_clamped       (power_clamped),
    .shift_two           (settings.shift_two),
    .replica             (settings.dest_replica),
    .power_stage         (settings.dest_power),
    .power_add           (settings.power_add),
    .stride_wide         (settings.stride_wide),
    .stride_four         (settings.stride_four),
    .stride_one          (settings.stride_one),
    .order_swap          (order_parity),
    .lane_valid          (result_valid),
    .lane_time           (result_cycle[2:0]),
    .skew_valid          (skew_valid),
    .skew_time           (skew_cycle[2:0]),
    .slot_flip           (settings.dest_replica && result_parity),
    .aux_low             (aux_low),
    .power_rdata         (power_rdata),
    .power_load          (power_high_load),
    .work_first          (work_first),
    .work_second         (work_second),
    .upper_first         (upper_first),
    .upper_second        (upper_second),
    .lower_first         (lower_first),
    .lower_second        (lower_second),
    .replica_first       (replica_first),
    .replica_second      (replica_second),
    .power_first         (power_first),
    .power_second        (power_second),
    .work_wdata          (work_req_wdata),
    .specu_wdata         (specu_req_wdata),
    .specl_wdata         (specl_req_wdata),
    .replica_wdata       (replica_req_wdata),
    .power_wdata         (power_req_wdata),
    .peak_power          (peak_power),
    .saturated           (saturated)
  );

  // ==========================================================================
  // Peak stream and saturation flag
  // ==========================================================================
  logic [9:0] peak_base;

  always_ff @(posedge gated_clk) begin
    if (!unit_rst_n || abort) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= skew_valid && settings.power_add;
    end
  end

  always_ff @(posedge gated_clk) begin
    peak_base <= skew_cycle[9:0];
  end

  for (genvar m = 0; m < 4; m++) begin : g_peak_delay
    assign peak_delay[m] = {2'(m), peak_base};
  end

  always_ff @(posedge gated_clk) begin
    if (!unit_rst_n) begin
      power_saturated <= 1'b0;
    end else if (search_start) begin
      power_saturated <= 1'b0;
    end else if (saturated) begin
      power_saturated <= 1'b1;
    end
  end

endmodule
