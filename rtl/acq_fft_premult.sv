// ============================================================================
// acq_fft_premult.sv : spectrum times conjugate replica, four lanes
// ============================================================================

module acq_fft_premult
  import acq_pkg::*;
(
  input  logic             clk,
  input  logic [3:0][31:0] operand,
  input  logic [3:0][15:0] coefficient,
  output logic [3:0][31:0] product
);

  localparam int ROUND_OFFSET = 1 << (SHIFT_PRODUCT - 1);

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic signed [15:0] spectrum_re;
    logic signed [15:0] spectrum_im;
    logic signed [7:0]  replica_re;
    logic signed [7:0]  replica_im;

    assign spectrum_re = operand[k][15:0];
    assign spectrum_im = operand[k][31:16];
    assign replica_re  = coefficient[k][7:0];
    assign replica_im  = coefficient[k][15:8];

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------
    logic signed [23:0] re_re;
    logic signed [23:0] im_im;
    logic signed [23:0] re_im;
    logic signed [23:0] im_re;

    always_ff @(posedge clk) begin
      re_re <= spectrum_re * replica_re;
      im_im <= spectrum_im * replica_im;
      re_im <= spectrum_re * replica_im;
      im_re <= spectrum_im * replica_re;
    end

    // ------------------------------------------------------------------------
    // Sum, shift and clamp
    // ------------------------------------------------------------------------
    logic signed [24:0] sum_re;
    logic signed [24:0] sum_im;
    logic signed [24:0] scaled_re;
    logic signed [24:0] scaled_im;
    logic signed [15:0] clamped_re;
    logic signed [15:0] clamped_im;

    assign sum_re    = 25'(re_re) - 25'(im_im) + 25'(ROUND_OFFSET);
    assign sum_im    = 25'(re_im) + 25'(im_re) + 25'(ROUND_OFFSET);
    assign scaled_re = sum_re >>> SHIFT_PRODUCT;
    assign scaled_im = sum_im >>> SHIFT_PRODUCT;

    always_comb begin
      clamped_re = scaled_re[15:0];
      if (scaled_re > 25'sd32767) begin
        clamped_re = 16'sd32767;
      end else if (scaled_re < -25'sd32767) begin
        clamped_re = -16'sd32767;
      end
      clamped_im = scaled_im[15:0];
      if (scaled_im > 25'sd32767) begin
        clamped_im = 16'sd32767;
      end else if (scaled_im < -25'sd32767) begin
        clamped_im = -16'sd32767;
      end
    end

    always_ff @(posedge clk) begin
      product[k] <= {clamped_im, clamped_re};
    end
  end

endmodule
