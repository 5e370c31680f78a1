{
  "top": "rgc",
  "files": [
    "rtl/rgc_sync.sv",
    "rtl/rgc_reset_sync.sv",
    "rtl/rgc_clock_gate.sv",
    "rtl/rgc_sram_256x64.sv",
    "rtl/rgc_sram_256x128.sv",
    "rtl/rgc_carry_save_compressor.sv",
    "rtl/rgc_booth_multiplier.sv",
    "rtl/rgc_stream_in.sv",
    "rtl/rgc_delay_line.sv",
    "rtl/rgc_farrow.sv",
    "rtl/rgc_basis.sv",
    "rtl/rgc_model.sv",
    "rtl/rgc_fast_loop.sv",
    "rtl/rgc_capture.sv",
    "rtl/rgc_correlator.sv",
    "rtl/rgc_block_lms.sv",
    "rtl/rgc_coef_store.sv",
    "rtl/rgc_sync_strobe.sv",
    "rtl/rgc_regs.sv",
    "rtl/rgc_cdc.sv",
    "rtl/rgc_ring.sv",
    "rtl/rgc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "rgc_tb",
    "files": [
      "tb/fakeram_256x64.sv",
      "tb/fakeram_256x128.sv",
      "tb/rgc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=ring_protocol",
      "+test=coef_collision",
      "+test=set_switch",
      "+test=delay_commit",
      "+test=replay",
      "+test=saturation",
      "+test=capture_corr",
      "+test=gaps",
      "+test=commit_phase"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rgc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rgc/settings.tcl",
    "sdc": [
      "constraints/rgc_func.sdc",
      "constraints/rgc_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}