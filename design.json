{
  "top": "dcmp",
  "files": [
    "rtl/dcmp_clock_gate.v",
    "rtl/dcmp_sram_256x64.v",
    "rtl/dcmp_fifo.v",
    "rtl/table_copy.v",
    "rtl/lane_decoder.v",
    "rtl/copy_engine.v",
    "rtl/history_unit.v",
    "rtl/lane_group.v",
    "rtl/stream_parser.v",
    "rtl/table_builder.v",
    "rtl/refill_router.v",
    "rtl/prefix_sum.v",
    "rtl/tile_control.v",
    "rtl/crossbar_network.v",
    "rtl/history_crossbar.v",
    "rtl/output_packer.v",
    "rtl/l2_skid.v",
    "rtl/dcmp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dcmp_tb",
    "files": [
      "tb/dcmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=history",
      "+test=tiles",
      "+test=errors_drop",
      "+test=errors_halt",
      "+test=neighbours",
      "+test=reset",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2 +gaps",
      "+test=status_hold",
      "+test=long_codes",
      "+test=repairs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x64",
    "lane_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcmp/settings.tcl",
    "sdc": [
      "constraints/dcmp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
