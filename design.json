{
  "top": "lct_tuner",
  "files": [
    "rtl/lct_corr_pkg.sv",
    "rtl/lct_sync.sv",
    "rtl/lct_reset_sync.sv",
    "rtl/lct_clock_mux.sv",
    "rtl/lct_clock_gate.sv",
    "rtl/lct_sram_256x48.sv",
    "rtl/lct_sram_512x64.sv",
    "rtl/lct_clocks.sv",
    "rtl/lct_resets.sv",
    "rtl/lct_capture.sv",
    "rtl/lct_corr_lane.sv",
    "rtl/lct_corr.sv",
    "rtl/lct_rsqrt.sv",
    "rtl/lct_solver.sv",
    "rtl/lct_history.sv",
    "rtl/lct_seq.sv",
    "rtl/lct_regs_apb.sv",
    "rtl/lct_regs_core.sv",
    "rtl/lct_regs.sv",
    "rtl/lct_tuner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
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
    "top": "lct_tuner_tb",
    "files": [
      "tb/lct_tuner_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=core_reset +seed=3",
      "+test=apb_reset +seed=4",
      "+test=random_start +seed=5 +verilator+rand+reset+2",
      "+test=clipping +seed=6",
      "+test=retune_clip +seed=7",
      "+test=masking +seed=8",
      "+test=range_end +seed=9",
      "+test=scan_clocks +seed=10",
      "+test=rejected +seed=11",
      "+test=stop_judgement +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/loop.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "pass_efficiency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
