# Palletjack-DIR

Palletjack-DIR is the page ownership directory of a CXL memory-pooling switch. For every
page of its half of the pooled space it records which of 16 hosts share the page or which
one owns it, and it recalls or downgrades a page by snooping its holders before granting a
conflicting request. It is built in ASAP7 at 1.0 GHz as a top level, `pgdir_top`, that
holds four hardened instances of one directory slice, `pgdir_slice`, with 24 SRAM macros.

![The routed top with its four slices](doc/pgdir_top_small.png)

The picture shows the routed top (run `top_route_9` with the ECOs of `top_repair_20` and `top_ring_eco_1`): the four slices (north pair at R0,
south pair at MX) and the spine between them with the top's logic, its two replay arrays
and its two payload arrays. It is made by `make readme-image` from
`runs/pgdir_top_6_final.png`.

## Status

Release 1.0.1 mends the ring stop's reset handshake. It is release 1.0's layout at both levels
with one ECO on the routed top, and under the current limits, which hold the period goal of the
1.05 GHz grade, every level is signed off but for that goal: the top's runs are SIGNOFF OPEN with
only the period rows of `signoff/pending` open.

* RTL: from power-up, with both resets at their minimum lengths, release 1.0's handshake could
  leave power-up FIFO entries to be read as frames, and with both clocks at one rate the two
  handshakes could keep stepping round their phases after the resets.
  `rtl/pgdir_ring_handshake.v` now leaves DONE and holds CLEAR while its own reset is held.
  The ring stop bench (`make unit-bench`) and the Murphi model `pgdir_ring_reset`
  (`make model`) show both faults on release 1.0's handshake and none on the mended one
  (`runs/ring_stop_reset.rst`).
* Top: the ECO on release 1.0's routed top adds six cells before the handshakes' phase
  registers (`flow/pgdir_top/ring_eco.tcl`, run `top_ring_eco_1`) and routes their 18 nets
  with no marker left, so the layout, timing closure and earlier ECOs stay those of
  release 1.0. `signoff run signoff/pgdir_top.toml`: `SIGNOFF OPEN pgdir_top (not signed off):
  29 passed; open: goals` (run `top_signoff_17`, recorded in `runs/signoff.csv`), with setup +1.3 ps at SS
  and hold +1.2 ps at FF as in release 1.0. The changed top, `pgdir_top-eco`:
  `SIGNOFF OPEN pgdir_top-eco (not signed off): 29 passed; open: goals` (run `top_eco_signoff_12`). Flat timing
  across both levels and the scan shift simulation pass on the ECO'd top in both designs.
* Slices: unchanged, signed off at 952 ps on the layouts of release 1.0 against the mended RTL:
  `SIGNOFF PASS pgdir_slice: 29 passed` (run `slice_signoff_13`) and
  `SIGNOFF PASS pgdir_slice-eco: 30 passed` (run `slice_eco_8`), both recorded.
* The 1.05 GHz grade (release 1.1) is deferred. The top does not meet 952 ps yet, and its
  period goal stands in `signoff/pending` for both designs. Two attempts are recorded with
  their changes as patches in `runs/` (`runs/pgdir_top_grade_1.rst`,
  `runs/pgdir_top_grade_2.rst`), with a study of the top's grid at the new clock
  (`runs/pgdir_top_grid_1.rst`).

Release 1.0, the RTL, flow and sign-off configuration of commit 5e8b5e7, signed off both levels
of the base design (`SIGNOFF PASS pgdir_slice: 29 passed`, run `slice_signoff_10`;
`SIGNOFF PASS pgdir_top: 30 passed`, run `top_signoff_15`) and passed the release runs of the
changed design (`slice_eco_release_2`, `top_eco_release_3`) under its own limits. A clean
checkout's `make signoff` repeated it (`runs/make_signoff_2.rst`). The release notes,
`doc/release_notes.rst`, give both releases with their runs.

