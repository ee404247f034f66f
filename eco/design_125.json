{
  "top": "shorelark_ere",
  "files": [
    "build/respin_125/rtl/ere_pkg.sv",
    "build/respin_125/rtl/ere_sram_512x64.sv",
    "build/respin_125/rtl/ere_sram_256x64.sv",
    "build/respin_125/rtl/ere_clock_gate.sv",
    "build/respin_125/rtl/ere_sync.sv",
    "build/respin_125/rtl/ere_reset_sync.sv",
    "build/respin_125/rtl/ere_crc32.sv",
    "build/respin_125/rtl/ere_classifier.sv",
    "build/respin_125/rtl/ere_context.sv",
    "build/respin_125/rtl/ere_window.sv",
    "build/respin_125/rtl/ere_tx_sequencer.sv",
    "build/respin_125/rtl/ere_port.sv",
    "build/respin_125/rtl/ere_recovery.sv",
    "build/respin_125/rtl/ere_ring_node.sv",
    "build/respin_125/rtl/ere_registers.sv",
    "build/respin_125/rtl/shorelark_ere.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "tests/cases_respin"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases_respin",
      "+test=receive +cases=tests/cases_respin",
      "+test=window +cases=tests/cases_respin",
      "+test=refetch +cases=tests/cases_respin",
      "+test=rewind_hold +cases=tests/cases_respin",
      "+test=srr_same_cycle +cases=tests/cases_respin",
      "+test=slots +cases=tests/cases_respin",
      "+test=timeout +cases=tests/cases_respin",
      "+test=reset_main +cases=tests/cases_respin",
      "+test=reset_ring +cases=tests/cases_respin",
      "+test=random +seed=1 +cases=tests/cases_respin",
      "+test=random +seed=2 +cases=tests/cases_respin"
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
      "constraints/func_125.sdc"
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
