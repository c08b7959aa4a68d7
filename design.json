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
      "tb/tb_siskin_acq.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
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
