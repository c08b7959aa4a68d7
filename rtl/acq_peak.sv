// ============================================================================
// acq_peak.sv : delay power maximum, bin sums and detection
// ============================================================================

module acq_peak
  import acq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             bin_start,
  input  logic [7:0]       bin,
  input  logic             valid,
  input  logic [3:0][15:0] power,
  input  logic [3:0][11:0] delay,
  input  logic             bin_end,
  input  logic [15:0]      threshold,
  output logic [15:0]      best_power,
  output logic [11:0]      best_delay,
  output logic [7:0]       best_bin,
  output logic [27:0]      best_sum,
  output logic             detected
);

  // ==========================================================================
  // Reset and clock gate
  // ==========================================================================
  logic rst_q;
  logic reset;
  logic busy;
  logic gated_clk;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = ~rst_q;

  acq_icg u_icg (
    .clk         (clk),
    .enable      (clear | bin_start | valid | bin_end | busy | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic             clear_q;
  logic             bin_start_q;
  logic             valid_q;
  logic             bin_end_q;
  logic [7:0]       bin_q;
  logic [3:0][15:0] power_q;
  logic [3:0][11:0] delay_q;
  logic [1:0]       product_step;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      clear_q     <= 1'b0;
      bin_start_q <= 1'b0;
      valid_q     <= 1'b0;
      bin_end_q   <= 1'b0;
    end else begin
      clear_q     <= clear;
      bin_start_q <= bin_start;
      valid_q     <= valid;
      bin_end_q   <= bin_end;
    end
    bin_q   <= bin;
    power_q <= power;
    delay_q <= delay;
  end

  assign busy = clear_q | bin_start_q | valid_q | bin_end_q | (|product_step);

  // ==========================================================================
  // Bin maximum and sum
  // ==========================================================================
  // Ties go to the lower index within a beat and to the earlier beat.
  logic [15:0] low_power;
  logic [11:0] low_delay;
  logic [15:0] high_power;
  logic [11:0] high_delay;
  logic [15:0] beat_power;
  logic [11:0] beat_delay;
  logic [17:0] beat_sum;
  logic [15:0] bin_power;
  logic [11:0] bin_delay;
  logic [27:0] bin_sum;
  logic [7:0]  bin_index;
  logic        bin_seen;
  logic        take;

  always_comb begin
    if (power_q[1] > power_q[0]) begin
      low_power = power_q[1];
      low_delay = delay_q[1];
    end else begin
      low_power = power_q[0];
      low_delay = delay_q[0];
    end
    if (power_q[3] > power_q[2]) begin
      high_power = power_q[3];
      high_delay = delay_q[3];
    end else begin
      high_power = power_q[2];
      high_delay = delay_q[2];
    end
    if (high_power > low_power) begin
      beat_power = high_power;
      beat_delay = high_delay;
    end else begin
      beat_power = low_power;
      beat_delay = low_delay;
    end
    beat_sum = 18'(power_q[0]) + 18'(power_q[1]) + 18'(power_q[2]) + 18'(power_q[3]);
    take     = valid_q && (bin_start_q || !bin_seen || beat_power > bin_power);
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      bin_power <= beat_power;
      bin_delay <= beat_delay;
    end
    if (bin_start_q) begin
      bin_index <= bin_q;
      bin_sum   <= valid_q ? 28'(beat_sum) : 28'd0;
    end else if (valid_q) begin
      bin_sum   <= bin_sum + 28'(beat_sum);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      bin_seen <= 1'b0;
    end else if (bin_start_q) begin
      bin_seen <= valid_q;
    end else if (valid_q) begin
      bin_seen <= 1'b1;
    end
  end

  // ==========================================================================
  // Best bin
  // ==========================================================================
  logic best_seen;
  logic replace;

  assign replace = bin_end_q && (!best_seen || bin_power > best_power);

  always_ff @(posedge gated_clk) begin
    if (reset || clear_q) begin
      best_seen  <= 1'b0;
      best_power <= '0;
      best_delay <= '0;
      best_bin   <= '0;
      best_sum   <= '0;
    end else if (replace) begin
      best_seen  <= 1'b1;
      best_power <= bin_power;
      best_delay <= bin_delay;
      best_bin   <= bin_index;
      best_sum   <= bin_sum;
    end
  end

  // ==========================================================================
  // Detection
  // ==========================================================================
  // peak x 2^20 - threshold x sum is built in three steps from the top of the
  // threshold (6, 5 and 5 bits) while the bin's values still stand, and its
  // sign is the result. Every bin is evaluated; only a new best keeps it.
  logic signed [45:0] margin;
  logic signed [45:0] margin_next;
  logic [5:0]         slice;
  logic [1:0]         commit;

  always_comb begin
    logic signed [45:0] base;
    if (bin_end_q) begin
      base  = 46'(bin_power) << 10;
      slice = threshold[15:10];
    end else begin
      base  = margin << 5;
      slice = product_step[0] ? {1'b0, threshold[9:5]} : {1'b0, threshold[4:0]};
    end
    margin_next = base - 46'(bin_sum) * 46'(slice);
  end

  always_ff @(posedge gated_clk) begin
    if (reset || clear_q) begin
      product_step <= '0;
      commit       <= '0;
      detected     <= 1'b0;
    end else begin
      product_step <= {product_step[0], bin_end_q};
      commit       <= {commit[0], replace};
      if (product_step[1] && commit[1]) begin
        detected <= !margin_next[45];
      end
    end
    margin <= margin_next;
  end

endmodule
