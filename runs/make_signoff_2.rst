Whole build from a clean checkout, second run
=============================================

``make signoff`` was run from a clean clone of commit b71e3b9 with an empty build folder
(``build`` a link to an empty folder under ``/var/cache``), on 15 cores, starting at 15:38.
Two commits reached the checkout while the run went on, each before the step that reads
what it changed:

* ffa6359, at 16:04, while the top's clock stage ran: it changes only
  ``flow/pgdir_top/repair_route.tcl`` (the clock walk reads its path's ends first), which the
  repair stage read at 18:43.
* 5e8b5e7, at 18:24, while the top's detailed route ran: it changes records, the hand-off
  text views, ``signoff/pending`` and the two top configurations (the slices' ``scan_in``
  pins held at 0), which the sign-off runs read from 18:55.

No flow file, RTL or constraint changed after 5e8b5e7, so the run stands for a clean build of
that commit, the release commit. A first start at 15:12 was stopped during its top build and
is not counted.

Stages
------

The times come from the times at which each stage wrote its result.

.. list-table:: Build stages (wall time, with other runs beside them)
   :header-rows: 1

   * - Stage
     - Time
   * - slice: synthesis to hand-off views
     - 7.6 min
   * - slice ECO and its views (beside the top's build)
     - 19.6 min (1,177 s)
   * - top: synthesis, floorplan and placement
     - 9.1 min
   * - top: clock tree and shift hold repair (7 threads)
     - 21.1 min
   * - top: global route and repair rounds (7 threads)
     - 85.7 min
   * - top: detailed route (12 threads)
     - 41.9 min
   * - top: stack ECO, wire edit and first extraction
     - 1.2 min
   * - top: slew stage, incremental route at 8 threads
     - 17.6 min
   * - top: second extraction, threshold-voltage ECO and swaps
     - 8.3 min
   * - top: final database, GDS and the three timing views
     - 3.8 min
   * - changed top: GDS merge and views
     - 2.5 min (148 s)

What it reproduced
------------------

* The detailed route repeated ``top_route_9`` exactly: the same violation counts in its eight
  iterations (32,961 down to 16) and a byte-equal marker report. The wire edit, which stops
  on any other route, applied.
* The slew stage wrote the same report as ``top_slew_4`` and ``top_repair_20``, line for line,
  and the threshold-voltage ECO the same 669 swaps.
* The top's hand-off views (the three Liberty files, LEF, netlist and slow latency) are byte
  for byte those of the build that ``top_signoff_15`` and ``top_eco_release_3`` judged.

Steps of make signoff
---------------------

The run ended ``14 passed, 0 failed`` at 19:56, 4 h 18 min after it started. Steps and
times from ``build/signoff_steps.csv``:

.. list-table:: Steps of make signoff
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
   * - build_slice
     - passed
     - 481
   * - build_slice_eco
     - passed
     - 1,177
   * - build_top
     - passed
     - 11,321
   * - build_top_eco
     - passed
     - 148
   * - signoff_slice
     - passed: ``SIGNOFF PASS pgdir_slice: 29 passed``
     - 685
   * - signoff_slice_eco
     - passed: ``SIGNOFF PASS pgdir_slice-eco: 30 passed``
     - 718
   * - signoff_top
     - passed: ``SIGNOFF PASS pgdir_top: 30 passed``
     - 2,213
   * - signoff_top_eco
     - passed: ``SIGNOFF PASS pgdir_top-eco: 30 passed``
     - 2,238
   * - scan_shift
     - passed
     - 212
   * - fourstate
     - passed
     - 2
   * - flat_timing
     - passed
     - 73
   * - levels
     - passed
     - 4
   * - scan_shift_eco
     - passed
     - 213
   * - flat_timing_eco
     - passed
     - 78

Each ``signoff run`` had ``--record``, and ``runs/signoff.csv`` in the clean checkout was left
unchanged: the four runs' figures (setup and hold slack, power, wire length and cell area
among them, read from each run's ``report.json``) equal the committed ones of
``top_signoff_15``, ``top_eco_signoff_10``, ``slice_signoff_10`` and ``slice_eco_5``. Flat
timing gave the same worst slack per instance, class and session as the tables of the
hand-off notes, in both designs.
