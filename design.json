{
  "top": "blackbuck_md",
  "files": [
    "rtl/bbmd_clock_gate.v",
    "rtl/bbmd_sync.v",
    "rtl/bbmd_reset_sync.v",
    "rtl/bbmd_sram_64x256.v",
    "rtl/bbmd_sram_128x64.v",
    "rtl/bbmd_sram_256x34.v",
    "rtl/bbmd_sram_256x64.v",
    "rtl/bbmd_ref_stage.v",
    "rtl/bbmd_pred_in.v",
    "rtl/bbmd_bi_average.v",
    "rtl/bbmd_satd_lane.v",
    "rtl/bbmd_cost_writer.v",
    "rtl/bbmd_mv_in.v",
    "rtl/bbmd_stage_load.v",
    "rtl/bbmd_mv_cost.v",
    "rtl/bbmd_decision.v",
    "rtl/bbmd_dec_out.v",
    "rtl/bbmd_direct.v",
    "rtl/bbmd_neighbor.v",
    "rtl/bbmd_col_fifo.v",
    "rtl/bbmd_sequencer.v",
    "rtl/bbmd_regs.v",
    "rtl/bbmd_apb_bridge.v",
    "rtl/blackbuck_md.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blackbuck_md_tb",
    "files": [
      "tb/blackbuck_md_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=temporal",
      "+test=pslice",
      "+test=edges",
      "+test=wide",
      "+test=boundary",
      "+test=mvlimit",
      "+test=order",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=short_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/blackbuck_md.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_256x34",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/blackbuck_md/setup.tcl",
    "sdc": [
      "constraints/blackbuck_md.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
