// ============================================================================
// tb_four_state.sv : unknown control values after reset
// ============================================================================

`timescale 1ns/1ps

module tb_four_state;

  localparam real CLK_HALF       = 0.4715;
  localparam real FE_CLK_HALF    = 7.629;
  localparam int  CHECK_FE_EDGES = 3;
  localparam int  RESET_FE_EDGES = 6;
  localparam int  RUN_CYCLES     = 800;
  localparam int  RESPONSES      = 3;
  localparam int  REPORT_LIMIT   = 20;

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

  logic        checking = 1'b0;
  int          faults;
  int          packets;
  bit          reported [string];

  always #(CLK_HALF) clk = ~clk;
  always #(FE_CLK_HALF) fe_clk = ~fe_clk;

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
  function automatic void fault(string name, string text);
    faults++;
    if (!reported.exists(name) && reported.num() < REPORT_LIMIT) begin
      reported[name] = 1'b1;
      $display("FOUR-STATE FAULT %s %s at %0t", name, text, $realtime);
    end
  endfunction

`define KNOWN(signal) if ($isunknown(signal)) fault(`"signal`", "unknown");

  // ==========================================================================
  // Core clock domain
  // ==========================================================================
  always @(negedge clk) begin
    if (checking) begin
      `KNOWN(s_axis_tready)
      `KNOWN(m_axis_tvalid)
      `KNOWN(m_axis_tlast)
      `KNOWN(scan_out)
      if (m_axis_tvalid === 1'b1) begin
        `KNOWN(m_axis_tdata)
      end
`ifndef GATE_LEVEL
      `KNOWN(dut.core_rst_n)
      `KNOWN(dut.memory_rst_n)
      `KNOWN(dut.abort)
      `KNOWN(dut.capture_start)
      `KNOWN(dut.capture_done)
      `KNOWN(dut.capture_error)
      `KNOWN(dut.capture_flushed)
      `KNOWN(dut.capture_overflow)
      `KNOWN(dut.sideband_start)
      `KNOWN(dut.sideband_done)
      `KNOWN(dut.replica_start)
      `KNOWN(dut.replica_done)
      `KNOWN(dut.code_slot)
      `KNOWN(dut.fft_start)
      `KNOWN(dut.fft_cmd)
      `KNOWN(dut.fft_done)
      `KNOWN(dut.power_saturated)
      `KNOWN(dut.peak_clear)
      `KNOWN(dut.peak_bin_start)
      `KNOWN(dut.peak_valid)
      `KNOWN(dut.peak_bin_end)
      `KNOWN(dut.detected)
      `KNOWN(dut.corr_start)
      `KNOWN(dut.corr_result_valid)

      // unit states and clock gates
      `KNOWN(dut.u_seq.step_q)
      `KNOWN(dut.u_seq.busy)
      `KNOWN(dut.u_capture.arm_q)
      `KNOWN(dut.u_capture.capture_q)
      `KNOWN(dut.u_capture.read_active)
      `KNOWN(dut.u_capture.packer_clk)
      `KNOWN(dut.u_sideband.active)
      `KNOWN(dut.u_sideband.gated_clk)
      `KNOWN(dut.u_replica_gen.active)
      `KNOWN(dut.u_replica_gen.gated_clk)
      `KNOWN(dut.u_fft.state)
      `KNOWN(dut.u_fft.busy)
      `KNOWN(dut.u_fft.gated_clk)
      `KNOWN(dut.u_peak.busy)
      `KNOWN(dut.u_peak.gated_clk)
      `KNOWN(dut.u_corr.active)
      `KNOWN(dut.u_corr.gated_clk)

      // memory requests
      `KNOWN(dut.u_snapshot.en_q)
      `KNOWN(dut.u_snapshot.read_q)
      `KNOWN(dut.u_spec_u0.en_q)
      `KNOWN(dut.u_spec_u0.read_q)
      `KNOWN(dut.u_spec_u1.en_q)
      `KNOWN(dut.u_spec_u1.read_q)
      `KNOWN(dut.u_work0.en_q)
      `KNOWN(dut.u_work0.read_q)
      `KNOWN(dut.u_work1.en_q)
      `KNOWN(dut.u_work1.read_q)
      `KNOWN(dut.u_spec_l0.en_q)
      `KNOWN(dut.u_spec_l0.read_q)
      `KNOWN(dut.u_spec_l1.en_q)
      `KNOWN(dut.u_spec_l1.read_q)
      `KNOWN(dut.u_replica.en_q)
      `KNOWN(dut.u_replica.read_q)
      `KNOWN(dut.u_power.en_q)
      `KNOWN(dut.u_power.read_q)
      `KNOWN(dut.u_code.en_q)
      `KNOWN(dut.u_code.read_q)

      // Every unit clock gate stays open while the reset is asserted, so
      // that the registers behind it see the reset.
      if (!rst_n) begin
        if (dut.u_capture.u_packer_gate.enable !== 1'b1) fault("u_capture.u_packer_gate", "closed in reset");
        if (dut.u_sideband.u_icg.enable !== 1'b1)        fault("u_sideband.u_icg", "closed in reset");
        if (dut.u_replica_gen.u_icg.enable !== 1'b1)     fault("u_replica_gen.u_icg", "closed in reset");
        if (dut.u_fft.u_icg.enable !== 1'b1)             fault("u_fft.u_icg", "closed in reset");
        if (dut.u_peak.u_icg.enable !== 1'b1)            fault("u_peak.u_icg", "closed in reset");
        if (dut.u_corr.u_icg.enable !== 1'b1)            fault("u_corr.u_icg", "closed in reset");
      end
`endif
    end
  end

  // ==========================================================================
  // Front-end clock domain
  // ==========================================================================
`ifndef GATE_LEVEL
  always @(negedge fe_clk) begin
    if (checking) begin
      `KNOWN(dut.fe_core_rst_n)
      `KNOWN(dut.u_capture.fe_arm)
      `KNOWN(dut.u_capture.fe_ack_q)
      `KNOWN(dut.u_capture.fe_overflow_q)
      `KNOWN(dut.u_capture.sample_valid_q)
      `KNOWN(dut.u_capture.write_gray_q)
    end
  end
`endif

  // ==========================================================================
  // Requests and responses
  // ==========================================================================
  // Handshakes are sampled in the middle of the cycle, where a netlist's
  // outputs have settled.
  task automatic send(input logic [63:0] beat);
    logic accepted;
    @(negedge clk);
    s_axis_tdata  = beat;
    s_axis_tvalid = 1'b1;
    s_axis_tlast  = 1'b1;
    do begin
      accepted = s_axis_tready === 1'b1;
      @(negedge clk);
    end while (!accepted);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
  endtask

  bit header = 1'b1;

  always @(negedge clk) begin
    if (m_axis_tvalid === 1'b1) begin
      if (header) begin
        $display("FOUR-STATE RESPONSE %h at %0t", m_axis_tdata, $realtime);
      end
      header = m_axis_tlast === 1'b1;
      packets += header;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (CHECK_FE_EDGES) @(posedge fe_clk);
    checking = 1'b1;
    repeat (RESET_FE_EDGES - CHECK_FE_EDGES) @(posedge fe_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge fe_clk);
    fe_rst_n = 1'b1;

    // CONFIG with one bin, STATUS, then START with no code loaded
    repeat (40) @(negedge clk);
    send({8'h02, 8'h11, 8'd0, 16'h0100, 8'd1, 16'd0});
    send({8'h04, 8'h12, 48'd0});
    send({8'h03, 8'h13, 48'd0});
    repeat (RUN_CYCLES) @(negedge clk);

    if (packets != RESPONSES) begin
      fault("responses", $sformatf("%0d of %0d packets", packets, RESPONSES));
    end
    if (faults != 0) begin
      $error("FOUR-STATE FAIL %0d faults", faults);
    end else begin
      $display("FOUR-STATE PASS %0d responses", packets);
    end
    $finish;
  end

`undef KNOWN

endmodule
