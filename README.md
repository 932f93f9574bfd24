# Palletjack-DIR

Palletjack-DIR is the page ownership directory of a CXL memory-pooling switch. For every
page of its half of the pooled space it records which of 16 hosts share the page or which
one owns it, and it recalls or downgrades a page by snooping its holders before granting a
conflicting request. It is built in ASAP7 at 1.0 GHz as a top level, `pgdir_top`, that
holds four hardened instances of one directory slice, `pgdir_slice`, with 24 SRAM macros.

![The routed top with its four slices](doc/pgdir_top_small.png)

The picture shows the routed top (run `top_route_2`): the four slices (north pair at R0,
south pair at MX) and the spine between them with the top's logic, its two replay arrays
and its two payload arrays. It is made by `make readme-image` from
`runs/pgdir_top_6_final.png`.

## Status

Not signed off as a whole. The slice signs off: its whole run ends `SIGNOFF PASS
pgdir_slice: 29 passed` (run `slice_signoff_7` at commit f5a005e, the layout of
`slice_signoff_6` with the slice bench added to its checks). The late victim-rule change is
made as an ECO on that routed slice and signs off on its own: `SIGNOFF PASS pgdir_slice-eco:
29 passed` (run `slice_eco_2`, commit df38387, described in `runs/slice_eco.rst`). It has
not been put into the top.

The top is not signed off. Its routed layout and its whole sign-off run (`top_signoff_1`)
come from an earlier version of the top flow (commit 32d8b93), which fails, and its open
items stand in `signoff/pending`. The current flow places the passing-bus stages by script,
swaps the array pairs and keeps the strips beside the edge pins free, which brings the
global route on placement at the platform's 0.25 adjustment to no overflow (run
`top_place_15`, `runs/pgdir_top_place_3.rst`). Its clock tree, with the kit's delay cells
for hold repair, reaches -6.6 ps setup and +8.8 ps hold before routing (run `top_clock_5`,
`runs/pgdir_top_clock_4.rst`). With the trunk's two tap nets routed at signal width, the
global route after the tree ends without overflow (run `top_grt_3`), and the detailed route
comes down to 37 violations after eight iterations (run `top_route_3`, both in
`runs/pgdir_top_route_3.rst`). On extracted wires that route reads setup -274.0 ps and
hold -46.2 ps (run `top_repair_3`), and the flow's repair on the routed database stopped in
its first pass (RSZ-0074), so the current flow has no final database, GDS or sign-off run of
the top. The scan shift simulation passes on the final netlists of both
levels; flat timing runs and fails on the old routed top.

