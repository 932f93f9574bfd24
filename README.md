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

Not signed off. The slice is routed to GDS and its whole sign-off run fails only on power
and IR drop, whose workload run stopped on a testbench order check that was then
settled (see the open items). The top is placed with the slice abstract at all four places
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
| Slice cells (estimate 24,000; ceiling 48,000) | ways 6 to 8 nearest the estimate | 8,798 at 8 ways | slice sign-off `size` |
| Top cells (estimate 16,000; ceiling 32,000) | | 39,205 from synthesis | `top_place_9` |
| Slice setup slack, SS 0.63 V 100 C, 5% OCV | at least 0 | +137.3 ps (routed, extracted) | slice sign-off |
| Slice hold slack, SS and FF | at least 0 | +1.5 ps (routed, extracted) | slice sign-off |
| Slice static IR drop | at most 0.5% | 0.433% (earlier run) | `slice_signoff_2` |
| Slice clock-pin slew at TT | at most 60 ps | 39.8 ps | `slice_signoff_2` |
| Slice utilization at the first floorplan | 52% | 52% of the core from synthesis | `slice_place_1` |
| Slice placed WNS at SS | at least -50 ps | +168.6 ps | `slice_place_1` |
| Top placed WNS at SS | at least -50 ps | +3.3 ps | `top_place_9` |
| Top global route overflow at a 60 um spine | 0 | 0 | `top_place_9` |
| SLVT share | at most 32% per level | slice 0%, top 1.0% | `slice_place_1`, `top_place_9` |
| Slice DRC and LVS | clean | clean | slice sign-off |
| Channels between slices | at most 10 um | 8.316 um | `top_place_9` |

The figures above come from commit FIGURES_COMMIT.

## Test command

    make ci

It runs `scripts/ci.sh`, which prints each step and closes with a count of passed and
failed steps: the reference model's own test, `signoff run --only lock,design,bench` at both
levels, the four-state reset check, the slice flow through global placement with its design
and floorplan checks and `signoff run --early`, the top's early sign-off on its synthesized
netlist, and mutants at both levels. `.ci/run` installs what it needs and calls it.

Other targets: `make gds views DESIGN=pgdir_slice` builds the slice to GDS and its hand-off
views (about 40 minutes on 8 threads), `make place DESIGN=pgdir_top` places the top with
the slice's views, and `make model` runs the two Murphi models (about two minutes).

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

OPEN_ITEMS
