// ============================================================================
// siskin_acq.sv : Galileo E1 snapshot acquisition engine, top level
// ============================================================================

module siskin_acq
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic [7:0]  fe_data,
  input  logic        fe_valid,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n;
  logic fe_core_rst_n;

  acq_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  acq_reset_sync u_fe_reset_sync (
    .clk         (fe_clk),
    .async_rst_n (fe_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (fe_core_rst_n)
  );

  // memory wrappers sit far from the synchronizer
  logic memory_rst_n;

  always_ff @(posedge clk) begin
    memory_rst_n <= core_rst_n;
  end

  // Chains are stitched in the netlist, so the RTL ties the outputs low.
  assign scan_out = '0;

  // ==========================================================================
  // Unit control
  // ==========================================================================
  logic        abort;
  logic        capture_start;
  logic        capture_done;
  logic        capture_error;
  logic        capture_flushed;
  logic        capture_overflow;
  logic        sideband_start;
  logic        sideband_done;
  logic        replica_start;
  logic        replica_done;
  logic        code_slot;
  logic        fft_start;
  logic [1:0]  fft_cmd;
  logic [7:0]  first_bin;
  logic [7:0]  bin_count;
  logic        fft_done;
  logic        power_saturated;
  logic        peak_clear;
  logic [15:0] threshold;
  logic        peak_bin_start;
  logic [7:0]  peak_bin;
  logic        peak_valid;
  logic [3:0][15:0] peak_power;
  logic [3:0][11:0] peak_delay;
  logic        peak_bin_end;
  logic [15:0] best_power;
  logic [11:0] best_delay;
  logic [7:0]  best_bin;
  logic [27:0] best_sum;
  logic        detected;
  logic        corr_start;
  logic        corr_result_valid;
  logic [13:0] refined_delay;
  logic [1:0]  doppler_offset;
  logic [39:0] corr_power;

  // ==========================================================================
  // Memory requests
  // ==========================================================================
  logic         snap_en_capture, snap_we_capture;
  logic [7:0]   snap_addr_capture;
  logic [255:0] snap_wdata_capture;
  logic         snap_en_sideband;
  logic [7:0]   snap_addr_sideband;
  logic         snap_en_corr;
  logic [7:0]   snap_addr_corr;
  logic [255:0] snap_rdata;

  logic [1:0]        specu_en_sideband, specu_we_sideband;
  logic [1:0][7:0]   specu_addr_sideband;
  logic [1:0][255:0] specu_wdata_sideband;
  logic [1:0]        specu_en_fft, specu_we_fft;
  logic [1:0][7:0]   specu_addr_fft;
  logic [1:0][255:0] specu_wdata_fft;
  logic [1:0][255:0] specu_rdata;

  logic [1:0]        specl_en_sideband, specl_we_sideband;
  logic [1:0][7:0]   specl_addr_sideband;
  logic [1:0][255:0] specl_wdata_sideband;
  logic [1:0]        specl_en_fft, specl_we_fft;
  logic [1:0][7:0]   specl_addr_fft;
  logic [1:0][255:0] specl_wdata_fft;
  logic [1:0][255:0] specl_rdata;

  logic [1:0]        work_en_replica, work_we_replica;
  logic [1:0][7:0]   work_addr_replica;
  logic [1:0][255:0] work_wdata_replica;
  logic [1:0]        work_en_fft, work_we_fft;
  logic [1:0][7:0]   work_addr_fft;
  logic [1:0][255:0] work_wdata_fft;
  logic [1:0][255:0] work_rdata;

  logic         replica_en, replica_we;
  logic [7:0]   replica_addr;
  logic [255:0] replica_wdata;
  logic [255:0] replica_rdata;

  logic         power_en, power_we;
  logic [7:0]   power_addr;
  logic [255:0] power_wdata;
  logic [255:0] power_rdata;

  logic         code_en_seq, code_we_seq;
  logic [6:0]   code_addr_seq;
  logic [63:0]  code_wdata_seq;
  logic         code_en_replica;
  logic [6:0]   code_addr_replica;
  logic         code_en_corr;
  logic [6:0]   code_addr_corr;
  logic [63:0]  code_rdata;

  // ==========================================================================
  // Units
  // ==========================================================================
  acq_seq u_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready),
    .code_req_en       (code_en_seq),
    .code_req_we       (code_we_seq),
    .code_req_addr     (code_addr_seq),
    .code_req_wdata    (code_wdata_seq),
    .abort             (abort),
    .capture_start     (capture_start),
    .capture_done      (capture_done),
    .capture_error     (capture_error),
    .capture_flushed   (capture_flushed),
    .capture_overflow  (capture_overflow),
    .sideband_start    (sideband_start),
    .sideband_done     (sideband_done),
    .replica_start     (replica_start),
    .replica_done      (replica_done),
    .code_slot         (code_slot),
    .fft_start         (fft_start),
    .fft_cmd           (fft_cmd),
    .first_bin         (first_bin),
    .bin_count         (bin_count),
    .fft_done          (fft_done),
    .power_saturated   (power_saturated),
    .peak_clear        (peak_clear),
    .threshold         (threshold),
    .best_power        (best_power),
    .best_delay        (best_delay),
    .best_bin          (best_bin),
    .best_sum          (best_sum),
    .detected          (detected),
    .corr_start        (corr_start),
    .corr_result_valid (corr_result_valid),
    .refined_delay     (refined_delay),
    .doppler_offset    (doppler_offset),
    .corr_power        (corr_power)
  );

  acq_capture u_capture (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_n_raw        (rst_n),
    .fe_clk           (fe_clk),
    .fe_rst_n         (fe_core_rst_n),
    .fe_rst_n_raw     (fe_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .fe_data          (fe_data),
    .fe_valid         (fe_valid),
    .start            (capture_start),
    .abort            (abort),
    .done             (capture_done),
    .error            (capture_error),
    .flushed          (capture_flushed),
    .overflow         (capture_overflow),
    .snap_req_en      (snap_en_capture),
    .snap_req_we      (snap_we_capture),
    .snap_req_addr    (snap_addr_capture),
    .snap_req_wdata   (snap_wdata_capture)
  );

  acq_sideband u_sideband (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (sideband_start),
    .abort            (abort),
    .done             (sideband_done),
    .snap_req_en      (snap_en_sideband),
    .snap_req_addr    (snap_addr_sideband),
    .snap_rdata       (snap_rdata),
    .specu_req_en     (specu_en_sideband),
    .specu_req_we     (specu_we_sideband),
    .specu_req_addr   (specu_addr_sideband),
    .specu_req_wdata  (specu_wdata_sideband),
    .specl_req_en     (specl_en_sideband),
    .specl_req_we     (specl_we_sideband),
    .specl_req_addr   (specl_addr_sideband),
    .specl_req_wdata  (specl_wdata_sideband)
  );

  acq_replica u_replica_gen (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (replica_start),
    .abort            (abort),
    .slot             (code_slot),
    .done             (replica_done),
    .code_req_en      (code_en_replica),
    .code_req_addr    (code_addr_replica),
    .code_rdata       (code_rdata),
    .work_req_en      (work_en_replica),
    .work_req_we      (work_we_replica),
    .work_req_addr    (work_addr_replica),
    .work_req_wdata   (work_wdata_replica)
  );

  acq_fft u_fft (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (fft_start),
    .abort            (abort),
    .cmd              (fft_cmd),
    .first_bin        (first_bin),
    .bin_count        (bin_count),
    .done             (fft_done),
    .specu_req_en     (specu_en_fft),
    .specu_req_we     (specu_we_fft),
    .specu_req_addr   (specu_addr_fft),
    .specu_req_wdata  (specu_wdata_fft),
    .specu_rdata      (specu_rdata),
    .specl_req_en     (specl_en_fft),
    .specl_req_we     (specl_we_fft),
    .specl_req_addr   (specl_addr_fft),
    .specl_req_wdata  (specl_wdata_fft),
    .specl_rdata      (specl_rdata),
    .work_req_en      (work_en_fft),
    .work_req_we      (work_we_fft),
    .work_req_addr    (work_addr_fft),
    .work_req_wdata   (work_wdata_fft),
    .work_rdata       (work_rdata),
    .replica_req_en   (replica_en),
    .replica_req_we   (replica_we),
    .replica_req_addr (replica_addr),
    .replica_req_wdata(replica_wdata),
    .replica_rdata    (replica_rdata),
    .power_req_en     (power_en),
    .power_req_we     (power_we),
    .power_req_addr   (power_addr),
    .power_req_wdata  (power_wdata),
    .power_rdata      (power_rdata),
    .peak_bin_start   (peak_bin_start),
    .peak_bin         (peak_bin),
    .peak_valid       (peak_valid),
    .peak_power       (peak_power),
    .peak_delay       (peak_delay),
    .peak_bin_end     (peak_bin_end),
    .power_saturated  (power_saturated)
  );

  acq_peak u_peak (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .clear            (peak_clear),
    .bin_start        (peak_bin_start),
    .bin              (peak_bin),
    .valid            (peak_valid),
    .power            (peak_power),
    .delay            (peak_delay),
    .bin_end          (peak_bin_end),
    .threshold        (threshold),
    .best_power       (best_power),
    .best_delay       (best_delay),
    .best_bin         (best_bin),
    .best_sum         (best_sum),
    .detected         (detected)
  );

  acq_corr u_corr (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (corr_start),
    .abort            (abort),
    .slot             (code_slot),
    .coarse_delay     (best_delay),
    .bin              (best_bin),
    .result_valid     (corr_result_valid),
    .refined_delay    (refined_delay),
    .doppler_offset   (doppler_offset),
    .power            (corr_power),
    .snap_req_en      (snap_en_corr),
    .snap_req_addr    (snap_addr_corr),
    .snap_rdata       (snap_rdata),
    .code_req_en      (code_en_corr),
    .code_req_addr    (code_addr_corr),
    .code_rdata       (code_rdata)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================
  // Every unit holds its requests at zero outside its own phase, so the
  // requests of the units that share a memory are simply ORed.

  acq_sram_256x256 u_snapshot (
    .clk       (clk),
    .rst_n     (memory_rst_n),
    .req_en    (snap_en_capture | snap_en_sideband | snap_en_corr),
    .req_we    (snap_we_capture),
    .req_addr  (snap_addr_capture | snap_addr_sideband | snap_addr_corr),
    .req_wdata (snap_wdata_capture),
    .rdata     (snap_rdata)
  );

  acq_sram_256x256 u_spec_u0 (
    .clk       (clk),
    .rst_n     (memory_rst_n),
    .req_en    (specu_en_sideband[0] | specu_en_fft[0]),
    .req_we    (specu_we_sideband[0] | specu_we_fft[0]),
    .req_addr  (specu_addr_sideband[0] | specu_addr_fft[0]),
    .req_wdata (specu_wdata_sideband[0] | specu_wdata_fft[0]),
    .rdata     (specu_rdata[0])
  );

  acq_sram_256x256 u_spec_u1 (
    .clk       (clk),
    .rst_n     (memory_rst_n),
    .req_en    (specu_en_sideband[1] | specu_en_fft[1]),
    .req_we    (specu_we_sideband[1] | specu_we_fft[1]),
    .req_addr  (specu_addr_sideband[1] | specu_addr_fft[1]),
    .req_wdata (specu_wdata_sideband[1] | specu_wdata_fft[1]),
    .rdata     (specu_rdata[1])
  );

  acq_sram_256x256 u_work0 (
    .clk       (clk),
    .rst_n     (memory_rst_n),
    .req_en    (work_en_replica[0] | work_en_fft[0]),
    .req_we    (work_we_replica[0] | work_we_fft[0]),
    .req_addr  (work_addr_replica[0] | work_addr_fft[0]),
    .req_wdata (work_wdata_replica[0] | work_wdata_fft[0]),
    .rdata     (work_rdata[0])
  );

  acq_sram_256x256 u_work1 (
    .clk       (clk),
    .rst_n     (memory_rst_n),
    .req_en    (work_en_replica[1] | work_en_fft[1]),
    .req_we    (work_we_replica[1] | work_we_fft[1]),
    .req_addr  (work_addr_replica[1] | work_addr_fft[1]),
    .req_wdata (work_wdata_replica[1] | work_wdata_fft[1]),
    .rdata     (work_rdata[1])
  );

  acq_sram_256x256 u_spec_l0 (
    .clk       (clk),
    .rst_n     (memory_rst_n),
    .req_en    (specl_en_sideband[0] | specl_en_fft[0]),
    .req_we    (specl_we_sideband[0] | specl_we_fft[0]),
    .req_addr  (specl_addr_sideband[0] | specl_addr_fft[0]),
    .req_wdata (specl_wdata_sideband[0] | specl_wdata_fft[0]),
    .rdata     (specl_rdata[0])
  );

  acq_sram_256x256 u_spec_l1 (
    .clk       (clk),
    .rst_n     (memory_rst_n),
    .req_en    (specl_en_sideband[1] | specl_en_fft[1]),
    .req_we    (specl_we_sideband[1] | specl_we_fft[1]),
    .req_addr  (specl_addr_sideband[1] | specl_addr_fft[1]),
    .req_wdata (specl_wdata_sideband[1] | specl_wdata_fft[1]),
    .rdata     (specl_rdata[1])
  );

  acq_sram_256x256 u_replica (
    .clk       (clk),
    .rst_n     (memory_rst_n),
    .req_en    (replica_en),
    .req_we    (replica_we),
    .req_addr  (replica_addr),
    .req_wdata (replica_wdata),
    .rdata     (replica_rdata)
  );

  acq_sram_256x256 u_power (
    .clk       (clk),
    .rst_n     (memory_rst_n),
    .req_en    (power_en),
    .req_we    (power_we),
    .req_addr  (power_addr),
    .req_wdata (power_wdata),
    .rdata     (power_rdata)
  );

  acq_sram_128x64 u_code (
    .clk       (clk),
    .rst_n     (memory_rst_n),
    .req_en    (code_en_seq | code_en_replica | code_en_corr),
    .req_we    (code_we_seq),
    .req_addr  (code_addr_seq | code_addr_replica | code_addr_corr),
    .req_wdata (code_wdata_seq),
    .rdata     (code_rdata)
  );

endmodule
