{
  "top": "qujing_slh",
  "files": [
    "rtl/slh_pkg.sv",
    "rtl/slh_jobs_pkg.sv",
    "rtl/qujing_slh.sv",
    "rtl/slh_addr.sv",
    "rtl/slh_arbiter.sv",
    "rtl/slh_clock_gate.sv",
    "rtl/slh_clocks.sv",
    "rtl/slh_command.sv",
    "rtl/slh_dom_and.sv",
    "rtl/slh_entropy.sv",
    "rtl/slh_fors_index.sv",
    "rtl/slh_fors_treehash.sv",
    "rtl/slh_keccak_round.sv",
    "rtl/slh_keygen.sv",
    "rtl/slh_masked_keccak.sv",
    "rtl/slh_prng.sv",
    "rtl/slh_regs.sv",
    "rtl/slh_ring.sv",
    "rtl/slh_round_unit.sv",
    "rtl/slh_seed_store.sv",
    "rtl/slh_sign.sv",
    "rtl/slh_sram_256x256.sv",
    "rtl/slh_sram_256x64.sv",
    "rtl/slh_stream_in.sv",
    "rtl/slh_stream_out.sv",
    "rtl/slh_stream_queue.sv",
    "rtl/slh_sync.sv",
    "rtl/slh_tree_engine.sv",
    "rtl/slh_verify.sv",
    "rtl/slh_wots_engine.sv"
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
      "tb/models/AND2x2_ASAP7_75t_L.v",
      "tb/models/AND3x1_ASAP7_75t_L.v",
      "tb/models/BUFx4f_ASAP7_75t_L.v",
      "tb/models/ICGx2_ASAP7_75t_L.v",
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
      "+test=workload",
      "+test=sign",
      "+test=verify",
      "+test=stream +seed=3",
      "+test=errors",
      "+test=resets +seed=7",
      "+test=clocks +seed=11",
      "+test=scan +seed=5",
      "+test=sign256",
      "+test=reset_write",
      "+test=short_nodes",
      "+test=tree_words"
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
