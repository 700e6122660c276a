{
  "top": "dfea_top",
  "files": [
    "build/eco/source/rtl/dfea_pkg.sv",
    "build/eco/source/rtl/part_ingress.sv",
    "build/eco/source/rtl/corr_nibble.sv",
    "build/eco/source/rtl/flush_ctrl.sv",
    "build/eco/source/rtl/bank_wrap.sv",
    "build/eco/source/rtl/gather_port.sv",
    "build/eco/source/rtl/code_regs.sv",
    "build/eco/source/rtl/part_bist.sv",
    "build/eco/source/rtl/part_ctrl.sv",
    "build/eco/source/rtl/dfea_part.sv",
    "build/eco/source/rtl/sync_bit.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/clock_mux.sv",
    "build/eco/source/rtl/clk_rst.sv",
    "build/eco/source/rtl/gather_xbar.sv",
    "build/eco/source/rtl/update_unit.sv",
    "build/eco/source/rtl/sweep_seq.sv",
    "build/eco/source/rtl/apb_core_link.sv",
    "build/eco/source/rtl/apb_regs.sv",
    "build/eco/source/rtl/mc_if.sv",
    "build/eco/source/rtl/tap_ctrl.sv",
    "build/eco/source/rtl/bist_ctrl.sv",
    "build/eco/source/rtl/dfea_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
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
      "build/eco/source/model/fakeram_256x64.sv",
      "build/eco/source/model/dfea_model.sv",
      "build/eco/source/tb/dfea_top_tb.sv"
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
  "model": "build/eco/source/model/dfea_model.sv",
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
