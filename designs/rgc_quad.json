{
  "top": "rgc_quad",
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
    "rtl/rgc.sv",
    "rtl/rgc_quad.sv"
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
    "top": "rgc_quad_tb",
    "files": [
      "tb/fakeram_256x64.sv",
      "tb/fakeram_256x128.sv",
      "tb/rgc_quad_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=set_switch",
      "+test=set_switch_write_back",
      "+test=first_strobe",
      "+test=arm_straddle",
      "+test=leg_case +case=capture_corr +legs=0123",
      "+test=leg_case +case=saturation +legs=0123",
      "+test=leg_case +case=gaps +legs=13",
      "+test=leg_case +case=delay_commit +legs=0",
      "+test=leg_case +case=delay_commit +legs=1",
      "+test=leg_case +case=delay_commit +legs=2",
      "+test=leg_case +case=delay_commit +legs=3",
      "+test=ring_errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rgc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "rgc"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rgc_quad/settings.tcl",
    "sdc": [
      "constraints/rgc_quad_func.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
