{
  "top": "user_demod",
  "files": [
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/sram_1p_256x64.sv",
    "build/eco/rtl/code_gen.sv",
    "build/eco/rtl/finger.sv",
    "build/eco/rtl/chan_est.sv",
    "build/eco/rtl/combiner.sv",
    "build/eco/rtl/decision_buf.sv",
    "build/eco/rtl/regen.sv",
    "build/eco/rtl/ctx.sv",
    "build/eco/rtl/sym_fifo.sv",
    "build/eco/rtl/pass_ctrl.sv",
    "build/eco/rtl/bist.sv",
    "build/eco/rtl/bc_in.sv",
    "build/eco/rtl/user_demod.sv"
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
      "build/eco/rtl/sram_2p_512x32.sv",
      "build/eco/rtl/fe_in.sv",
      "build/eco/rtl/rb_bank.sv",
      "build/eco/rtl/pass_seq.sv",
      "build/eco/rtl/trunk_repeater.sv",
      "build/eco/rtl/rank.sv",
      "build/eco/rtl/sym_merge.sv",
      "build/eco/rtl/reg_if.sv",
      "build/eco/rtl/csr.sv",
      "build/eco/rtl/cfg_bus.sv",
      "build/eco/rtl/bist_ctrl.sv",
      "build/eco/rtl/sic_demod.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco"
    ],
    "seconds": 40,
    "instance": "dut.u_demod0",
    "plusargs": [
      "+test=workload +cases=tests/cases/eco",
      "+test=weights +cases=tests/cases/eco",
      "+test=delay_step +cases=tests/cases/eco",
      "+test=backpressure +cases=tests/cases/eco",
      "+test=core_reset +cases=tests/cases/eco",
      "+test=reg_reset +cases=tests/cases/eco",
      "+test=regen_snapshot +cases=tests/cases/eco",
      "+test=disabled +cases=tests/cases/eco",
      "+test=strobe_stop +cases=tests/cases/eco",
      "+test=first_window_bist +cases=tests/cases/eco",
      "+test=register_hazards +cases=tests/cases/eco",
      "+test=new_user +cases=tests/cases/eco"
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
