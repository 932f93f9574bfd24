# Palletjack-DIR

Palletjack-DIR is the page ownership directory of a CXL memory-pooling switch. For every
page of its half of the pooled space it records which of 16 hosts share the page or which
one owns it, and it recalls or downgrades a page by snooping its holders before granting a
conflicting request. It is built in ASAP7 at 1.0 GHz as a top level, `pgdir_top`, that
holds four hardened instances of one directory slice, `pgdir_slice`, with 24 SRAM macros.

![The routed top with its four slices](doc/pgdir_top_small.png)

The picture shows the routed top (run `top_route_9`): the four slices (north pair at R0,
south pair at MX) and the spine between them with the top's logic, its two replay arrays
and its two payload arrays. It is made by `make readme-image` from
`runs/pgdir_top_6_final.png`.

## Status

Not signed off as a whole. Both slice designs sign off, and the top does not.

* Base slice: `SIGNOFF PASS pgdir_slice: 29 passed` (run `slice_signoff_10`, recorded in
  `runs/signoff.csv`), on the layout of `slice_signoff_8`. That layout was built by
  `make signoff` from a clean checkout of commit 96697bd with an empty build folder, which
  repeated the layout of `slice_signoff_6` byte for byte in its hand-off views
  (`runs/make_signoff_1.rst`).
* Changed slice, the late victim-rule change made as an ECO on that routed slice:
  `SIGNOFF PASS pgdir_slice-eco: 30 passed` (run `slice_eco_5`, on the layout of
  `slice_eco_3`, recorded; the ECO is described in `runs/slice_eco.rst`).
* Top: the whole run of the build of route pass 9 with its wire edit and clock walk (runs
  `top_route_9`, `top_repair_18` and `top_signoff_13`, recorded) ends `SIGNOFF OPEN pgdir_top`
  with setup and hold met at every corner in both modes (+1.7 ps setup at SS, +1.2 ps hold at
  FF), routing, DRC and LVS clean, and the static drop and the clock checks passing. Open are
  slew (2 pins over 320 ps at SS, worst 452.9 ps) and the two netlist comparisons, whose rows
  start with 'tool:'; each stands in `signoff/pending` with its figure. The changed top
  (`pgdir_top-eco`, run `top_eco_signoff_9`) ends the same way. The record of the ninth route
  pass (`runs/pgdir_top_route_9.rst`) gives the changes and their figures.
* Flat timing of both levels (`scripts/flat_timing.sh`) passes in both modes at SS and FF for
  every instance of both designs: no negative slack (+1.7 ps inside the top at SS), and the
  boundary clock within 30 ps at all four slices (+0.1 to +12.4 ps at SS). The scan shift
  simulation passes on the final netlists of both designs (48 segments each).

