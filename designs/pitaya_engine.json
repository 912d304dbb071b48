{
  "top": "pitaya_engine",
  "files": [
    "rtl/pitaya_sram_128x64.v",
    "rtl/pitaya_rf_64x64.v",
    "rtl/pitaya_clock_gate.v",
    "rtl/nbr_store.v",
    "rtl/ref_builder.v",
    "rtl/luma_downsample.v",
    "rtl/cclm_model.v",
    "rtl/cclm_predict.v",
    "rtl/engine_ctrl.v",
    "rtl/pitaya_engine.v"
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
    "top": "pitaya_tb",
    "files": [
      "rtl/pitaya_sram_256x128.v",
      "rtl/pitaya_linebuf.v",
      "rtl/pitaya_sync.v",
      "rtl/pitaya_clock_gate.v",
      "rtl/pitaya_divider.v",
      "rtl/pitaya_regs.v",
      "rtl/pitaya_dispatch.v",
      "rtl/pitaya_tracker.v",
      "rtl/pitaya_merge.v",
      "rtl/pitaya_strip.v",
      "rtl/pitaya_channel.v",
      "rtl/pitaya_top.v",
      "tb/pitaya_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=formats",
      "+test=edges",
      "+test=boundary",
      "+test=pictures",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=gating",
      "+test=registers",
      "+test=small422",
      "+test=wide"
    ],
    "instance": "dut.u_engine0"
  },
  "spec": "doc/spec.rst",
  "model": "model/reference/pitaya_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pitaya_engine/config.mk",
    "sdc": [
      "constraints/pitaya_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ref_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
