// ============================================================================
// acq_sideband.sv : upper and lower sideband filters with decimation
// ============================================================================

module acq_sideband
  import acq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              abort,
  output logic              done,
  output logic              snap_req_en,
  output logic [7:0]        snap_req_addr,
  input  logic [255:0]      snap_rdata,
  output logic [1:0]        specu_req_en,
  output logic [1:0]        specu_req_we,
  output logic [1:0][7:0]   specu_req_addr,
  output logic [1:0][255:0] specu_req_wdata,
  output logic [1:0]        specl_req_en,
  output logic [1:0]        specl_req_we,
  output logic [1:0][7:0]   specl_req_addr,
  output logic [1:0][255:0] specl_req_wdata
);

  // ==========================================================================
  // Schedule in cycles after start
  // ==========================================================================
  // Word 255 is read first for the samples before 0, then words 0 to 255 one
  // every 16 cycles. Each cycle moves four samples into the tap window.
  localparam int WORDS        = RAW_SAMPLES / 64;
  localparam int FIRST_READ   = 2;
  localparam int FIRST_LOAD   = FIRST_READ + 3;
  localparam int WRAP_LOAD    = FIRST_LOAD + 16 * WORDS;
  localparam int FIRST_OUTPUT = FIRST_LOAD + 3;
  localparam int LAST_OUTPUT  = FIRST_OUTPUT + POINTS - 1;
  localparam int LAST_CYCLE   = T_FILTER - 1;

  // ==========================================================================
  // Reset and clock gate
  // ==========================================================================
  logic rst_q;
  logic reset;
  logic active;
  logic gated_clk;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = ~rst_q;

  acq_icg u_icg (
    .clk         (clk),
    .enable      (start | active | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  logic [12:0] cycle;
  logic        stop;

  assign stop = reset | abort;

  always_ff @(posedge gated_clk) begin
    if (stop) begin
      active <= 1'b0;
      cycle  <= '0;
      done   <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      cycle  <= 13'd1;
      done   <= 1'b0;
    end else if (active && cycle == 13'(LAST_CYCLE)) begin
      active <= 1'b0;
      cycle  <= '0;
      done   <= 1'b0;
    end else if (active) begin
      cycle  <= cycle + 13'd1;
      done   <= (cycle == 13'(LAST_CYCLE - 1));
    end
  end

  // ==========================================================================
  // Snapshot reads and tap window
  // ==========================================================================
  logic         snap_request;
  logic [7:0]   snap_word;
  logic [255:0] sample_word;
  logic [15:0]  wrap_samples;
  logic [63:0]  taps;

  always_comb begin
    snap_request = 1'b0;
    snap_word    = 8'(WORDS - 1);
    if (start) begin
      snap_request = 1'b1;
    end else if (active && cycle >= 13'(FIRST_READ - 1) && cycle <= 13'(FIRST_READ - 1 + 16 * (WORDS - 1))
                 && cycle[3:0] == 4'(FIRST_READ - 1)) begin
      snap_request = 1'b1;
      snap_word    = cycle[11:4];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stop || !snap_request) begin
      snap_req_en   <= 1'b0;
      snap_req_addr <= '0;
    end else begin
      snap_req_en   <= 1'b1;
      snap_req_addr <= snap_word;
    end
  end

  // Sample k of the window is x[4m - 8 + k] while output m is formed.
  always_ff @(posedge gated_clk) begin
    // samples 0 to 3 again after word 255
    if (cycle == 13'(FIRST_LOAD) && active) begin
      wrap_samples <= snap_rdata[15:0];
    end

    if (cycle == 13'(WRAP_LOAD)) begin
      sample_word <= {240'd0, wrap_samples};
    end else if (cycle[3:0] == 4'(FIRST_LOAD)) begin
      sample_word <= snap_rdata;
    end else begin
      sample_word <= {16'd0, sample_word[255:16]};
    end

    // samples 16376 to 16383 from the first read
    if (cycle == 13'(FIRST_LOAD - 1)) begin
      taps <= {snap_rdata[255:224], taps[31:0]};
    end else if (cycle != 13'(FIRST_LOAD)) begin
      taps <= {sample_word[15:0], taps[63:16]};
    end
  end

  // ==========================================================================
  // Filters
  // ==========================================================================
  // With the symmetric taps both sidebands share an even part E and an odd
  // part D: U = E + jD and L = E - jD.
  function automatic logic signed [11:0] level(input logic [1:0] bits);
    return bits[0] ? (bits[1] ? -12'sd3 : -12'sd1) : (bits[1] ? 12'sd3 : 12'sd1);
  endfunction

  logic signed [11:0] even_part [2];
  logic signed [11:0] odd_part [2];
  logic signed [10:0] upper_re;
  logic signed [10:0] upper_im;
  logic signed [10:0] lower_re;
  logic signed [10:0] lower_im;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic signed [11:0] tap [15];
      for (int k = 1; k < 16; k++) begin
        tap[k - 1] = level(taps[4 * k + 2 * c +: 2]);
      end
      // tap[7] is the centre sample
      even_part[c] = 12'sd64 * tap[7] - 12'sd34 * (tap[5] + tap[9]) + 12'sd2 * (tap[1] + tap[13]);
      odd_part[c]  = 12'sd55 * (tap[6] - tap[8]) - 12'sd12 * (tap[4] - tap[10])
                   - 12'sd3 * (tap[2] - tap[12]) + (tap[0] - tap[14]);
    end
    upper_re = 11'(even_part[0] - odd_part[1]);
    upper_im = 11'(even_part[1] + odd_part[0]);
    lower_re = 11'(even_part[0] + odd_part[1]);
    lower_im = 11'(even_part[1] - odd_part[0]);
  end

  // ==========================================================================
  // Array words
  // ==========================================================================
  // Outputs stay below 2^10 in magnitude, so a part is kept as 11 bits and
  // widened with its sign on the way out.
  logic [21:0]       upper_point;
  logic [21:0]       lower_point;
  logic [6:0][21:0]  upper_held;
  logic [6:0][21:0]  lower_held;
  logic [11:0]       point_count;
  logic              word_ready;
  logic [1:0]        write_q;
  logic [1:0][7:0]   address_q;
  logic [1:0][175:0] upper_q;
  logic [1:0][175:0] lower_q;

  assign upper_point = {upper_im, upper_re};
  assign lower_point = {lower_im, lower_re};
  assign point_count = 12'(cycle - 13'(FIRST_OUTPUT));
  assign word_ready  = active && cycle >= 13'(FIRST_OUTPUT) && cycle <= 13'(LAST_OUTPUT)
                       && point_count[2:0] == 3'd7;

  always_ff @(posedge gated_clk) begin
    upper_held <= {upper_point, upper_held[6:1]};
    lower_held <= {lower_point, lower_held[6:1]};
  end

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (stop || !word_ready || (^point_count[11:3]) != 1'(b)) begin
        write_q[b]   <= 1'b0;
        address_q[b] <= '0;
        upper_q[b]   <= '0;
        lower_q[b]   <= '0;
      end else begin
        write_q[b]   <= 1'b1;
        address_q[b] <= point_count[11:4];
        upper_q[b]   <= {upper_point, upper_held};
        lower_q[b]   <= {lower_point, lower_held};
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      specu_req_en[b]   = write_q[b];
      specu_req_we[b]   = write_q[b];
      specu_req_addr[b] = address_q[b];
      specl_req_en[b]   = write_q[b];
      specl_req_we[b]   = write_q[b];
      specl_req_addr[b] = address_q[b];
      for (int i = 0; i < 8; i++) begin
        logic [21:0] upper_part;
        logic [21:0] lower_part;
        upper_part = upper_q[b][22 * i +: 22];
        lower_part = lower_q[b][22 * i +: 22];
        specu_req_wdata[b][32 * i +: 32] = {{5{upper_part[21]}}, upper_part[21:11],
                                            {5{upper_part[10]}}, upper_part[10:0]};
        specl_req_wdata[b][32 * i +: 32] = {{5{lower_part[21]}}, lower_part[21:11],
                                            {5{lower_part[10]}}, lower_part[10:0]};
      end
    end
  end

endmodule
