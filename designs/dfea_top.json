{
  "top": "dfea_top",
  "files": [
    "rtl/dfea_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/part_ingress.sv",
    "rtl/corr_nibble.sv",
    "rtl/flush_ctrl.sv",
    "rtl/bank_wrap.sv",
    "rtl/gather_port.sv",
    "rtl/code_regs.sv",
    "rtl/part_bist.sv",
    "rtl/part_ctrl.sv",
    "rtl/dfea_part.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clk_rst.sv",
    "rtl/gather_xbar.sv",
    "rtl/update_unit.sv",
    "rtl/sweep_seq.sv",
    "rtl/apb_core_link.sv",
    "rtl/apb_regs.sv",
    "rtl/mc_if.sv",
    "rtl/tap_ctrl.sv",
    "rtl/bist_ctrl.sv",
    "rtl/dfea_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfea_top_tb",
    "files": [
      "model/fakeram_256x64.sv",
      "model/dfea_model.sv",
      "tb/dfea_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=apb",
      "+test=mbist",
      "+test=mc",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_tap",
      "+test=reset_min",
      "+test=random_start +verilator+rand+reset+2",
      "+test=test_mode",
      "+test=mbist_list +bist_runs=1.0.5.1,1.1.41.0,1.3.63.1,6.2.0.0,6.4.22.1+0.4.12.0,7.0.50.1,6.3.7.1+clean"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dfea_model.sv",
  "macros": [
    "fakeram_256x64",
    "dfea_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfea_top/config.mk",
    "sdc": [
      "constraints/dfea_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
