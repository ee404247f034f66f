{
  "top": "shorelark_ere",
  "files": [
    "rtl/ere_pkg.sv",
    "rtl/ere_sram_512x64.sv",
    "rtl/ere_sram_256x64.sv",
    "rtl/ere_clock_gate.sv",
    "rtl/ere_sync.sv",
    "rtl/ere_reset_sync.sv",
    "rtl/ere_crc32.sv",
    "rtl/ere_classifier.sv",
    "rtl/ere_context.sv",
    "rtl/ere_window.sv",
    "rtl/ere_tx_sequencer.sv",
    "rtl/ere_port.sv",
    "rtl/ere_recovery.sv",
    "rtl/ere_ring_node.sv",
    "rtl/ere_registers.sv",
    "rtl/shorelark_ere.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shorelark_ere_tb",
    "files": [
      "tb/ere_tb_pkg.sv",
      "tb/ere_tb_source.sv",
      "tb/ere_tb_sink.sv",
      "tb/ere_tb_dma.sv",
      "tb/ere_tb_ring.sv",
      "tb/shorelark_ere_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=receive",
      "+test=window",
      "+test=refetch",
      "+test=rewind_hold",
      "+test=srr_same_cycle",
      "+test=slots",
      "+test=timeout",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ere_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
