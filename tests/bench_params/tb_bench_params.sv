// ============================================================================
// tb_bench_params.sv : derived bench timing of one build
// ============================================================================

module tb_bench_params;
  import acq_bench_pkg::*;

  logic [63:0] counters;

  initial begin
    counters = counters_word(3);
    $display("LANES %0d S %0d T_S %0d T_B %0d preparation %0d search_3 %0d T_L %0d correlation %0d abort_late %0d",
             LANES, CORR_SAMPLES, T_S, T_B, counters[47:24], counters[23:0], T_L, counters[63:48], T_ABORT_LATE);
    $finish;
  end

endmodule
