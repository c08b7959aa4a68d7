// ============================================================================
// acq_fft_scale.sv : stage output shift and clamp
// ============================================================================

module acq_fft_scale
  import acq_pkg::*;
(
  input  logic signed [31:0] value_re,
  input  logic signed [31:0] value_im,
  input  logic               shift_two,
  input  logic               replica,
  output logic [31:0]        result
);

  // Both inputs already carry the rounding offset of their shift.
  localparam int SHIFT_ONE = TWIDDLE_BITS + 1;

  logic signed [18:0] shifted_re;
  logic signed [18:0] shifted_im;
  logic signed [18:0] limit;
  logic signed [15:0] clamped_re;
  logic signed [15:0] clamped_im;

  assign shifted_re = shift_two ? 19'(value_re >>> (SHIFT_ONE + 1)) : 19'(value_re >>> SHIFT_ONE);
  assign shifted_im = shift_two ? 19'(value_im >>> (SHIFT_ONE + 1)) : 19'(value_im >>> SHIFT_ONE);
  assign limit      = replica ? 19'sd127 : 19'sd32767;

  always_comb begin
    clamped_re = shifted_re[15:0];
    if (shifted_re > limit) begin
      clamped_re = limit[15:0];
    end else if (shifted_re < -limit) begin
      clamped_re = -limit[15:0];
    end
    clamped_im = shifted_im[15:0];
    if (shifted_im > limit) begin
      clamped_im = limit[15:0];
    end else if (shifted_im < -limit) begin
      clamped_im = -limit[15:0];
    end
  end

  // the replica is stored conjugated
  assign result = {replica ? -clamped_im : clamped_im, clamped_re};

endmodule
