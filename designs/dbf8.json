{
  "top": "dbf8",
  "files": [
    "rtl/dbf_clock_gate.v",
    "rtl/dbf_reset_sync.v",
    "rtl/dbf_sram_256x48.v",
    "rtl/dbf_sram_256x64.v",
    "rtl/dbf_sram_64x64.v",
    "rtl/dbf_in.v",
    "rtl/dbf_cfg.v",
    "rtl/dbf_ctrl.v",
    "rtl/dbf_ctb.v",
    "rtl/dbf_mc.v",
    "rtl/dbf_cal.v",
    "rtl/dbf_lane.v",
    "rtl/dbf_coef.v",
    "rtl/dbf_out.v",
    "rtl/dbf.v",
    "rtl/dbf8.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dbf_tb",
    "files": [
      "tb/dbf8_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=stall +ready=random +gaps=random +seed=1",
      "+case=stall +ready=holds",
      "+case=frame_change +ready=frame",
      "+case=bin_rules",
      "+case=bin_rules +ready=random +gaps=random +seed=2",
      "+case=reset +ready=first",
      "+case=reset +ready=random +seed=3",
      "+case=rewrite",
      "+case=extremes",
      "+case=malformed",
      "+case=reload_stall +ready=fill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dbf8.mk",
    "sdc": [
      "constraints/dbf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
