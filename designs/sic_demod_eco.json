{
  "top": "sic_demod",
  "files": [
    "build/eco/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.4771,
      "target_ns": 8.4771
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sic_demod_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco"
    ],
    "seconds": 40,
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
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "user_demod"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sic_demod/config.mk",
    "sdc": [
      "constraints/sic_demod.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
