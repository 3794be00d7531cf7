{
  "top": "rsu",
  "files": [
    "build/eco2/src/rtl/rsu_pkg.sv",
    "build/eco2/src/rtl/rsu.sv",
    "build/eco2/src/rtl/rsu_axil_slice.sv",
    "build/eco2/src/rtl/rsu_clock_gate.sv",
    "build/eco2/src/rtl/rsu_coef_table.sv",
    "build/eco2/src/rtl/rsu_hfilter.sv",
    "build/eco2/src/rtl/rsu_knot_mem.sv",
    "build/eco2/src/rtl/rsu_mult.sv",
    "build/eco2/src/rtl/rsu_mv_bin.sv",
    "build/eco2/src/rtl/rsu_pass.sv",
    "build/eco2/src/rtl/rsu_pix_fifo.sv",
    "build/eco2/src/rtl/rsu_product.sv",
    "build/eco2/src/rtl/rsu_recip.sv",
    "build/eco2/src/rtl/rsu_regs.sv",
    "build/eco2/src/rtl/rsu_resampler.sv",
    "build/eco2/src/rtl/rsu_reset_sync.sv",
    "build/eco2/src/rtl/rsu_row_interp.sv",
    "build/eco2/src/rtl/rsu_smoother.sv",
    "build/eco2/src/rtl/rsu_solver.sv",
    "build/eco2/src/rtl/rsu_sram_knot.sv",
    "build/eco2/src/rtl/rsu_sram_tile.sv",
    "build/eco2/src/rtl/rsu_step_sched.sv",
    "build/eco2/src/rtl/rsu_tile_buffer.sv",
    "build/eco2/src/rtl/rsu_vfilter.sv",
    "build/eco2/src/rtl/rsu_vqueue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsu_tb",
    "files": [
      "build/eco2/src/tb/rsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": {
      "RSU_CASES": "\"build/eco2/src/tests/cases/\""
    },
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=sensors",
      "+test=solves",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=clamps",
      "+test=clear_reset",
      "+test=clear_events"
    ]
  },
  "spec": "build/eco2/src/doc/interface.rst",
  "model": "build/eco2/src/model/rsu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
