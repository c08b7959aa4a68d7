// ============================================================================
// acq_fft_input.sv : FFT read capture and butterfly operand selection
// ============================================================================

module acq_fft_input (
  input  logic              clk,

  input  logic [1:0][255:0] work_rdata,
  input  logic [1:0][255:0] specu_rdata,
  input  logic [1:0][255:0] specl_rdata,
  input  logic [255:0]      replica_rdata,
  input  logic [255:0]      power_rdata,

  input  logic              source_work,
  input  logic              source_upper,
  input  logic              source_lower,
  input  logic              load_first,
  input  logic              load_second,
  input  logic              first_high,
  input  logic              second_high,
  input  logic              aux_load_replica,
  input  logic              aux_load_power,

  input  logic              stride_wide,
  input  logic              stride_four,
  input  logic              stride_one,
  input  logic [1:0]        early_time,
  input  logic [2:0]        lane_time,
  input  logic              lane_swap,
  input  logic              premultiply,
  input  logic [1:0]        replica_quad,
  input  logic [1:0]        replica_rotation,

  output logic [3:0][31:0]  operand,
  output logic [3:0][15:0]  coefficient,
  output logic [255:0]      aux_low
);

  // ==========================================================================
  // Read capture
  // ==========================================================================
  // Each slot holds half a word (four points). Wide strides read every word
  // twice and keep one half each time, first for butterflies 0-3 and then
  // for 4-7. Strides 4 and 1 keep both halves of one word pair.
  logic [1:0][255:0] source_word;
  logic [1:0][127:0] first_half;
  logic [1:0][127:0] second_half;
  logic [3:0][31:0]  first_bank0;
  logic [3:0][31:0]  first_bank1;
  logic [3:0][31:0]  second_bank0;
  logic [3:0][31:0]  second_bank1;

  for (genvar b = 0; b < 2; b++) begin : g_source
    assign source_word[b] = ({256{source_work}}  & work_rdata[b])
                          | ({256{source_upper}} & specu_rdata[b])
                          | ({256{source_lower}} & specl_rdata[b]);
    assign first_half[b]  = first_high ? source_word[b][255:128] : source_word[b][127:0];
    assign second_half[b] = second_high ? source_word[b][255:128] : source_word[b][127:0];
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      first_bank0 <= first_half[0];
      first_bank1 <= first_half[1];
    end
    if (load_second) begin
      second_bank0 <= second_half[0];
      second_bank1 <= second_half[1];
    end
  end

  // replica words, or the power words of outputs 0 and 1
  always_ff @(posedge clk) begin
    if (aux_load_replica) begin
      aux_low <= replica_rdata;
    end else if (aux_load_power) begin
      aux_low <= power_rdata;
    end
  end

  // ==========================================================================
  // Lane selection
  // ==========================================================================
  // The first-cycle halves are replaced one cycle before the second-cycle
  // halves, so wide strides take their first two lanes a cycle early.
  logic [1:0][31:0] early;

  always_ff @(posedge clk) begin
    early[0] <= first_bank0[early_time];
    early[1] <= first_bank1[early_time];
  end

  logic [1:0]       point;
  logic [3:0][31:0] lane_wide;
  logic [3:0][31:0] lane_four;
  logic [3:0][31:0] lane_one;
  logic [3:0][31:0] lane;
  logic [3:0][31:0] one_half;

  assign point = lane_time[1:0];

  assign lane_wide[0] = early[0];
  assign lane_wide[1] = early[1];
  assign lane_wide[2] = second_bank1[point];
  assign lane_wide[3] = second_bank0[point];

  always_comb begin
    if (lane_time[2]) begin
      lane_four = {second_bank0[point], first_bank0[point], second_bank1[point], first_bank1[point]};
    end else begin
      lane_four = {second_bank1[point], first_bank1[point], second_bank0[point], first_bank0[point]};
    end
  end

  always_comb begin
    case (lane_time)
      3'd0, 3'd6 : one_half = first_bank0;
      3'd1, 3'd7 : one_half = second_bank0;
      3'd2, 3'd4 : one_half = first_bank1;
      default    : one_half = second_bank1;
    endcase
  end

  assign lane_one = one_half;

  assign lane = ({128{stride_wide}} & lane_wide)
              | ({128{stride_four}} & lane_four)
              | ({128{stride_one}}  & lane_one);

  // Words of odd parity sit in the other bank, which swaps lane pairs.
  logic [3:0][31:0] lane_ordered;

  always_comb begin
    lane_ordered = lane;
    if (lane_swap && stride_wide) begin
      lane_ordered = {lane[2], lane[3], lane[0], lane[1]};
    end else if (lane_swap && stride_four) begin
      lane_ordered = {lane[1], lane[0], lane[3], lane[2]};
    end
  end

  always_ff @(posedge clk) begin
    operand <= lane_ordered;
  end

  // ==========================================================================
  // Replica coefficients
  // ==========================================================================
  // Outside the first inverse stage the coefficient is 16 + 0j, which the
  // product stage returns unchanged.
  logic [15:0][15:0] replica_word;
  logic [3:0][15:0]  replica_point;

  assign replica_word = aux_low;

  for (genvar j = 0; j < 4; j++) begin : g_coefficient
    assign replica_point[j] = replica_word[{replica_quad, replica_rotation + 2'(j)}];

    always_ff @(posedge clk) begin
      coefficient[j] <= premultiply ? replica_point[j] : 16'h0010;
    end
  end

endmodule
