{
  "top": "dmvd",
  "files": [
    "rtl/dmvd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/win_bank.sv",
    "rtl/cand_bank.sv",
    "rtl/cand_in.sv",
    "rtl/cand_unit.sv",
    "rtl/win_write.sv",
    "rtl/win_fetch.sv",
    "rtl/win_align.sv",
    "rtl/interp.sv",
    "rtl/cost_array.sv",
    "rtl/min5.sv",
    "rtl/search_ctrl.sv",
    "rtl/search_core.sv",
    "rtl/mv_out.sv",
    "rtl/reg_file.sv",
    "rtl/reg_sync.sv",
    "rtl/dmvd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmvd_tb",
    "files": [
      "tb/dmvd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=stalls +seed=7",
      "+test=scale",
      "+test=phases",
      "+test=ranking",
      "+test=flat",
      "+test=unusable",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dmvd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
