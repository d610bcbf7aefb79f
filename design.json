{
  "top": "hist_engine",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/bank_ram.v",
    "rtl/link_rx.v",
    "rtl/rate_conv.v",
    "rtl/config.v",
    "rtl/bin_mapper.v",
    "rtl/bank_xbar.v",
    "rtl/bank_update.v",
    "rtl/scan_unit.v",
    "rtl/result_fifo.v",
    "rtl/thru_pipe.v",
    "rtl/hist_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "clk_tdc",
      "period_ns": 13.888,
      "target_ns": 13.888
    },
    {
      "port": "clk_rd",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tdc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rd_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hist_engine_tb",
    "files": [
      "tb/hist_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=thresholds",
      "+test=wall",
      "+test=random",
      "+test=workload",
      "+test=reset_tdc",
      "+test=reset_core",
      "+test=reset_rd",
      "+test=reset_min",
      "+test=reset_sweep",
      "+test=stall",
      "+test=shift"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hist_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/hist_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
