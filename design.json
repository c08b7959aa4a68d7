{
  "top": "siskin_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_icg.sv",
    "rtl/acq_sram_256x256.sv",
    "rtl/acq_sram_128x64.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_sideband.sv",
    "rtl/acq_replica.sv",
    "rtl/acq_fft_twiddle_rom.sv",
    "rtl/acq_fft_twiddle.sv",
    "rtl/acq_fft_cmul.sv",
    "rtl/acq_fft_scale.sv",
    "rtl/acq_fft_butterfly.sv",
    "rtl/acq_fft_premult.sv",
    "rtl/acq_fft_input.sv",
    "rtl/acq_fft_power.sv",
    "rtl/acq_fft_output.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_corr.sv",
    "rtl/acq_seq.sv",
    "rtl/siskin_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fe_clk",
      "period_ns": 15.258,
      "target_ns": 15.258
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_siskin_acq",
    "files": [
      "tb/acq_bench_pkg.sv",
      "tb/acq_bench_if.sv",
      "tb/tb_siskin_acq.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload_bins2 +case2=workload_bins6",
      "+test=detect +cases=delay_low:5,delay_zero:1,delay_wrap:16383,delay_top:16381,code_word_edge:608,code_word_edge:608",
      "+test=detect +cases=doppler_negative:9000,bin_wrap:12345,offset_plus:7000,offset_minus:3332,replica_line:6000",
      "+test=detect +cases=mid_delay:5000,mid_delay_high_threshold:5000,noise_only:noise,strong:10000,saturated:14000,interferer",
      "+test=errors +case=delay_low",
      "+test=backpressure +case=offset_plus",
      "+test=reset +case=delay_wrap",
      "+test=overrun +case=offset_minus +case2=delay_low",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review +case=single_bin"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/acq_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/siskin_acq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_bin_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fast Acquisition Unit for GPS/GALILEO Receivers in Space Environment"
    ]
  }
}
