{
  "top": "qujing_slh",
  "files": [
    "rtl/slh_pkg.sv",
    "rtl/slh_clock_gate.sv",
    "rtl/slh_sync.sv",
    "rtl/slh_sram_256x256.sv",
    "rtl/slh_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qujing_slh_tb",
    "files": [
      "tb/models/fakeram7_256x256.v",
      "tb/models/fakeram_256x64.v",
      "tb/qujing_slh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "wots_pk_slots",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FIPS 205, Stateless Hash-Based Digital Signature Standard",
      "A Scalable and Secure Hardware Architecture for SLH-DSA (HASP 2026)"
    ]
  }
}
