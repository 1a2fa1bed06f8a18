{
  "top": "frc",
  "files": [
    "rtl/frc_pkg.sv",
    "rtl/frc_admission.sv",
    "rtl/frc_bank.sv",
    "rtl/frc_binning.sv",
    "rtl/frc_clock_gate.sv",
    "rtl/frc_clock_mux.sv",
    "rtl/frc_csr.sv",
    "rtl/frc_egress.sv",
    "rtl/frc_egress_sched.sv",
    "rtl/frc_ingress.sv",
    "rtl/frc_reset_sync.sv",
    "rtl/frc_ring.sv",
    "rtl/frc_sram_288.sv",
    "rtl/frc_sync.sv",
    "rtl/frc_timebase.sv",
    "rtl/frc_tracker.sv",
    "rtl/frc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frc_tb",
    "files": [
      "tb/frc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cut_through",
      "+test=admission +seed=1",
      "+test=binning",
      "+test=banks",
      "+test=credits",
      "+test=config",
      "+test=protocol",
      "+test=reset +seed=1",
      "+test=counters",
      "+test=isp_limit",
      "+test=mixed +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/frc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/frc.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}