// ============================================================================
// acq_fft_cmul.sv : butterfly output times twiddle, three stages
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
  // Partial products
  // ==========================================================================
  logic signed [31:0] re_re;
  logic signed [31:0] im_im;
  logic signed [31:0] re_im;
  logic signed [31:0] im_re;

  always_ff @(posedge clk) begin
    re_re <= a_re * t_re;
    im_im <= a_im * t_im;
    re_im <= a_re * t_im;
    im_re <= a_im * t_re;
  end

  // ==========================================================================
  // Sums with rounding offset
  // ==========================================================================
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;

  always_ff @(posedge clk) begin
    product_re <= re_re - im_im + offset;
    product_im <= re_im + im_re + offset;
  end

  // ==========================================================================
  // Shift and clamp
  // ==========================================================================
  logic [31:0] scaled;

  acq_fft_scale u_scale (
    .value_re  (product_re),
    .value_im  (product_im),
    .shift_two (shift_two),
    .replica   (replica),
    .result    (scaled)
  );

  always_ff @(posedge clk) begin
    result <= scaled;
  end

endmodule
