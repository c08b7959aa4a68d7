// ============================================================================
// acq_fft_twiddle.sv : twiddle lookup for butterfly outputs 1 to 3
// ============================================================================

module acq_fft_twiddle (
  input  logic             clk,
  input  logic             forward,
  input  logic [9:0]       exponent,
  output logic [3:1][13:0] twiddle_re,
  output logic [3:1][13:0] twiddle_im
);

  // Output k needs T(k e) with e below a quarter turn. Every exponent folds
  // into the first octant by quadrant and reflection, two cycles ahead of
  // the signed twiddle.
  logic [3:1][11:0] angle;

  assign angle[1] = {2'b00, exponent};
  assign angle[2] = {1'b0, exponent, 1'b0};
  assign angle[3] = angle[1] + angle[2];

  for (genvar k = 1; k < 4; k++) begin : g_output
    // ------------------------------------------------------------------------
    // Fold
    // ------------------------------------------------------------------------
    logic [1:0] quadrant;
    logic [9:0] offset;
    logic       reflect;
    logic [9:0] index;
    logic       swap;
    logic       re_negative;
    logic       im_negative;

    assign quadrant = angle[k][11:10];
    assign offset   = angle[k][9:0];
    assign reflect  = offset > 10'd512;

    always_ff @(posedge clk) begin
      index       <= reflect ? 10'd0 - offset : offset;
      swap        <= reflect ^ quadrant[0];
      re_negative <= quadrant[0] ^ quadrant[1];
      im_negative <= quadrant[1] ^ forward;
    end

    // ------------------------------------------------------------------------
    // Table
    // ------------------------------------------------------------------------
    logic [12:0] table_cosine;
    logic [11:0] table_sine;
    logic [13:0] magnitude_re;
    logic [13:0] magnitude_im;
    logic        re_negative_q;
    logic        im_negative_q;

    acq_fft_twiddle_rom u_rom (
      .index  (index),
      .cosine (table_cosine),
      .sine   (table_sine)
    );

    always_ff @(posedge clk) begin
      magnitude_re  <= swap ? {2'b00, table_sine} : {1'b0, table_cosine};
      magnitude_im  <= swap ? {1'b0, table_cosine} : {2'b00, table_sine};
      re_negative_q <= re_negative;
      im_negative_q <= im_negative;
    end

    // ------------------------------------------------------------------------
    // Sign
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      twiddle_re[k] <= re_negative_q ? 14'd0 - magnitude_re : magnitude_re;
      twiddle_im[k] <= im_negative_q ? 14'd0 - magnitude_im : magnitude_im;
    end
  end

endmodule
