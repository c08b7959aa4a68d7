// ============================================================================
// acq_fft_cmul.sv : butterfly output times twiddle, two stages
// ============================================================================

module acq_fft_cmul (
  input  logic        clk,
  input  logic [35:0] sum,
  input  logic [13:0] twiddle_re,
  input  logic [13:0] twiddle_im,
  input  logic        shift_two,
  input  logic        replica,
  output logic [31:0] result
);

  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [13:0] t_re;
  logic signed [13:0] t_im;
  logic signed [31:0] offset;

  assign a_re   = sum[17:0];
  assign a_im   = sum[35:18];
  assign t_re   = twiddle_re;
  assign t_im   = twiddle_im;
  assign offset = shift_two ? 32'sd8192 : 32'sd4096;

  // ==========================================================================
  // Product with rounding offset
  // ==========================================================================
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;

  always_ff @(posedge clk) begin
    product_re <= a_re * t_re - a_im * t_im + offset;
    product_im <= a_re * t_im + a_im * t_re + offset;
  end

  // ==========================================================================
  // Shift and clamp
  // ==========================================================================
  acq_fft_scale u_scale (
    .value_re  (product_re),
    .value_im  (product_im),
    .shift_two (shift_two),
    .replica   (replica),
    .result    (result)
  );

endmodule
