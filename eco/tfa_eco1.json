{
  "top": "tfa_top",
  "files": [
    "build/eco1/src/rtl/tfa_abort.sv",
    "build/eco1/src/rtl/tfa_abort_cause.sv",
    "build/eco1/src/rtl/tfa_cause_read.sv",
    "build/eco1/src/rtl/tfa_clock_gate.sv",
    "build/eco1/src/rtl/tfa_comp.sv",
    "build/eco1/src/rtl/tfa_div.sv",
    "build/eco1/src/rtl/tfa_drive.sv",
    "build/eco1/src/rtl/tfa_dwell.sv",
    "build/eco1/src/rtl/tfa_frame_ctrl.sv",
    "build/eco1/src/rtl/tfa_input.sv",
    "build/eco1/src/rtl/tfa_lane.sv",
    "build/eco1/src/rtl/tfa_mul.sv",
    "build/eco1/src/rtl/tfa_reg_port.sv",
    "build/eco1/src/rtl/tfa_regs.sv",
    "build/eco1/src/rtl/tfa_reset_sync.sv",
    "build/eco1/src/rtl/tfa_results.sv",
    "build/eco1/src/rtl/tfa_sine.sv",
    "build/eco1/src/rtl/tfa_sram_256x32.sv",
    "build/eco1/src/rtl/tfa_sram_256x48.sv",
    "build/eco1/src/rtl/tfa_sram_64x64.sv",
    "build/eco1/src/rtl/tfa_sweep.sv",
    "build/eco1/src/rtl/tfa_sync.sv",
    "build/eco1/src/rtl/tfa_top.sv",
    "build/eco1/src/rtl/tfa_xfer.sv"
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
      "build/eco1/src/tb/tfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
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
  "model": "build/eco1/src/model/tfa_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eco.mk",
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
