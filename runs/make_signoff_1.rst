Whole build from a clean checkout
=================================

``make signoff`` was run once on a new machine, from a clean checkout of commit 96697bd with
an empty build folder, using the version of ``scripts/signoff.sh`` committed as 9572b62
(the slice's ECO built beside the top, each ``signoff run`` with ``--record``). The run
took 9,430 s (2 h 37 min) on 15 cores and ended with 6 of 14 steps failed. Its step times
and verdicts come from ``build/signoff_steps.csv``; the stage times come from the times at
which each stage wrote its database.

What it reproduced
------------------

Every stage repeated the figures of the runs that it was meant to repeat:

* The slice's hand-off views (LEF, three Liberty files, three latency files, SDC) came out
  byte for byte equal to the committed ones in ``handoff/base/pgdir_slice``, and the slice's
  final flow report read setup +131.7 ps and hold +7.4 ps, the figures of
  ``slice_signoff_6``.
* The top's placement read -14.0 ps, -14.3 ps TNS and 42,910 cells (``top_place_15``); the
  clock stage 46,308 cells and 6,455.5 um2 (``top_clock_6``); the global route -91.9 ps,
  -38,721.0 ps TNS and hold -6.8 ps (``top_grt_5``); the detailed route 56 violations after
  eight iterations (``top_route_4``); and the extracted final database setup -124.8 ps,
  TNS -106,715.4 ps and hold -7.0 ps (``top_repair_4``).

Stages
------

.. list-table:: Build stages (wall time, with other stages running beside them)
   :header-rows: 1

   * - Stage
     - Time
   * - slice: synthesis to hand-off views
     - 7.3 min (437 s)
   * - top: synthesis
     - 0.5 min
   * - top: floorplan and placement
     - 7.1 min
   * - top: clock tree and shift hold repair (7 threads)
     - 22.0 min
   * - top: global route and repair (7 threads)
     - 13.9 min
   * - top: detailed route (12 threads)
     - 44.2 min
   * - top: final database, GDS and the three timing views
     - 5.3 min
   * - slice ECO and its views (beside the top's build)
     - 22.1 min (1,324 s)
   * - changed top: GDS merge and views
     - 2.9 min (173 s)

.. list-table:: Steps of make signoff
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
   * - build_slice
     - passed
     - 437
   * - signoff_slice
     - failed (``rebuilt``: no budget file yet)
     - 715
   * - build_slice_eco
     - passed
     - 1,324
   * - signoff_slice_eco
     - failed (``rebuilt``: no budget file yet)
     - 696
   * - build_top
     - passed
     - 5,582
   * - build_top_eco
     - passed
     - 173
   * - signoff_top
     - failed (see below)
     - 2,336
   * - signoff_top_eco
     - failed (see below)
     - 2,317
   * - scan_shift
     - passed (48 segments)
     - 367
   * - fourstate
     - passed
     - 5
   * - flat_timing
     - failed
     - 130
   * - levels
     - passed
     - 5
   * - scan_shift_eco
     - passed (48 segments)
     - 316
   * - flat_timing_eco
     - failed
     - 98

The slice's two sign-off runs failed only in ``rebuilt``: they ran beside the top's build,
before ``make budgets`` had written the port budget files that they compare, and the budgets
are written from both levels' SDCs. Run again after the top's views were built, at the same
commit and with ``--record``, the slice's run ended ``SIGNOFF PASS pgdir_slice: 29 passed``.
``scripts/signoff.sh`` now starts the sign-off runs only after both levels' views exist.

The top's run (``top_signoff_2``)
---------------------------------

``SIGNOFF FAIL pgdir_top: 19 passed``. The static drop (1.12% on VDD and 1.18% on VSS) and
the clock checks (clock pin slew 44.8 ps at TT, port skew 49.997 ps against 50) now pass,
so their pending rows were stale and failed as such. ``levels`` failed on the slice's
failed run above. Open under pending rows:

* ``routing``: the 56 router violations, at the west edge near (15.2, 105.6) um and at the
  trunk's split point (``clk_trunk_split9951``, M5 that the deck calls bent).
* ``drc``: 47,309 V6.S.1-2-3 markers, all in the 1x8 V6 arrays of the M2-to-M7 via stacks of
  the top's grid, whose cuts stand 34 nm apart at pdngen's default 66 nm pitch against the
  45 nm that the deck wants; 17 width markers (M4.W.3, M5.W.3, M6.W.3) where the trunk's
  double-width rule makes a wire an even multiple of the minimum width; and the router's
  own leftovers.
* ``lvs``: 56 n-well islands with no tap, between x 218.0 and 226.3 um in the rows of the
  east end (the filler placement had left the strips under the placement blockages beside
  the east edge pins and the clock tap empty), and the router's 2 shorts.
* ``slack``: setup -136.6 ps at SS in func (1,444 endpoints), hold -7.0 ps at FF in func
  (one array write-data pin) and -11.5 ps at FF in shift (the ring stop's Gray pointer
  synchronizers).
* ``electrical``: 105 pins over the 320 ps slew limit at SS, worst 424.5 ps at the scan
  enable pins of the passing bus's clock gates.
* ``equiv`` and ``rtl``: the 32 slice ``scan_in`` pins as before; ``rtl`` also left the next
  state of two registers (``u_regs.snoop_errors[0]``, ``u_snoop.current_page[26]``)
  undecided.

``pgdir_top-eco`` failed the same items, and its ``frozen`` check stopped with "frozen.start
is the final layout itself", since its configuration named the base top's database as both
the start and the final layout.

Flat timing (``scripts/flat_timing.sh``) read setup -124.8 ps inside the top at SS, hold
-8.3 ps from ``u_slice_sw`` into the dispatch registers at FF, -7.0 ps inside the top at FF,
-11.5 ps inside the top in shift at FF, and the top's registers 25.6 to 36.4 ps from the
slices' registers (30.3 to 41.1 ps from the slice clock pins) against 30 ps.

The changes that these findings led to are described in the record of the fifth top route.
