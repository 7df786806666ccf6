{
  "top": "lkc",
  "files": [
    "rtl/lkc_sync.sv",
    "rtl/lkc_reset_sync.sv",
    "rtl/lkc_reset_level.sv",
    "rtl/lkc_clock_gate.sv",
    "rtl/lkc_sram_2p.sv",
    "rtl/lkc_sram_1p.sv",
    "rtl/lkc_sample_fifo.sv",
    "rtl/lkc_complex_multiplier.sv",
    "rtl/lkc_twiddle_rom.sv",
    "rtl/lkc_twiddle.sv",
    "rtl/lkc_sram_delay.sv",
    "rtl/lkc_fft_stage.sv",
    "rtl/lkc_fft.sv",
    "rtl/lkc_table_access.sv",
    "rtl/lkc_canceller.sv",
    "rtl/lkc_ring_node.sv",
    "rtl/lkc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "clk_smp",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lkc_tb",
    "files": [
      "tb/lkc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_ring",
      "+test=table_traffic",
      "+test=control",
      "+test=enable_freeze",
      "+test=misplaced_start",
      "+test=overflow",
      "+test=extremes",
      "+test=ring_protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lkc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
