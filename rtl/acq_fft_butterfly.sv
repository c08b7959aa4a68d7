// ============================================================================
// acq_fft_butterfly.sv : radix-4 butterfly sums, two stages
// ============================================================================

module acq_fft_butterfly (
  input  logic             clk,
  input  logic             forward,
  input  logic [3:0][31:0] point,
  output logic [3:0][35:0] sum
);

  logic signed [15:0] x_re [4];
  logic signed [15:0] x_im [4];

  for (genvar q = 0; q < 4; q++) begin : g_point
    assign x_re[q] = point[q][15:0];
    assign x_im[q] = point[q][31:16];
  end

  // ==========================================================================
  // First level
  // ==========================================================================
  logic signed [16:0] even_sum_re;
  logic signed [16:0] even_sum_im;
  logic signed [16:0] even_diff_re;
  logic signed [16:0] even_diff_im;
  logic signed [16:0] odd_sum_re;
  logic signed [16:0] odd_sum_im;
  logic signed [16:0] odd_diff_re;
  logic signed [16:0] odd_diff_im;

  always_ff @(posedge clk) begin
    even_sum_re  <= x_re[0] + x_re[2];
    even_sum_im  <= x_im[0] + x_im[2];
    even_diff_re <= x_re[0] - x_re[2];
    even_diff_im <= x_im[0] - x_im[2];
    odd_sum_re   <= x_re[1] + x_re[3];
    odd_sum_im   <= x_im[1] + x_im[3];
    odd_diff_re  <= x_re[1] - x_re[3];
    odd_diff_im  <= x_im[1] - x_im[3];
  end

  // ==========================================================================
  // Second level
  // ==========================================================================
  // Output 1 takes the odd difference times -j in a forward transform and
  // times +j in an inverse one. Output 3 takes the opposite.
  logic signed [17:0] a_re [4];
  logic signed [17:0] a_im [4];
  logic signed [17:0] minus_j_re;
  logic signed [17:0] minus_j_im;
  logic signed [17:0] plus_j_re;
  logic signed [17:0] plus_j_im;

  assign minus_j_re = even_diff_re + odd_diff_im;
  assign minus_j_im = even_diff_im - odd_diff_re;
  assign plus_j_re  = even_diff_re - odd_diff_im;
  assign plus_j_im  = even_diff_im + odd_diff_re;

  assign a_re[0] = even_sum_re + odd_sum_re;
  assign a_im[0] = even_sum_im + odd_sum_im;
  assign a_re[2] = even_sum_re - odd_sum_re;
  assign a_im[2] = even_sum_im - odd_sum_im;
  assign a_re[1] = forward ? minus_j_re : plus_j_re;
  assign a_im[1] = forward ? minus_j_im : plus_j_im;
  assign a_re[3] = forward ? plus_j_re : minus_j_re;
  assign a_im[3] = forward ? plus_j_im : minus_j_im;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      sum[k] <= {a_im[k], a_re[k]};
    end
  end

endmodule