The RTL is frozen at commit f3e2b7e (see the specification's RTL freeze section). An RTL
change after it names the report, review finding or failing test that calls for it.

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
| Top cells (estimate 16,000; ceiling 32,000) | synthesis at most 1.5 times the ceiling | 39,197 from synthesis, 34,989 without buffers and ties | `top_signoff_1` |
| Slice setup slack, SS 0.63 V 100 C, 5% OCV | at least 0 | +131.5 ps (routed, extracted) | `slice_signoff_6` |
| Slice hold slack, SS and FF | at least 0 | +7.4 ps at FF (routed, extracted) | `slice_signoff_6` |
| Top setup slack, SS, func | at least 0 | -114.6 ps (routed with violations, extracted) | `top_signoff_1` |
| Top hold slack, func / shift | at least 0 | -12.5 ps at FF / -291.6 ps at SS | `top_signoff_1` |
| Top static IR drop | at most 1.5% | 14.24% (VDD) | `top_signoff_1` |
| Top clock-pin slew at TT | at most 60 ps | 100.7 ps | `top_signoff_1` |
| Top router violations, DRC, LVS | clean | 40,538; 51,983 markers; 449 shorts (old flow). Current flow: 37 violations after eight iterations, not yet repaired or checked | `top_signoff_1`, `top_route_3` |
| Top register clock latency at SS | balanced to the slices' registers within 30 ps | 507.4 ps; 30.6 to 35.1 ps from the slices' registers in flat timing | `top_signoff_1`, `scripts/flat_timing.sh` |
| Flat timing across both levels | no negative slack | setup -114.6 ps inside the top, hold -18.0 ps slice to top at FF | `scripts/flat_timing.sh` on `top_route_2` |
| Scan shift through every chain segment | no lost or flipped bit | 40 top segments and 8 slice chains pass | `scripts/scan_shift.sh` on `top_route_2` and `slice_signoff_4` |
| Slice static IR drop | at most 0.5% | 0.274% | `slice_signoff_6` |
| Slice clock-pin slew at TT | at most 60 ps | 39.4 ps | `slice_signoff_6` |
| Register clock latency at SS, both levels (aim) | at most 350 ps | slice 185.3 ps; top 393.5 ps after balancing, before routing | `slice_signoff_6`, `top_clock_5` |
| Slice utilization at the first floorplan | 52% | 52% of the core from synthesis | `slice_place_1` |
| Slice placed WNS at SS | at least -50 ps | +168.6 ps | `slice_place_1` |
| Top placed WNS at SS | at least -50 ps | -14.0 ps (ideal clocks) | `top_place_15` |
| Top global route overflow at a 60 um spine | 0 | 0 at 0.25 on placement; 0 after the tree (27 of 30 extra iterations, 636,164 um) | `top_place_15`, `top_grt_3` |
| SLVT share | at most 32% per level | slice 0.05%, top 1.6% | `scripts/check_levels.tcl` on `slice_signoff_4`, `top_route_2` |
| Slice DRC and LVS | clean | clean | `slice_signoff_6` |
| Changed slice (late victim rule) by ECO | SIGNOFF PASS, outline and pins kept | 29 passed; setup +133.9 ps, hold +4.9 ps at FF, 210 spare gates and 8 spare flops | `slice_eco_2` |
| Slice mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | CI `mutants_slice` |
| Top mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | CI `mutants_top` at commit 56b0946 |
| Slice coverage | 90% of lines and branches | 100% and 99.3% | `slice_signoff_5`, CI `coverage_slice` |
| Top coverage | 90% of lines and branches | 99.8% and 99.1% | `top_signoff_1`, CI `coverage_top` |
| Channels between slices | at most 10 um | 8.316 um | `scripts/check_levels.tcl` on `top_route_2` |

The slice figures come from commit 8569d77 (`slice_signoff_6`) and the top figures from commit 32d8b93, with
the top's detailed route and sign-off run described in `runs/pgdir_top_route.rst` and
`runs/pgdir_top_signoff_1.rst`.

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
| `make eco eco-views` | the late victim-rule change by ECO on the routed slice, and its hand-off views |
| `make top-eco` | the top's layout with the changed slice: its GDS and timing views |
| `make handoff HANDOFF_RUNS="base_slice=RUN ..."` | hand-off folders in `build/handoff` and `handoff/MANIFEST`; `make handoff-views` also renews the text views in `handoff/` |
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
| `doc/` | specification, interface guide, design-review record and hand-off notes |
| `handoff/` | the slices' hand-off text views and the manifest, written by `make handoff-views` |
| `runs/` | run table, run records and layout pictures |

## Open items

Each miss that a sign-off check sees stands in `signoff/pending` with its figure.

* The top's detailed route of the current flow comes down to 37 violations after eight
  iterations (`top_route_3`). Its ninth iteration, the router's first on stubborn tiles,
  grew past 46 GB and was killed twice, so the route is bounded before it, and the repair
  stage's own route is meant to clear the rest. That stage stopped in its setup repair
  (RSZ-0074: the resizer's rebuffering builds trees from the incremental global route, whose
  guides miss a pin of a net) before it routed anything (`top_repair_3`).
* The global route reads the top's timing much worse than the tree stage does (setup
  -222.7 ps, hold -53.6 ps against -6.6 and +10.0 ps), because it routes the clock leaves
  as signals on M2 and M3 while the tree is estimated on M5. The extracted route confirms it
  (setup -274.0 ps at 1,324 endpoints, hold -46.2 ps). The leaves' layer is not fixed at its
  cause, in the clock stage.
* The top's static drop is 14.2%. The 1.6 um M8 and M9 straps, fed at one point per bump,
  are the likely cause; wider straps and pads were not tried.
* The top's port registers are clocked about 500 ps after the port, and with 5% derates on
  each side every input path loses about 50 ps, which took 8,900 hold buffers and leaves
  the ingress inputs short of setup.
* Shift-mode hold misses of 292 ps on the ring stop's crossings: the flow repairs hold with
  the func constraints only, where the two clocks are unrelated.
* The netlist comparisons (equiv, rtl) see the slices' stitched scan inputs, and rtl also
  sees 8 Gray pointer registers of the ring stop's FIFOs, which are not yet diagnosed.
* CI takes about 25 minutes, over its aim of 20, since coverage runs at both levels.
* The top synthesizes to 39,197 cells against the estimate of 16,000. The per-entry snoop
  fields (about 9,000 cells) and the exact waiting keys of the replay queue are the largest
  parts.
* The slice synthesizes to 8,798 cells against the estimate of 24,000 at the largest
  accepted way count, so the slice outline (110.5 by 100.4 um) is smaller than the plan's
  first estimate and the top's die follows it.
* The Murphi pipeline model is smaller than the design: it does not reach two slices, a
  slice out of credits, a full table while a set is free or more than one snoop per
  transaction. It also hands out match ports with one shared turn, where the RTL keeps a
  turn per port.
* Mutant survivors that no test at the ports reaches: the first-credit gate of one slice
  (the four slices clear together), the wrong-channel recovery of the completion (the
  slices answer in order), and the saturation of the ECC counters (65,535 events).
