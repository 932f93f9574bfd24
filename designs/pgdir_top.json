{
  "top": "pgdir_top",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pgdir_tb",
    "files": ["tb/pgdir_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/pgdir_ref.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/constraints/pgdir_top.sdc"]},
  "goal": {"figure": "bench_lookups_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
