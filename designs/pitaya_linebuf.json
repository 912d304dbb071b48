{
  "top": "pitaya_linebuf",
  "files": [
    "rtl/pitaya_sram_256x128.v",
    "rtl/pitaya_linebuf.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pitaya_linebuf_tb",
    "files": [
      "tb/pitaya_linebuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random",
      "+test=windows",
      "+test=hazards",
      "+test=slots",
      "+test=reset",
      "+test=idle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/reference/pitaya_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pitaya_linebuf/config.mk",
    "sdc": [
      "constraints/pitaya_linebuf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