The RTL is frozen at commit f3e2b7e (see the specification's RTL freeze section). An RTL
change after it names the report, review finding or failing test that calls for it; one
has: the ingress's format check, held beside its input register since commit c0a4986 for
the setup miss of `top_signoff_10`.

## Targets and results

Every figure names the run that made it. Runs are listed in `runs/runs.csv`, with a record
of each run that decided something in `runs/*.rst`. Sign-off figures are those recorded in
`runs/signoff.csv`. Timing before the clock tree uses ideal clocks and is an estimate, and
every figure that rests on the fakeram and fakeregfile typical-only views is an estimate.
The slice figures come from the clean build at commit 96697bd and the top figures from the
build made by `make top-gds top-views top-eco`: the RTL and flow of commit 46c9f62 through
the detailed route (run `top_route_9`), and the ECO stage on the routed top of commit 4925e07
(run `top_repair_18`), which the top's RTL and flow files still match. That top has not been
rebuilt from a clean checkout; the top of route pass 8 was, byte for byte (run
`top_repro_1`, `runs/pgdir_top_route_8.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained lookups, rotating interleave | at least 1,995 per 1,000 cycles | 2,000 | `top_signoff_13` (bench `workload`) |
| Lookups with uniform random pages (information) | none | 1,493 per 1,000 cycles | `top_signoff_13` |
| Idle lookup latency, pin to pin | at most 11 cycles | 11 | `top_signoff_13` (bench `idle_latency`) |
| Slice cells (estimate 24,000; ceiling 48,000) | ways 6 to 8 nearest the estimate | 8,798 at 8 ways | `slice_signoff_8` |
| Top cells from synthesis | at most 1.5 times the ceiling of 32,000 | 38,211 | `top_signoff_13` |
| Slice setup slack, SS 0.63 V 100 C, 5% OCV | at least 0 | +131.5 ps | `slice_signoff_8` |
| Slice hold slack, SS and FF | at least 0 | +7.4 ps at FF | `slice_signoff_8` |
| Changed slice setup and hold | at least 0 | +133.9 ps; +4.9 ps at FF | `slice_eco_3` |
| Top setup slack, SS, func | at least 0 | +1.7 ps (-62.1 ps extracted before the routed top's threshold-voltage ECO, -14.6 ps before its clock walk) | `top_signoff_13`, `top_repair_18` |
| Top hold slack, func and shift, SS and FF | at least 0 | met at every corner in both modes (+1.2 ps at FF) | `top_signoff_13` |
| Top static IR drop | at most 1.5% | 1.30% (VSS; VDD 1.11%) | `top_signoff_13` |
| Top slew | at most 320 ps | 2 pins over at SS, worst 452.9 ps; one pin over at TT (412.7 ps) and FF (391.8 ps) | `top_signoff_13` |
| Top router violations, DRC, LVS | clean | clean (DRC in the 125 windows checked), after the ECO removed the 12 grid stacks at the router's markers and moved one line end | `top_signoff_13` |
| Top register clock latency at SS | balanced to the slices' registers within 30 ps | 370.5 ps against the slices' 371.5 ps before routing (aimed 15 ps ahead); in flat timing +0.1 to +7.9 ps from the slices' registers and +4.8 to +12.4 ps from the slice pins | `top_clock_11`, `scripts/flat_timing.sh` on `top_repair_18` |
| Flat timing across both levels | no negative slack | met in both modes at SS and FF, both designs; worst setup +1.7 ps inside the top | `scripts/flat_timing.sh` on `top_repair_18` |
| Scan shift through every chain segment | no lost or flipped bit | 40 top segments and 8 slice chains pass, base and changed | `scripts/scan_shift.sh` on `top_repair_18` |
| Slice static IR drop | at most 0.5% | 0.274% | `slice_signoff_8` |
| Slice clock-pin slew at TT | at most 60 ps | 39.4 ps | `slice_signoff_8` |
| Register clock latency at SS, both levels (aim) | at most 350 ps | slice 219.3 ps; top 408.3 ps on clk and 446.4 ps on ring_clk (the sign-off's mean clock arrival at the registers) | `slice_signoff_8`, `top_signoff_13` |
| Top die area | at most 60,370 um2 | 59,925.7 um2 | `top_signoff_13` |
| Slice DRC and LVS | clean | clean | `slice_signoff_8` |
| Slice mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | CI `mutants_slice` |
| Top mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | `top_signoff_13`, CI `mutants_top` |
| Slice coverage | 90% of lines and branches | 100% and 99.3% | CI `coverage_slice` |
| Top coverage | 90% of lines and branches | 99.8% and 99.1% | `top_signoff_13`, CI `coverage_top` |

## Test command

    make ci

It runs `scripts/ci.sh`, which prints each step and closes with a count of passed and
failed steps: the reference model's own test, `signoff run --only lock,design,bench` and
`--only coverage` at both levels, the four-state reset check, the unit benches with their
mutants, the slice flow through global placement with its design
and floorplan checks and `signoff run --early`, the top's early sign-off on its synthesized
netlist, and mutants at both levels. `.ci/run` installs what it needs and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make gds views DESIGN=pgdir_slice` | the slice to GDS and its hand-off views (7.3 minutes in `runs/make_signoff_1.rst`) |
| `make top-gds top-views` | the top around the slice's views: placement, clock tree, routing, GDS and hand-off views (93 minutes in `runs/make_signoff_1.rst`) |
| `make eco eco-views` | the late victim-rule change by ECO on the routed slice, and its hand-off views |
| `make top-eco` | the top's layout with the changed slice: its GDS and timing views |
| `make handoff HANDOFF_RUNS="base_slice=RUN ..."` | hand-off folders in `build/handoff` and `handoff/MANIFEST`; `make handoff-views` also renews the text views in `handoff/` |
| `make signoff` | both levels and both designs from a clean checkout, `signoff run --record` on each, the scan shift simulation, flat timing and the level checks (2 h 37 min in `runs/make_signoff_1.rst`, outside CI) |
| `make model` | the two Murphi models (about two minutes) |

`scripts/scan_shift.sh` shifts a pattern through every scan chain of both levels' final
netlists in Icarus and checks each of the 40 top segments and the 8 slice chains.
`make unit-bench` runs the unit benches of the first-credit gate and the completion unit,
and checks that each fails with its mutant.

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
| `tb/` | the self-checking testbench, the four-state check and, in `tb/unit/`, unit benches with stand-in slices |
| `model/` | the reference model, the directed-case generator and the Murphi models |
| `tests/cases/` | directed cases written by `model/make_cases.py` |
| `flow/` | the Tcl flow library, per-block scripts and the constraints by mode |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface guide, design-review record and hand-off notes |
| `handoff/` | the slices' hand-off text views and the manifest, written by `make handoff-views` |
| `runs/` | run table, run records and layout pictures |

## Open items

Each miss that a sign-off check sees stands in `signoff/pending` with its figure.

* Top setup closes only at the ECO on the routed top, with +1.7 ps at SS: the extracted top
  read -62.1 ps, and threshold-voltage swaps of data and clock cells, the last of them a walk
  along the worst paths' clock branches, took it to +1.7 ps (`top_repair_18`). Hold is +1.2 ps
  at FF. The repair rounds at global route do not converge: round 3 started at -74.0 ps after
  round 2 started at -49.4 ps (`runs/pgdir_top_route_9.rst`).
* Changes on the routed top that size or add cells need the router again, which crashed or
  started over with a million violations in earlier passes, and a detailed route rips up
  every net. The ECO stage therefore only swaps cells for twins of one layout, removes grid
  stacks and moves listed line ends. The 2 slew misses (worst 452.9 ps at SS, and over the
  limit at TT and FF at one pin) are loads of BUFx2 placement buffers driving about 100 um of
  wire; the settle round's late slew repair, which reads placement estimates, did not size
  them. A trial that sized drivers on the parasitics that the settle round reads did not see
  the worst net, which reads 462 ps only on the global route that ends the round (`top_grt_15`).
  A stage after the route stage that repairs on that route buffered the net (`top_slew_3`,
  branch `slew`), but its detailed route left signal-to-signal violations at six places, five
  of them in the strip beside the first VSS strap near the west pins where route passes 7 and
  9 left theirs (`top_route_10`, `runs/pgdir_top_route_9.rst`).
* Routing: the detailed route is bounded at eight iterations, since its ninth grew past
  46 GB. Its last violations on `top_route_9` were 12 M3 shapes against the grid's M2-to-M7
  stacks, which the ECO removes, and one M4 end-of-line spacing between two signal nets near
  the west pins, which a listed wire edit clears (`flow/pgdir_top/wire_edits.txt`); the list
  fits that route only, and a new route stops the stage until the list is written again.
* The top's static drop is 1.30% of the 1.5% limit; any change to the grid must be checked
  against it.
* The top's registers are clocked at 408 ps on clk and 446 ps on ring_clk at SS by the
  sign-off's measure, against the aim of 350 ps, and its port registers lie up to 37.2 ps from
  the mean, against 50 ps.
* The netlist comparisons (equiv, rtl) see the slices' stitched scan inputs, which the
  sign-off command's inserted-scan description cannot name on a hardened block's pins; rtl
  also leaves two registers' next states undecided.
* The Murphi models are smaller than the design: the pipeline model is checked at two
  slices, one credit, one table entry and two snoops one size at a time, never together and
  never at the design's sizes, and the cases left out rest on the bench runs named in the
  specification's verification section.
* Mutant survivors of the top's draw that no test at the ports reaches: the first-credit gate
  of one slice and the wrong-channel recovery of the completion, which unit benches with
  stand-in slices catch (`make unit-bench`), and the saturation of the ECC counters, which
  the slice's own bench catches (described in `runs/mutant_tests.rst`).
