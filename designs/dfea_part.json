{
  "top": "dfea_part",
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
    "rtl/dfea_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dfea_part_tb",
    "files": [
      "model/fakeram_256x64.sv",
      "model/dfea_model.sv",
      "tb/dfea_part_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=hazards",
      "+test=codes",
      "+test=gather",
      "+test=bist",
      "+test=reset",
      "+test=saturate",
      "+test=random_start +verilator+rand+reset+2",
      "+test=bist_list +bist_runs=0.7.1+1.0.0+2.40.1+3.63.0+4.22.1+1.5.1,3.6.0+clean"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dfea_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfea_part/config.mk",
    "sdc": [
      "constraints/dfea_part/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lost_uis",
    "claimed": 0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
