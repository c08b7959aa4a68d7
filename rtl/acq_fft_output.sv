// ============================================================================
// acq_fft_output.sv : FFT result words, power sums and write data
// ============================================================================

module acq_fft_output
  import acq_pkg::*;
(
  input  logic              clk,

  input  logic [35:0]       sum_zero,
  input  logic [3:1][31:0]  rotated,
  input  logic [3:0][15:0]  power,
  input  logic [3:0]        power_clamped,
  input  logic              shift_two,
  input  logic              replica,
  input  logic              power_stage,
  input  logic              power_add,

  input  logic              stride_wide,
  input  logic              stride_four,
  input  logic              stride_one,
  input  logic              order_swap,
  input  logic              lane_valid,
  input  logic [2:0]        lane_time,
  input  logic              skew_valid,
  input  logic [2:0]        skew_time,
  input  logic              slot_flip,
  input  logic [255:0]      aux_low,
  input  logic [255:0]      power_rdata,
  input  logic              power_load,

  input  logic              work_first,
  input  logic              work_second,
  input  logic              upper_first,
  input  logic              upper_second,
  input  logic              lower_first,
  input  logic              lower_second,
  input  logic              replica_first,
  input  logic              replica_second,
  input  logic              power_first,
  input  logic              power_second,

  output logic [1:0][255:0] work_wdata,
  output logic [1:0][255:0] specu_wdata,
  output logic [1:0][255:0] specl_wdata,
  output logic [255:0]      replica_wdata,
  output logic [255:0]      power_wdata,
  output logic [3:0][15:0]  peak_power,
  output logic              saturated
);

  // ==========================================================================
  // Output 0 and lane results
  // ==========================================================================
  // T(0) is exactly 4096, so output 0 is only shifted and clamped. It then
  // waits for the products of outputs 1 to 3.
  logic signed [31:0] zero_value_re;
  logic signed [31:0] zero_value_im;
  logic signed [31:0] offset;
  logic [31:0]        scaled_zero;
  logic [2:0][31:0]   zero_delay;

  assign offset        = shift_two ? 32'sd8192 : 32'sd4096;
  assign zero_value_re = (32'(signed'(sum_zero[17:0])) <<< TWIDDLE_BITS) + offset;
  assign zero_value_im = (32'(signed'(sum_zero[35:18])) <<< TWIDDLE_BITS) + offset;

  acq_fft_scale u_scale_zero (
    .value_re  (zero_value_re),
    .value_im  (zero_value_im),
    .shift_two (shift_two),
    .replica   (replica),
    .result    (scaled_zero)
  );

  always_ff @(posedge clk) begin
    zero_delay <= {zero_delay[1:0], scaled_zero};
  end

  // Power lanes carry their clamp flag in bit 16.
  logic [3:0][31:0] result;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (power_stage) begin
        result[k] = {15'd0, power_clamped[k], power[k]};
      end else if (k == 0) begin
        result[k] = zero_delay[2];
      end else begin
        result[k] = rotated[k];
      end
    end
  end

  // ==========================================================================
  // Lane order and power sums
  // ==========================================================================
  // Result words are named by write cycle and bank: first_bank1 goes to
  // bank 1 in the first write cycle of a group. Replica words ignore banks
  // and keep words 0 to 3 of the group in first_bank0, first_bank1,
  // second_bank1 and second_bank0.
  logic [7:0][31:0] first_bank0;
  logic [7:0][31:0] first_bank1;
  logic [7:0][31:0] second_bank0;
  logic [7:0][31:0] second_bank1;
  logic [3:0][31:0] ordered;
  logic [3:0][31:0] lane;

  always_comb begin
    ordered = result;
    if (order_swap && stride_wide && !power_stage) begin
      ordered = {result[2], result[3], result[0], result[1]};
    end else if (order_swap && stride_four) begin
      ordered = {result[1], result[0], result[3], result[2]};
    end
  end

  always_ff @(posedge clk) begin
    lane <= ordered;
  end

  // Outputs 2 and 3 reach the second-cycle words one cycle late.
  logic [1:0][31:0] skewed;

  always_ff @(posedge clk) begin
    skewed[0] <= lane[2];
    skewed[1] <= lane[3];
  end

  // The power words of outputs 2 and 3 wait in first_bank1, which a power
  // stage does not use otherwise.
  logic [15:0][15:0] stored_low;
  logic [15:0][15:0] stored_high;
  logic [3:0][15:0]  stored;
  logic [3:0][16:0]  total;
  logic [3:0][15:0]  total_clamped;
  logic [3:0]        over;

  assign stored_low  = aux_low;
  assign stored_high = first_bank1;
  assign stored[0]   = power_add ? stored_low[{1'b0, lane_time}] : 16'd0;
  assign stored[1]   = power_add ? stored_low[{1'b1, lane_time}] : 16'd0;
  assign stored[2]   = power_add ? stored_high[{1'b0, skew_time}] : 16'd0;
  assign stored[3]   = power_add ? stored_high[{1'b1, skew_time}] : 16'd0;

  assign total[0] = {1'b0, lane[0][15:0]} + {1'b0, stored[0]};
  assign total[1] = {1'b0, lane[1][15:0]} + {1'b0, stored[1]};
  assign total[2] = {1'b0, skewed[0][15:0]} + {1'b0, stored[2]};
  assign total[3] = {1'b0, skewed[1][15:0]} + {1'b0, stored[3]};

  for (genvar k = 0; k < 4; k++) begin : g_total
    assign over[k]          = total[k][16];
    assign total_clamped[k] = over[k] ? 16'hFFFF : total[k][15:0];
  end

  assign saturated = (power_stage && lane_valid && (lane[0][16] || lane[1][16] || over[0] || over[1]))
                  || (power_stage && skew_valid && (skewed[0][16] || skewed[1][16] || over[2] || over[3]));

  logic [31:0] first_pair;
  logic [31:0] second_pair;
  logic [31:0] first_pair_q;

  assign first_pair  = power_stage ? {total_clamped[1], total_clamped[0]} : lane[0];
  assign second_pair = power_stage ? {total_clamped[3], total_clamped[2]} : skewed[0];

  always_ff @(posedge clk) begin
    first_pair_q <= {total_clamped[1], total_clamped[0]};
    peak_power   <= {total_clamped[3], total_clamped[2], first_pair_q};
  end

  // ==========================================================================
  // Result words
  // ==========================================================================
  logic [2:0] one_time;

  assign one_time = {lane_time[2], lane_time[1] ^ slot_flip, lane_time[0]};

  always_ff @(posedge clk) begin
    for (int point = 0; point < 8; point++) begin
      // first cycle, bank 0
      if (lane_valid && stride_wide && lane_time == 3'(point)) begin
        first_bank0[point] <= first_pair;
      end else if (lane_valid && stride_four && !lane_time[2] && lane_time[1:0] == 2'(point)) begin
        first_bank0[point] <= lane[point / 4];
      end else if (lane_valid && stride_one && one_time == 3'(point / 4)) begin
        first_bank0[point] <= lane[point % 4];
      end

      // first cycle, bank 1
      if (power_load) begin
        first_bank1[point] <= power_rdata[32 * point +: 32];
      end else if (lane_valid && stride_wide && !power_stage && lane_time == 3'(point)) begin
        first_bank1[point] <= lane[1];
      end else if (lane_valid && stride_four && !lane_time[2] && lane_time[1:0] == 2'(point)) begin
        first_bank1[point] <= lane[2 + point / 4];
      end else if (lane_valid && stride_one && one_time == 3'(2 + point / 4)) begin
        first_bank1[point] <= lane[point % 4];
      end

      // second cycle, bank 1
      if (skew_valid && stride_wide && skew_time == 3'(point)) begin
        second_bank1[point] <= second_pair;
      end else if (lane_valid && stride_four && lane_time[2] && lane_time[1:0] == 2'(point)) begin
        second_bank1[point] <= lane[point / 4];
      end else if (lane_valid && stride_one && one_time == 3'(4 + point / 4)) begin
        second_bank1[point] <= lane[point % 4];
      end

      // second cycle, bank 0
      if (skew_valid && stride_wide && skew_time == 3'(point)) begin
        second_bank0[point] <= skewed[1];
      end else if (lane_valid && stride_four && lane_time[2] && lane_time[1:0] == 2'(point)) begin
        second_bank0[point] <= lane[2 + point / 4];
      end else if (lane_valid && stride_one && one_time == 3'(6 + point / 4)) begin
        second_bank0[point] <= lane[point % 4];
      end
    end
  end

  // ==========================================================================
  // Write data
  // ==========================================================================
  // Every port reads zero outside its own write cycles, because the top ORs
  // the requests of several units.
  logic [255:0] first_word0;
  logic [255:0] first_word1;
  logic [255:0] second_word0;
  logic [255:0] second_word1;

  assign first_word0  = first_bank0;
  assign first_word1  = first_bank1;
  assign second_word0 = second_bank0;
  assign second_word1 = second_bank1;

  assign work_wdata[0]  = ({256{work_first}} & first_word0) | ({256{work_second}} & second_word0);
  assign work_wdata[1]  = ({256{work_first}} & first_word1) | ({256{work_second}} & second_word1);
  assign specu_wdata[0] = ({256{upper_first}} & first_word0) | ({256{upper_second}} & second_word0);
  assign specu_wdata[1] = ({256{upper_first}} & first_word1) | ({256{upper_second}} & second_word1);
  assign specl_wdata[0] = ({256{lower_first}} & first_word0) | ({256{lower_second}} & second_word0);
  assign specl_wdata[1] = ({256{lower_first}} & first_word1) | ({256{lower_second}} & second_word1);

  // replica points keep the low byte of each part
  logic [7:0][15:0] packed_first0;
  logic [7:0][15:0] packed_first1;
  logic [7:0][15:0] packed_second0;
  logic [7:0][15:0] packed_second1;

  for (genvar i = 0; i < 8; i++) begin : g_pack
    assign packed_first0[i]  = {first_bank0[i][23:16], first_bank0[i][7:0]};
    assign packed_first1[i]  = {first_bank1[i][23:16], first_bank1[i][7:0]};
    assign packed_second0[i] = {second_bank0[i][23:16], second_bank0[i][7:0]};
    assign packed_second1[i] = {second_bank1[i][23:16], second_bank1[i][7:0]};
  end

  assign replica_wdata = ({256{replica_first}}  & {packed_first1, packed_first0})
                       | ({256{replica_second}} & {packed_second0, packed_second1});

  // power words hold outputs 0 and 1 (or 2 and 3) of eight butterflies
  logic [7:0][15:0] power_first_low;
  logic [7:0][15:0] power_first_high;
  logic [7:0][15:0] power_second_low;
  logic [7:0][15:0] power_second_high;

  for (genvar i = 0; i < 8; i++) begin : g_power_word
    assign power_first_low[i]   = first_bank0[i][15:0];
    assign power_first_high[i]  = first_bank0[i][31:16];
    assign power_second_low[i]  = second_bank1[i][15:0];
    assign power_second_high[i] = second_bank1[i][31:16];
  end

  assign power_wdata = ({256{power_first}}  & {power_first_high, power_first_low})
                     | ({256{power_second}} & {power_second_high, power_second_low});

endmodule
