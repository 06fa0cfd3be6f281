{
  "top": "desman_rtsa",
  "files": [
    "rtl/rtsa_sync.sv",
    "rtl/rtsa_reset_sync.sv",
    "rtl/rtsa_clock_gate.sv",
    "rtl/rtsa_sram_1p_256x32.sv",
    "rtl/rtsa_sram_1p_256x16.sv",
    "rtl/rtsa_sram_2p_256x32.sv",
    "rtl/rtsa_capture.sv",
    "rtl/rtsa_fft_twiddle_rom.sv",
    "rtl/rtsa_fft_adder.sv",
    "rtl/rtsa_fft_bf2i.sv",
    "rtl/rtsa_fft_bf2ii.sv",
    "rtl/rtsa_fft_delay.sv",
    "rtl/rtsa_fft_twiddle.sv",
    "rtl/rtsa_fft.sv",
    "rtl/rtsa_detector.sv",
    "rtl/rtsa_mask.sv",
    "rtl/rtsa_burst.sv",
    "rtl/rtsa_persist_bank.sv",
    "rtl/rtsa_persist.sv",
    "rtl/rtsa_stream_out.sv",
    "rtl/rtsa_ahb_slave.sv",
    "rtl/rtsa_bridge.sv",
    "rtl/rtsa_regs.sv",
    "rtl/desman_rtsa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "desman_rtsa_tb",
    "files": [
      "tb/desman_rtsa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=stop_restart",
      "+test=backpressure",
      "+test=rates",
      "+test=saturation",
      "+test=trace",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtsa_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spectrum_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
