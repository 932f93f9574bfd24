Top route, fifth pass
=====================

This pass starts from the whole build of ``make signoff`` on a clean checkout (record of the
whole build from a clean checkout), which repeated ``top_route_4`` exactly and whose top
sign-off run (``top_signoff_2``) listed the misses by class. Each change below names the
figure that called for it. The runs are in the run table: ``top_grt_6`` (an analysis on the
``top_grt_5`` database), ``top_grt_7`` and ``top_route_5`` (commit 68c9f62, built by make in a
second checkout from the clock stage of the clean build), ``top_route_5b`` (a second bounded
detailed route on ``top_route_5``), and the build of the final commit, which starts at the
floorplan.

Hold buffers on setup paths
---------------------------

At the global route of ``top_grt_5`` the worst setup path (-91.9 ps) ran from ``cpl0_ready``
through ``hold12517``, an HB4xp67 of 141 ps at SS that the tree stage's hold repair had put
between the port and its input buffer. The shortest path from that port had +52.5 ps of hold
at FF. 170 of the top's 3,110 hold buffers stood on setup-violating paths (169 of them
HB4xp67, many in pairs); the fifteen with the worst setup had 58.9 to 96.0 ps of hold slack
at their outputs. The tree stage
sizes them on placement parasitics, and the global route then makes the short paths slower,
so the hold that they buy is no longer needed.

``flow/pgdir_top/hold_trim.tcl`` swaps each hold buffer on a setup-violating path, worst
setup first, to the fastest of BUFx2, HB2xp67 and HB3xp67 that keeps its own hold slack at
the repair's hold margin, and leaves it as it is where none does. On the ``top_grt_5``
database it swapped 61 buffers and took the global route's setup from -91.9 to -65.6 ps and
its TNS from -38,721 to -30,991 ps, with hold unchanged (``top_grt_6``).

Repair rounds at global route
-----------------------------

In ``top_grt_5`` the resizer saw setup go from -97.1 to +20.1 ps, and the global route of
its result read -91.9 ps: each net that it changes is estimated from placement, which on
this top is far more optimistic than the global route (the worst path's 42-load net read
26.7 ps of slew at the global route and 244.9 ps once routed and extracted). The route stage
now repairs in rounds: each round reads the last round's global route as fixed parasitics,
trims the hold buffers, repairs setup and hold, legalizes and routes the changed nets again,
and the rounds stop after four or when one gains less than 1 ps. On the ``top_grt_5``
database two further rounds went from -85.2 to -55.2 and -43.4 ps (``top_grt_6``).

.. list-table:: Global route, setup and hold on global-route parasitics at the start of each round (ps)
   :header-rows: 1

   * - Run
     - Round 1
     - Round 2
     - Round 3
     - Round 4
     - Stage report (setup / TNS / hold)
   * - ``top_grt_7``
     - -97.1 / -26.3
     - -92.8 / -7.6
     - -59.1 / +6.7
     - -54.6 / +0.2
     - -60.7 / -29,520.5 / +9.2

The hold trim swapped 1, 58, 3 and 1 buffers in the four rounds of ``top_grt_7``.

Detailed route and extraction of ``top_grt_7``
----------------------------------------------

The detailed route of ``top_grt_7`` (``top_route_5``, bounded at iterations 0 to 7 as
before) ended at 22 violations, against 56 in ``top_route_4``: 34,327, 8,830, 8,171, 611,
101, 30, 22 and 22. On extracted wires the final database reads setup -104.0 ps (TNS
-79,235.7 ps) and hold +3.0 ps, against -124.8 ps and -7.0 ps for ``top_route_4``.

The worst paths are now inside the top, from ``u_ingress0.main_data`` into the replay
queue's waiting keys (``u_replay.slot_key``, 587 of the violating endpoints at global route)
and into its clock gates' enables. On the worst one, the 42-load net of ``place8069`` reads
80.9 ps of wire delay and 244.9 ps of slew at its far load once extracted, and the
launching register is clocked 83 ps later than the capturing one (33 ps of it given back as
common-path credit).

A second detailed route
-----------------------

``detailed_route`` run again on the database of ``top_route_5``, with its wires kept and
bounded at four iterations (``top_route_5b``, four threads, 19.7 GB), took the violations
from 22 to 16 in its first iteration and kept 16 through the next three, in about 30 minutes.
It is not part of the flow.

Fixes from the sign-off run of the reproduced top
-------------------------------------------------

``top_signoff_2`` (record of the whole build from a clean checkout) led to five more
changes, each at its cause:

* Grid (floorplan): the M2-to-M7 stacks take a 78 nm cut pitch, as the other V6 arrays do, for
  the 47,309 V6.S.1-2-3 markers of their 1x8 V6 arrays at 66 nm.
* Clock trunk (clock stage): the trunk's rule keeps double spacing at minimum width, for the
  17 width markers of the double-width wires and the bent M5 at the split point.
* Fill (detailed route stage): the placement blockages are removed before the filler
  placement, for the 56 n-well islands with no tap that the empty strips left.
