{
  "top": "ibiza_gnn",
  "files": [
    "rtl/clock_gate.v",
    "rtl/macro_clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/sram_64x256.v",
    "rtl/sram_256x128.v",
    "rtl/sram_128x64.v",
    "rtl/requant.v",
    "rtl/mac.v",
    "rtl/node_lane.v",
    "rtl/weight_broadcast.v",
    "rtl/gather_arbiter.v",
    "rtl/gather_crossbar.v",
    "rtl/gather_accumulate.v",
    "rtl/bank_write.v",
    "rtl/pool.v",
    "rtl/output_head.v",
    "rtl/sequencer.v",
    "rtl/gnn_core.v",
    "rtl/stream_in.v",
    "rtl/config_loader.v",
    "rtl/graph_builder.v",
    "rtl/result_queue.v",
    "rtl/stream_out.v",
    "rtl/ibiza_gnn.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ibiza_gnn_tb",
    "files": [
      "tb/ibiza_gnn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=config",
      "+test=output +then=forced",
      "+test=reset +then=reset_owed",
      "+test=review",
      "+test=smoke +then=compare",
      "+test=prescale"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ibiza_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
