{
  "top": "pgdir_slice",
  "files": ["rtl/pgdir_slice*.v", "rtl/pgdir_sram_*.v", "rtl/pgdir_reg_node.v", "rtl/pgdir_clock_gate.v", "rtl/pgdir_sync.v", "rtl/pgdir_reset_sync.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.952, "target_ns": 0.952}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pgdir_tb",
    "files": ["rtl/pgdir_top*.v", "rtl/pgdir_ring_*.v", "rtl/pgdir_pass_bus.v", "rtl/pgdir_regfile_*.v",
              "macros/fakeregfile_32x46.v", "macros/fakeregfile_64x64.v", "tb/pgdir_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_slice_nw",
    "plusargs": [
      "+test=workload",
      "+test=idle_latency",
      "+test=contention +seed=3",
      "+test=snoops +seed=5",
      "+test=backpressure +seed=7",
      "+test=ecc +seed=11",
      "+test=format +seed=13",
      "+test=registers +seed=17",
      "+test=reset_core +seed=19",
      "+test=reset_ring +seed=23",
      "+test=reset_both +seed=29",
      "+test=cases +cases=smoke:dr1_same_page:dr2_victim_window:dr3_full_set:dr5_many_sharers:ecc_double:ecc_single:format_errors:registers:release_rules:victim_ties"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pgdir_ref.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/constraints/pgdir_slice.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
