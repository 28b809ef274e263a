{
  "top": "renamer",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1r1w_32x46.sv",
    "rtl/sram_1rw_64x256.sv",
    "rtl/decode_port.sv",
    "rtl/block_queue.sv",
    "rtl/order_arbiter.sv",
    "rtl/slot_align.sv",
    "rtl/map_table.sv",
    "rtl/dependence.sv",
    "rtl/free_list.sv",
    "rtl/checkpoint.sv",
    "rtl/rename_stage.sv",
    "rtl/alloc_port.sv",
    "rtl/apb_regs.sv",
    "rtl/renamer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "renamer_tb",
    "files": [
      "tb/renamer_model_pkg.sv",
      "tb/renamer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=blocks +seed=1",
      "+test=backpressure +seed=2",
      "+test=restore",
      "+test=scarce +seed=3",
      "+test=redirect +seed=4",
      "+test=core_reset +seed=5",
      "+test=registers",
      "+test=mixed +seed=7",
      "+test=reset_order +seed=8",
      "+test=control_wait +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/renamer_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/renamer.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
