// ============================================================================
// tb_fe_reset_split.sv : front-end reset split across the capture registers
// ============================================================================

`timescale 1ns/1ps

module tb_fe_reset_split;

  localparam real    CLK_HALF       = 0.4715;
  localparam real    FE_CLK_HALF    = 7.629;
  localparam real    FALL_LEAD      = 0.020;
  localparam real    HOLD_AFTER     = 0.010;
  localparam int     BYTES_FIRST    = 300;
  localparam int     ERROR_BOUND    = 16;
  localparam int     QUIET_CYCLES   = 400;
  localparam longint WATCHDOG       = 200000;

  localparam logic [7:0] OP_CODE_LOAD = 8'h01;
  localparam logic [7:0] OP_CONFIG    = 8'h02;
  localparam logic [7:0] OP_START     = 8'h03;
  localparam logic [7:0] OP_STATUS    = 8'h04;
  localparam logic [7:0] OP_RESULT    = 8'h81;
  localparam logic [7:0] OP_STATE     = 8'h82;
  localparam logic [7:0] START_TAG    = 8'h5C;
  localparam logic [4:0] FLAGS_ERROR  = 5'b00100;

  logic        clk      = 1'b0;
  logic        fe_clk   = 1'b0;
  logic        rst_n    = 1'b0;
  logic        fe_rst_n = 1'b0;
  logic [7:0]  fe_data  = '0;
  logic        fe_valid = 1'b0;
  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [15:0] scan_out;

  longint      cycle    = 0;
  int          faults   = 0;
  logic [63:0] headers [$];
  longint      header_cycles [$];
  bit          in_packet = 1'b0;
  logic        held;

  always #(CLK_HALF) clk = ~clk;
  initial begin
    #(0.311);
    forever #(FE_CLK_HALF) fe_clk = ~fe_clk;
  end

  siskin_acq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_n),
    .fe_data       (fe_data),
    .fe_valid      (fe_valid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Reports
  // ==========================================================================
  function automatic void fault(string text);
    faults++;
    $display("FE-RESET-SPLIT FAULT cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish();
    if (faults == 0) begin
      $display("FE-RESET-SPLIT PASS");
    end else begin
      $display("FE-RESET-SPLIT FAIL: %0d faults", faults);
      $error("fe_reset_split failed");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      fault("watchdog, the run did not finish");
      finish();
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================
  // Every response header is kept with its cycle, numbered by the edge
  // that closes it.
  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid === 1'b1) begin
      if (!in_packet) begin
        headers.push_back(m_axis_tdata);
        header_cycles.push_back(cycle + 1);
      end
      in_packet <= (m_axis_tlast !== 1'b1);
    end
  end

  always @(posedge fe_clk) begin
    fe_data <= fe_data + 8'd37;
  end

  task automatic send(input logic [63:0] beat, input bit last);
    logic accepted;
    @(negedge clk);
    s_axis_tdata  = beat;
    s_axis_tvalid = 1'b1;
    s_axis_tlast  = last;
    do begin
      @(posedge clk);
      accepted = s_axis_tready === 1'b1;
      @(negedge clk);
    end while (!accepted);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  // The bound counts from the cycle given, and a header that came later
  // fails even if it waits in the list.
  task automatic next_header(output logic [63:0] header, output longint offered, input longint from,
                             input int bound, input string what);
    while (headers.size() == 0 && cycle < from + bound) @(negedge clk);
    header = '0;
    offered = 0;
    if (headers.size() == 0 || header_cycles[0] > from + bound) begin
      fault($sformatf("%s: no response within %0d cycles", what, bound));
    end else begin
      header = headers.pop_front();
      offered = header_cycles.pop_front();
    end
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================
  // registers named in the RTL, or in a file made for the netlist
`ifndef GATE_LEVEL
`define SPLIT_BYTE_COUNT dut.u_capture.byte_count_q
`ifdef SPLIT_READ_RUN
`define SPLIT_STATE dut.u_capture.read_run_q
`else
`define SPLIT_STATE dut.u_capture.error_q
`endif
`define SPLIT_HOLD `SPLIT_STATE
`endif

  initial begin : main
    logic [63:0] header;
    longint      offered;
    longint      fell;

    // both resets, then code slot 0 and one bin
    repeat (12) @(posedge clk);
    repeat (3) @(posedge fe_clk);
    #(1.0);
    fe_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    send({OP_CODE_LOAD, 8'h01, 48'd0}, 1'b0);
    for (int i = 0; i < 64; i++) send({$urandom, $urandom}, i == 63);
    send({OP_CONFIG, 8'h02, 8'h00, 16'h0C00, 8'd1, 8'h00, 8'h00}, 1'b1);
    next_header(header, offered, cycle, 64, "CODE_LOAD");
    next_header(header, offered, cycle, 64, "CONFIG");

    // capture with a byte on every fe_clk edge
    fe_valid = 1'b1;
    send({OP_START, START_TAG, 48'd0}, 1'b1);
    wait (`SPLIT_BYTE_COUNT >= BYTES_FIRST);

    // fe_rst_n falls just ahead of a clk edge, and one register keeps its
    // old value at that edge, as if it had sampled the reset a moment late
    @(posedge clk);
    #(2.0 * CLK_HALF - FALL_LEAD);
    fell = cycle + 1;
`ifdef SPLIT_NONE
    held = 1'bx;
`else
    held = `SPLIT_STATE;
    force `SPLIT_HOLD = held;
`endif
    fe_rst_n = 1'b0;
    @(posedge clk);
    #(HOLD_AFTER);
`ifndef SPLIT_NONE
    release `SPLIT_HOLD;
`endif
    $display("FE-RESET-SPLIT fe_rst_n fell %.3f ns before the edge of cycle %0d, register held at %b",
             FALL_LEAD, fell, held);

    // exactly one RESULT, with the capture error alone
    next_header(header, offered, fell, ERROR_BOUND, "capture error");
    repeat (20) @(posedge fe_clk);
    fe_rst_n = 1'b1;
    if (header[63:56] == OP_RESULT) begin
      $display("FE-RESET-SPLIT RESULT %h offered in cycle %0d, %0d cycles after the fall", header, offered,
               offered - fell);
      if (header[63:48] != {OP_RESULT, START_TAG} || header[4:0] != FLAGS_ERROR) begin
        fault($sformatf("RESULT %h, expected the capture error of tag %h", header, START_TAG));
      end
    end else if (header != '0) begin
      fault($sformatf("response %h, expected the capture error RESULT", header));
    end
    repeat (QUIET_CYCLES) @(negedge clk);
    if (headers.size() != 0) fault($sformatf("%0d more responses after the capture error", headers.size()));
    headers.delete();

    // the sequencer is idle
    send({OP_STATUS, 8'h03, 48'd0}, 1'b1);
    next_header(header, offered, cycle, 64, "STATUS");
    if (header[63:56] != OP_STATE || header[47:44] != 4'd0) begin
      fault($sformatf("STATUS %h, expected phase 0", header));
    end
    finish();
  end

endmodule
