// ============================================================================
// tb_scan_shift.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module tb_scan_shift;

  localparam int    DEPTH       = 16384;
  localparam real   HALF_PERIOD = 5.0;

  logic        clk    = 1'b0;
  logic        fe_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        s_axis_tready;

  logic [15:0] stimulus [DEPTH];
  string       stimulus_file;
  string       trace_file;
  int          cycles;
  int          trace;

  // Shift mode throughout, with every functional input held low
  siskin_acq dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .fe_clk        (fe_clk),
    .fe_rst_n      (1'b1),
    .fe_data       (8'd0),
    .fe_valid      (1'b0),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SCAN SHIFT needs +stimulus, +trace and +cycles");
    end
    if (cycles > DEPTH) begin
      $fatal(1, "SCAN SHIFT %0d cycles exceed the stimulus depth %0d", cycles, DEPTH);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    // Both clocks pulse together, and scan_out is read after the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(HALF_PERIOD);
      clk    = 1'b1;
      fe_clk = 1'b1;
      #(HALF_PERIOD);
      clk    = 1'b0;
      fe_clk = 1'b0;
      #(0.1);
      $fdisplay(trace, "%b", scan_out);
    end

    $fclose(trace);
    $display("SCAN SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