The RTL is frozen at commit f3e2b7e (see the specification's RTL freeze section). An RTL
change after it names the report, review finding or failing test that calls for it; two
have: the ingress's format check, held beside its input register since commit c0a4986 for
the setup miss of `top_signoff_10`, and the ring stop's reset handshake (commits aaabb15 and
158bce2), for the stray frames and the endless phase round that the ring stop bench shows on
release 1.0.

## Targets and results

Every figure names the run that made it. Runs are listed in `runs/runs.csv`, with a record
of each run that decided something in `runs/*.rst`. Sign-off figures are those recorded in
`runs/signoff.csv`. Timing before the clock tree uses ideal clocks and is an estimate, and
every figure that rests on the fakeram and fakeregfile typical-only views is an estimate.
The slice figures come from the clean build at commit 96697bd. The top figures come from the
build of release 1.0.1 made by `make top-synth top-gds top-views top-eco`: the
base netlist (`rtl/` without `eco/ring_reset.patch`) through the detailed route and the ECOs of
release 1.0, which it repeated stage for stage (runs `top_route_9` and `top_repair_20`), and
then the ring stop's reset ECO (run `top_ring_eco_1`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained lookups, rotating interleave | at least 1,995 per 1,000 cycles | 2,000 | `top_signoff_17` (bench `workload`) |
| Lookups with uniform random pages (information) | none | 1,493 per 1,000 cycles | `top_signoff_17` |
| Idle lookup latency, pin to pin | at most 11 cycles | 11 | `top_signoff_17` (bench `idle_latency`) |
| Slice cells (estimate 24,000; ceiling 48,000) | ways 6 to 8 nearest the estimate | 8,798 at 8 ways | `slice_signoff_8` |
| Top cells from synthesis | at most 1.5 times the ceiling of 32,000 | 38,408 (38,211 in release 1.0, `top_signoff_15`) | `top_signoff_17` |
| Slice setup slack, SS 0.63 V 100 C, 5% OCV | at least 0 | +131.5 ps | `slice_signoff_8` |
| Slice hold slack, SS and FF | at least 0 | +7.4 ps at FF | `slice_signoff_8` |
| Changed slice setup and hold | at least 0 | +133.9 ps; +4.9 ps at FF | `slice_eco_3` |
| Slice setup and hold at 952 ps (release 1.1) | at least 0 | +131.5 ps and +7.4 ps at FF; changed slice +94.9 ps and +4.9 ps at FF | `slice_signoff_11`, `slice_eco_6` |
| SLVT share of each level (level check) | at most 32% | slice 0.0%, top 8.7% (`scripts/check_levels.tcl` on the slice of `slice_build_952` and the top of `top_ring_eco_1`) | `slice_build_952`, `top_ring_eco_1` |
| Top setup slack, SS, func | at least 0 | +1.3 ps (-61.7 ps extracted before the routed top's threshold-voltage ECO, -14.2 ps before its clock walk) | `top_signoff_17`, `top_repair_20` |
| Top hold slack, func and shift, SS and FF | at least 0 | met at every corner in both modes (+1.2 ps at FF) | `top_signoff_17` |
| Top static IR drop | at most 1.5% | 1.37% (VSS; VDD 1.11%) | `top_signoff_17` |
| Top slew | at most 320 ps | none over; worst 313.9 ps at SS, 282.0 ps at TT and 291.4 ps at FF, after the slew stage's six repeaters (452.9 ps at SS before them, `top_signoff_13`) | `top_signoff_17` |
| Top router violations, DRC, LVS | clean | clean (DRC in the 125 windows checked), after the ECO removed the 12 grid stacks at the router's markers, moved one line end and routed the slew stage's nets again with no marker | `top_signoff_17` |
| Top register clock latency at SS | balanced to the slices' registers within 30 ps | 370.5 ps against the slices' 371.5 ps before routing (aimed 15 ps ahead); in flat timing +0.1 to +7.9 ps from the slices' registers and +4.8 to +12.5 ps from the slice pins | `top_clock_11`, `scripts/flat_timing.sh` on `top_ring_eco_1` |
| Flat timing across both levels | no negative slack | met in both modes at SS and FF, both designs; worst setup +1.3 ps inside the top | `scripts/flat_timing.sh` on `top_ring_eco_1` |
| Scan shift through every chain segment | no lost or flipped bit | 40 top segments and 8 slice chains pass, base and changed | `scripts/scan_shift.sh` on `top_ring_eco_1` |
| Slice static IR drop | at most 0.5% | 0.274% | `slice_signoff_8` |
| Slice clock-pin slew at TT | at most 60 ps | 39.4 ps | `slice_signoff_8` |
| Register clock latency at SS, both levels (aim) | at most 350 ps | slice 219.3 ps; top 408.1 ps on clk and 446.8 ps on ring_clk (446.4 ps in release 1.0) (the sign-off's mean clock arrival at the registers) | `slice_signoff_8`, `top_signoff_17` |
| Top die area | at most 60,370 um2 | 59,925.7 um2 | `top_signoff_17` |
| Slice DRC and LVS | clean | clean | `slice_signoff_8` |
| Slice mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | CI `mutants_slice` |
| Top mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | `top_signoff_17`, CI `mutants_top` |
| Slice coverage | 90% of lines and branches | 100% and 99.3% | CI `coverage_slice` |
| Top coverage | 90% of lines and branches | 99.8% and 99.1% | `top_signoff_17`, CI `coverage_top` |

## Test command

    make ci

It runs `scripts/ci.sh`, which prints each step and closes with a count of passed and
failed steps: the reference model's own test, `signoff run --only lock,design,bench` and
`--only coverage` at both levels of the base design and, on the RTL that `make eco-rtl`
patches, of the changed design, the four-state reset check, the unit benches with their
mutants, the slice flow through global placement with its design and floorplan checks and
`signoff run --early`, the top's early sign-off on its synthesized netlist with the slice's
committed views in `handoff/base/pgdir_slice`, and mutants at both levels of both designs.
`.ci/run` installs what it needs and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make gds views DESIGN=pgdir_slice` | the slice to GDS and its hand-off views (7.3 minutes in `runs/make_signoff_1.rst`) |
| `make top-synth` | the top's netlist synthesized from `rtl/`, which the sign-off compares with the layout |
| `make top-gds top-views` | the top around the slice's views: the base netlist (`rtl/` without `eco/ring_reset.patch`), placement, clock tree, routing, the ECOs on the routed top, the ring stop's reset ECO (`flow/pgdir_top/ring_eco.tcl`), GDS and hand-off views (93 minutes in `runs/make_signoff_1.rst`, before the ECO stages) |
| `make eco eco-views` | the late victim-rule change by ECO on the routed slice, and its hand-off views |
| `make top-eco` | the top's layout with the changed slice: its GDS and timing views |
| `make handoff HANDOFF_RUNS="base_slice=RUN ..."` | hand-off folders in `build/handoff` and `handoff/MANIFEST`; `make handoff-views` also renews the text views in `handoff/` |
| `make signoff` | both levels and both designs from a clean checkout, `signoff run --record` on each, the scan shift simulation, flat timing and the level checks (2 h 37 min in `runs/make_signoff_1.rst`, outside CI) |
| `make top-final-image` | pictures of the final top in `runs/`: the die, and the west end with the ring stop's reset ECO highlighted |
| `make model` | the Murphi models of the protocol, the pipeline and the ring stop's resets |

`scripts/scan_shift.sh` shifts a pattern through every scan chain of both levels' final
netlists in Icarus and checks each of the 40 top segments and the 8 slice chains.
`make unit-bench` runs the unit benches of the first-credit gate, the completion unit and the
ring stop's resets, and checks that each fails with its mutant. The ring stop bench runs as
`ring_stop` with its two clock setups at 1 and 4 ns, and as `ring_stop_equal` with both clocks
at 10 ns.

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
| `tb/` | the self-checking testbench, the four-state check and, in `tb/unit/`, unit benches with stand-in slices and the ring stop's reset bench |
| `model/` | the reference model, the directed-case generator and the Murphi models |
| `tests/cases/` | directed cases written by `model/make_cases.py` |
| `flow/` | the Tcl flow library, per-block scripts and the constraints by mode |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface guide, design-review record and hand-off notes |
| `handoff/` | the slices' hand-off text views and the manifest, written by `make handoff-views` |
| `runs/` | run table, run records and layout pictures |

## Open items

`signoff/pending` holds only the top's period goal of the 1.05 GHz grade, in both designs.
What remains besides are thin margins, aims and weaknesses that no check fails on.

* The top's workload power at TT reads 187.9 mW (`top_signoff_17`) against release 1.0's
  184.7 mW (`top_signoff_15`), and its synthesized netlist has 38,408 cells against 38,211,
  for a mend of a few gates in the ring stop. Neither difference has been traced; the layout's
  cell area grew by 0.85 um2 (6,530.8 against 6,529.9 um2).
* With both clocks at one rate, a ring reset asserted a few cycles before a core reset's
  release can let one byte of a request frame onto the core-side chain, which the register
  nodes drop (RS-2 in `doc/design_review.rst`); no test covers it.
* CI now runs the changed design's bench, coverage and mutants too, which takes it well past
  its aim of 20 minutes.
* Top setup closes only at the ECO on the routed top, with +1.3 ps at SS: the extracted top
  read -61.7 ps, and threshold-voltage swaps of data and clock cells, the last of them a walk
  along the worst paths' clock branches, took it to +1.3 ps (`top_repair_20`). Hold is +1.2 ps
  at FF. The repair rounds at global route do not converge: round 3 started at -74.0 ps after
  round 2 started at -49.4 ps (`runs/pgdir_top_route_9.rst`).
* Slew is met with 6.1 ps to spare at SS: `place9436/A` on `_17122_`, a 65 um net that the
  slew stage gave no repeater (one per 80 um of span, less one), reads 313.9 ps. The stage
  still took up that net's wire and routed it again, although it added no cell to it.
* The slew stage's detailed route stopped once on a pin of a net that it had not touched
  (DRT-1231, `u_snoop.snoop_tag[627]` pin SE); the stage routes such a net again, but the
  cause inside the router was not found (`runs/pgdir_top_slew_eco.rst`).
* Routing: the detailed route is bounded at eight iterations, since its ninth grew past
  46 GB. Its last violations on `top_route_9` were 12 M3 shapes against the grid's M2-to-M7
  stacks, which the ECO removes, and one M4 end-of-line spacing between two signal nets near
  the west pins, which a listed wire edit clears (`flow/pgdir_top/wire_edits.txt`); the list
  fits that route only, and a new route stops the stage until the list is written again.
  Route passes 7, 9 and 10 all left their signal-to-signal violations in the strip beside the
  first VSS strap near the west pins, whose cause has not been fixed. The ring stop's reset
  ECO stands at the same west end: its bounded route ended clean in four iterations
  (148, 16, 18 and 0 violations), but went over nearby nets as well as its own 18.
* The top's static drop is 1.37% of the 1.5% limit (VSS, at a clock buffer beside the replay
  arrays; 1.30% before the slew stage's repeaters and the ECO's new swaps); any change to the
  grid or the cells there must be checked against it.
* The top's registers are clocked at 408 ps on clk and 446 ps on ring_clk at SS by the
  sign-off's measure, against the aim of 350 ps, and its port registers lie up to 37.2 ps from
  the mean, against 50 ps.
* The netlist comparisons hold the slices' `scan_in` pins at 0 as well as `scan_en`, so they
  compare functional mode only; the scan paths through the slices rest on
  `scripts/scan_shift.sh`.
* The Murphi models are smaller than the design: the pipeline model is checked at two
  slices, one credit, one table entry and two snoops one size at a time, never together and
  never at the design's sizes, and the cases left out rest on the bench runs named in the
  specification's verification section.
* Mutant survivors of the top's draw that no test at the ports reaches: the first-credit gate
  of one slice and the wrong-channel recovery of the completion, which unit benches with
  stand-in slices catch (`make unit-bench`), and the saturation of the ECC counters, which
  the slice's own bench catches (described in `runs/mutant_tests.rst`).
