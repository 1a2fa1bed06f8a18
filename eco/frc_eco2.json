{
  "top": "frc",
  "files": [
    "build/frc_eco2/src/rtl/frc_pkg.sv",
    "build/frc_eco2/src/rtl/frc_admission.sv",
    "build/frc_eco2/src/rtl/frc_bank.sv",
    "build/frc_eco2/src/rtl/frc_binning.sv",
    "build/frc_eco2/src/rtl/frc_clock_gate.sv",
    "build/frc_eco2/src/rtl/frc_clock_mux.sv",
    "build/frc_eco2/src/rtl/frc_csr.sv",
    "build/frc_eco2/src/rtl/frc_egress.sv",
    "build/frc_eco2/src/rtl/frc_egress_sched.sv",
    "build/frc_eco2/src/rtl/frc_ingress.sv",
    "build/frc_eco2/src/rtl/frc_reset_sync.sv",
    "build/frc_eco2/src/rtl/frc_ring.sv",
    "build/frc_eco2/src/rtl/frc_sram_288.sv",
    "build/frc_eco2/src/rtl/frc_sync.sv",
    "build/frc_eco2/src/rtl/frc_timebase.sv",
    "build/frc_eco2/src/rtl/frc_tracker.sv",
    "build/frc_eco2/src/rtl/frc.sv"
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
      "build/frc_eco2/src/tb/frc_tb.sv"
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
  "spec": "build/frc_eco2/src/doc/interface.rst",
  "model": "build/frc_eco2/src/model/frc_model.py",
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
