{
  "top": "rsu",
  "files": [
    "build/lp/src/rtl/rsu_pkg.sv",
    "build/lp/src/rtl/rsu.sv",
    "build/lp/src/rtl/rsu_axil_slice.sv",
    "build/lp/src/rtl/rsu_clock_gate.sv",
    "build/lp/src/rtl/rsu_coef_table.sv",
    "build/lp/src/rtl/rsu_hfilter.sv",
    "build/lp/src/rtl/rsu_knot_mem.sv",
    "build/lp/src/rtl/rsu_mult.sv",
    "build/lp/src/rtl/rsu_mv_bin.sv",
    "build/lp/src/rtl/rsu_pass.sv",
    "build/lp/src/rtl/rsu_pix_fifo.sv",
    "build/lp/src/rtl/rsu_product.sv",
    "build/lp/src/rtl/rsu_recip.sv",
    "build/lp/src/rtl/rsu_regs.sv",
    "build/lp/src/rtl/rsu_resampler.sv",
    "build/lp/src/rtl/rsu_reset_sync.sv",
    "build/lp/src/rtl/rsu_row_interp.sv",
    "build/lp/src/rtl/rsu_smoother.sv",
    "build/lp/src/rtl/rsu_solver.sv",
    "build/lp/src/rtl/rsu_sram_knot.sv",
    "build/lp/src/rtl/rsu_sram_tile.sv",
    "build/lp/src/rtl/rsu_step_sched.sv",
    "build/lp/src/rtl/rsu_tile_buffer.sv",
    "build/lp/src/rtl/rsu_vfilter.sv",
    "build/lp/src/rtl/rsu_vqueue.sv"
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
      "build/lp/src/tb/rsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": {
      "RSU_CASES": "\"build/lp/src/tests/cases/\""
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
  "spec": "build/lp/src/doc/interface.rst",
  "model": "build/lp/src/model/rsu_model.py",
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
