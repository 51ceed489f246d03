{
  "top": "rtu_top",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_sram_256x256.sv",
    "rtl/rtu_sram_256x128.sv",
    "rtl/rtu_sram_256x32.sv",
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_sync.sv",
    "rtl/rtu_reset_sync.sv",
    "rtl/rtu_lane.sv",
    "rtl/rtu_tile.sv",
    "rtl/rtu_setup.sv",
    "rtl/rtu_feeder.sv",
    "rtl/rtu_ray_in.sv",
    "rtl/rtu_pair_queue.sv",
    "rtl/rtu_fill.sv",
    "rtl/rtu_slot_table.sv",
    "rtl/rtu_arbiter.sv",
    "rtl/rtu_alpha.sv",
    "rtl/rtu_regs.sv",
    "rtl/rtu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtu_tb",
    "files": [
      "tb/rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=arith",
      "+test=random",
      "+test=reuse",
      "+test=lasthit",
      "+test=rewrite",
      "+test=alpha_flood",
      "+test=nohit",
      "+test=review2",
      "+test=workload",
      "+test=workload_all_pairs +cases=workload",
      "+test=reset_traffic +cases=random",
      "+test=reset_min +cases=lasthit +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rtu_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_256x32",
    "rtu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rtu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
