{
  "top": "pgdir_slice",
  "files": ["rtl/pgdir_slice*.v", "rtl/pgdir_sram_*.v", "rtl/pgdir_reg_node.v", "rtl/pgdir_clock_gate.v", "rtl/pgdir_sync.v", "rtl/pgdir_reset_sync.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pgdir_tb",
    "files": ["rtl/*.v", "tb/pgdir_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_slice_nw",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/pgdir_ref.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/constraints/pgdir_slice.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
