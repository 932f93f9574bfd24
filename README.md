# Palletjack-DIR

Palletjack-DIR is the page ownership directory of a CXL memory-pooling switch. For every
page of its half of the pooled space it records which of 16 hosts share the page or which
one owns it, and it recalls or downgrades a page by snooping its holders before granting a
conflicting request. It is built in ASAP7 at 1.0 GHz as a top level, `pgdir_top`, that
holds four hardened instances of one directory slice, `pgdir_slice`, with 24 SRAM macros.

![The placed top with its four slices](doc/pgdir_top_small.png)

The picture shows the placed top: the four slice abstracts (north pair at R0, south pair
at MX) and the spine between them with the top's logic, its two replay arrays and its two
payload arrays. It is made by `make readme-image` from `runs/pgdir_top_3_place.png`.

## Status

Not signed off as a whole. The slice signs off: its whole run ends `SIGNOFF PASS
pgdir_slice: 28 passed` (run `slice_signoff_4`). The top is placed with the slice abstract at all four places
and globally routed; its clock tree, routing and sign-off are not done. Flat timing, the
scan shift simulation, coverage at the top and the late ECO are not done.

## Targets and results

Every figure names the run that made it. Runs are listed in `runs/runs.csv`, with a record
of each run that decided something in `runs/*.rst`. Sign-off figures are those recorded in
`runs/signoff.csv`. Timing before the clock tree uses ideal clocks and is an estimate, and
every figure that rests on the fakeram and fakeregfile typical-only views is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained lookups, rotating interleave | at least 1,995 per 1,000 cycles | 2,000 | bench `workload` |
| Lookups with uniform random pages (information) | none | 1,493 per 1,000 cycles | bench `workload` |
| Idle lookup latency, pin to pin | at most 11 cycles | 11 | bench `idle_latency` |
| Slice cells (estimate 24,000; ceiling 48,000) | ways 6 to 8 nearest the estimate | 8,798 at 8 ways | `slice_signoff_4` |
| Top cells (estimate 16,000; ceiling 32,000) | | 39,205 from synthesis | `top_place_10` |
| Slice setup slack, SS 0.63 V 100 C, 5% OCV | at least 0 | +139.3 ps (routed, extracted) | `slice_signoff_4` |
| Slice hold slack, SS and FF | at least 0 | +6.5 ps at FF (routed, extracted) | `slice_signoff_4` |
| Slice static IR drop | at most 0.5% | 0.190% | `slice_signoff_4` |
| Slice clock-pin slew at TT | at most 60 ps | 34.1 ps | `slice_signoff_4` |
| Slice utilization at the first floorplan | 52% | 52% of the core from synthesis | `slice_place_1` |
| Slice placed WNS at SS | at least -50 ps | +168.6 ps | `slice_place_1` |
| Top placed WNS at SS | at least -50 ps | +3.3 ps (ideal clocks) | `top_place_10` |
| Top global route overflow at a 60 um spine | 0 | 0 | `top_place_10` |
| SLVT share | at most 32% per level | slice 0%, top 1.0% | `slice_place_1`, `top_place_10` |
| Slice DRC and LVS | clean | clean | `slice_signoff_4` |
| Slice mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | CI `mutants_slice` |
| Top mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | CI `mutants_top` |
| Slice coverage | 90% of lines and branches | 100% and 99.3% | `slice_signoff_4` |
| Channels between slices | at most 10 um | 8.316 um | `top_place_10` |

The figures above come from commit 0fe8bf8.

## Test command

    make ci

It runs `scripts/ci.sh`, which prints each step and closes with a count of passed and
failed steps: the reference model's own test, `signoff run --only lock,design,bench` and
`--only coverage` at both levels, the four-state reset check, the slice flow through global placement with its design
and floorplan checks and `signoff run --early`, the top's early sign-off on its synthesized
netlist, and mutants at both levels. `.ci/run` installs what it needs and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make gds views DESIGN=pgdir_slice` | the slice to GDS and its hand-off views (about 40 minutes on 8 threads) |
| `make top-gds top-views` | the top around the slice's views: placement, clock tree, routing, GDS and hand-off views |
| `make signoff` | both levels from a clean checkout, `signoff run` on each level, the scan shift simulation and the project's level scripts (hours, outside CI) |
| `make model` | the two Murphi models (about two minutes) |

`scripts/scan_shift.sh` shifts a pattern through every scan chain of both levels' final
netlists in Icarus and checks each of the 40 top segments and the 8 slice chains.

## Tools

The project needs the tools installed on an ASAP7 chip machine and reads the ASAP7 platform
where it lies (`$FLOW_HOME/platforms/asap7`):

* `signoff`, the sign-off command, which judges every level. Only its `SIGNOFF PASS` counts
  as signed off.
* Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout.
* Verilator 5 and Icarus Verilog 13.
* Python 3 (reference model and case generator) and `rumur` (Debian package, for
  `make model` only).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `macros/` | behavioural models of the four SRAM types with their LEF's ports |
| `tb/` | the self-checking testbench and the four-state check |
| `model/` | the reference model, the directed-case generator and the Murphi models |
| `tests/cases/` | directed cases written by `model/make_cases.py` |
| `flow/` | the Tcl flow library, per-block scripts and the constraints by mode |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface guide and design-review record |
| `runs/` | run table, run records and layout pictures |

## Open items

Each miss that a sign-off check sees stands in `signoff/pending` with its figure.

* The slice's hold slack at FF is 6.5 ps, close to the 4 to 6 ps by which flat timing is
  expected to read hold worse than the slice alone.
* The top has no clock tree, routing, GDS or whole sign-off run yet, so every layout,
  timing and deck check of the top stands in `signoff/pending`. Its placed timing uses
  ideal clocks and the slice's Liberty views, which carry the slice's own 5% derate, so
  slice arcs are derated twice at the top.
* The top synthesizes to 39,205 cells against the estimate of 16,000. The per-entry snoop
  fields (about 9,000 cells) and the exact waiting keys of the replay queue are the largest
  parts.
* The slice synthesizes to 8,798 cells against the estimate of 24,000 at the largest
  accepted way count, so the slice outline (110.5 by 100.4 um) is smaller than the plan's
  first estimate and the top's die follows it.
* Flat timing across both levels, the scan shift simulation through every chain,
  coverage at the top and the hand-off views of the top are not done. The scan chains of
  the top were checked only by tracing nets.
* The Murphi pipeline model is smaller than the design: it does not reach two slices, a
  slice out of credits, a full table while a set is free or more than one snoop per
  transaction. It also hands out match ports with one shared turn, where the RTL keeps a
  turn per port.
* Mutant survivors that no test at the ports reaches: the first-credit gate of one slice
  (the four slices clear together), the wrong-channel recovery of the completion (the
  slices answer in order), and the saturation of the ECC counters (65,535 events).