* Slew (route stage): ``repair_design`` with 30% slew and 20% capacitance margins, for the 105
  pins over 320 ps once extracted where the global route had shown 4.
* Hold: the shift session of the clock stage gives the clk and ring_clk crossings 30 ps of
  hold uncertainty, for the -11.5 ps on the ring stop's synchronizers, and the route stage's
  repair gives the 300 registers that capture slice outputs 20 ps of extra hold uncertainty,
  for the -8.3 ps that flat timing read from ``u_slice_sw`` into the dispatch registers.

Build of the final commit
-------------------------

Commit c95c8f4 was built by make in a second checkout from its floorplan, with the slice and
the top's synthesis of the clean build (runs ``top_place_16``, ``top_clock_7``,
``top_grt_8`` and ``top_route_6``), and its build folder copied into the main checkout's.

* Placement: the same figures as ``top_place_15`` (-14.0 ps, 42,910 cells); the grid's vias
  do not change it.
* Clock stage: 46,341 cells; register mean 395.5 ps against the slices' 386.5 ps; the shift
  session read hold -80.2 ps before its repair and +1.8 ps after, with the crossings' extra
  uncertainty counted.
* Global route: 0 overflow, 632,032 um. The slew repair with margins found 90 violations and
  inserted 74 buffers. The rounds started at setup -125.2, -64.4, -56.7 and -42.9 ps on the
  global route (hold -49.2, -14.5, -1.0 and -1.0 ps with the slice capture margin counted),
  and the trim swapped 2, 78, 17 and 9 hold buffers. The stage report read setup -122.7 ps,
  TNS -12,313.0 ps and hold -0.7 ps: the last round's hold repair had stacked four hold
  buffers on ``req1_data[51]`` (and others on ``req1_data[66]``), after that round's trim,
  and no round followed to trim them.
* Detailed route: 170 violations after the eight iterations (37,781, 12,200, 11,606, 1,662,
  504, 260, 212, 170), against 22 for ``top_route_5``.
* Extracted final database: setup -158.9 ps, TNS -58,081.5 ps, hold +4.5 ps.

Against ``top_route_5``, the total negative slack fell from -79,235.7 to -58,081.5 ps, while
the worst path, one of the stacked input paths, is 55 ps worse, and the router left more
violations.

ECO on the routed top
---------------------

``flow/pgdir_top/repair_route.tcl`` now makes only the hold-buffer trim on the extracted routed
database and routes again only the nets of the swapped buffers. On ``top_route_6`` it swapped
32 buffers (8 kept) and took setup from -158.9 to -120.4 ps (TNS -57,446.3 ps) before
routing, with 56 nets to route again. The detailed route then read 1,177,660 violations at
30% of its first iteration, and it was stopped (``top_repair_8``). Tried on the database of
``top_route_5`` beside the final commit's detailed route, the same stage was killed by the
kernel for want of memory at 21.7 GB. The stage stays outside the chain, and the final
database is the detailed route's.

Sign-off of the final commit's top
----------------------------------

The whole run of ``top_route_6`` (``top_signoff_4``, then ``top_signoff_5`` with the pending
list brought up to date, recorded) gives, against ``top_signoff_2``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``top_signoff_2``
     - ``top_signoff_4``
   * - setup, func, SS
     - -136.6 ps, 1,444 endpoints, -109.8 ns
     - -173.1 ps, 1,253 endpoints, -58.5 ns
   * - hold, func, FF
     - -7.0 ps
     - met
   * - hold, shift, FF
     - -11.5 ps
     - met
   * - slew over 320 ps, SS
     - 105 pins, worst 424.5 ps
     - 25 pins, worst 418.2 ps
   * - DRC (125 windows)
     - 47,333 markers
     - clean
   * - router violations
     - 56
     - 163 (138 M3 shorts to VDD or VSS)
   * - LVS
     - 56 n-wells with no tap, 2 shorts
     - 4 shorts
   * - static drop
     - 1.18%
     - 1.15%

Every one of the 138 M3 shorts to the supplies lies at a rail row under an M7 strap, where
the grid's M2-to-M7 via stacks stand: the router left them where the stacks changed to the
78 nm cut pitch, which cleared the V6 markers. The route before that change
(``top_route_5``) left 22 violations.

Flat timing of ``top_route_6`` (``scripts/flat_timing.sh``) meets hold at every instance in both
modes at SS and FF, base and changed design; it fails setup inside the top (-159.4 ps base,
-162.4 ps changed) and the 30 ps boundary clock at ``u_slice_nw`` and ``u_slice_sw``. The scan
shift simulation passes on both designs' final netlists.

Next
----

* End the global route's rounds with a trim after the last repair, or repair hold in the last
  round only where the trim leaves setup room, so that no round's hold buffers stand on a
  setup path unchecked.
* Find why the router runs signal wires through the M3 shapes of the 78 nm via stacks, and
  set the stacks' cut pitch per cut layer if pdngen allows it.
* The routed-top ECO needs a router run that does not start from a full first iteration.
