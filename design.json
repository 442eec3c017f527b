{
  "top": "tfa_top",
  "files": [
    "rtl/tfa_abort.sv",
    "rtl/tfa_clock_gate.sv",
    "rtl/tfa_comp.sv",
    "rtl/tfa_div.sv",
    "rtl/tfa_drive.sv",
    "rtl/tfa_dwell.sv",
    "rtl/tfa_frame_ctrl.sv",
    "rtl/tfa_input.sv",
    "rtl/tfa_lane.sv",
    "rtl/tfa_mul.sv",
    "rtl/tfa_reg_port.sv",
    "rtl/tfa_regs.sv",
    "rtl/tfa_reset_sync.sv",
    "rtl/tfa_results.sv",
    "rtl/tfa_sine.sv",
    "rtl/tfa_sram_256x32.sv",
    "rtl/tfa_sram_256x48.sv",
    "rtl/tfa_sram_64x64.sv",
    "rtl/tfa_sweep.sv",
    "rtl/tfa_sync.sv",
    "rtl/tfa_xfer.sv",
    "rtl/tfa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfa_tb",
    "files": [
      "tb/tfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=abort +seed=1",
      "+test=ready +seed=2",
      "+test=stall +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_cfg +seed=5",
      "+test=reset_both +seed=6",
      "+test=fullscale",
      "+test=peaks",
      "+test=tables",
      "+test=timeout",
      "+test=settle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tfa_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stages.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
