// ============================================================================
// acq_fft_power.sv : delay power of the last inverse stage, three stages
// ============================================================================

module acq_fft_power
  import acq_pkg::*;
(
  input  logic             clk,
  input  logic [3:0][35:0] sum,
  output logic [3:0][15:0] power,
  output logic [3:0]       clamped
);

  // A sum of squares at or above 2^LIMIT_BIT saturates the power, and so
  // does one part above LARGEST_PART alone. The squares are therefore taken
  // of 16-bit parts only.
  localparam int LIMIT_BIT = SHIFT_POWER + 16;

  function automatic int largest_part();
    int root;
    int trial;
    root = 0;
    for (int position = 15; position >= 0; position--) begin
      trial = root | (1 << position);
      if (longint'(trial) * longint'(trial) < (longint'(1) << LIMIT_BIT)) begin
        root = trial;
      end
    end
    return root;
  endfunction

  localparam int LARGEST_PART = largest_part();

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic signed [17:0] a_re;
    logic signed [17:0] a_im;
    logic signed [15:0] part_re;
    logic signed [15:0] part_im;

    assign a_re    = sum[k][17:0];
    assign a_im    = sum[k][35:18];
    assign part_re = a_re[15:0];
    assign part_im = a_im[15:0];

    // ------------------------------------------------------------------------
    // Squares
    // ------------------------------------------------------------------------
    logic [31:0] square_re;
    logic [31:0] square_im;
    logic        part_over;

    always_ff @(posedge clk) begin
      square_re <= 32'(part_re * part_re);
      square_im <= 32'(part_im * part_im);
      part_over <= a_re > 18'(LARGEST_PART) || a_re < -18'(LARGEST_PART)
                || a_im > 18'(LARGEST_PART) || a_im < -18'(LARGEST_PART);
    end

    // ------------------------------------------------------------------------
    // Sum and shift
    // ------------------------------------------------------------------------
    logic [31:0] square_sum;
    logic [16:0] square_top;
    logic [15:0] scaled;
    logic        over;

    assign square_sum = square_re + square_im;
    assign square_top = 17'(square_sum >> SHIFT_POWER);

    always_ff @(posedge clk) begin
      scaled <= square_top[15:0];
      over   <= part_over || square_top[16];
    end

    // ------------------------------------------------------------------------
    // Clamp
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      clamped[k] <= over;
      power[k]   <= over ? 16'hFFFF : scaled;
    end
  end

endmodule
