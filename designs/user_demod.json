{
  "top": "user_demod",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/code_gen.sv",
    "rtl/finger.sv",
    "rtl/chan_est.sv",
    "rtl/combiner.sv",
    "rtl/decision_buf.sv",
    "rtl/regen.sv",
    "rtl/ctx.sv",
    "rtl/sym_fifo.sv",
    "rtl/pass_ctrl.sv",
    "rtl/bist.sv",
    "rtl/bc_in.sv",
    "rtl/user_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.4771,
      "target_ns": 8.4771
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sic_demod_tb",
    "files": [
      "rtl/sram_2p_512x32.sv",
      "rtl/fe_in.sv",
      "rtl/rb_bank.sv",
      "rtl/pass_seq.sv",
      "rtl/trunk_repeater.sv",
      "rtl/rank.sv",
      "rtl/sym_merge.sv",
      "rtl/reg_if.sv",
      "rtl/csr.sv",
      "rtl/cfg_bus.sv",
      "rtl/bist_ctrl.sv",
      "rtl/sic_demod.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_demod0",
    "plusargs": [
      "+test=workload",
      "+test=delay_step",
      "+test=first_window",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=regen_snapshot",
      "+test=disabled",
      "+test=strobe_stop",
      "+test=bist",
      "+test=register_hazards",
      "+test=new_user"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sic_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/user_demod/config.mk",
    "sdc": [
      "constraints/user_demod.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
