Top placement, third pass
=========================

This pass changes two things in the top's floorplan and placement and judges them at global
route on M2 to M7 with the platform's adjustment of 0.25, before any clock tree. The runs are
``top_place_13a`` and ``top_place_13`` in the run table, on the slice views of
``slice_signoff_6``.

Passing bus stages
------------------

The second pass put each stage's registers in a ``dbRegion``, but the placer held none of
them: the middle stage's 529 registers were placed at x 3.7 to 26.2 um, beside the west
stage, although their region lay at x 108.8 to 120.5 um. Adding a group to each region made
the placer hold them, but it then counted the slices' area against each region (reported
utilization of -17.3% on a 683 um2 region) and diverged with GPL-0305.

The flow now places each stage itself before global placement. The registers stand in bit
order over the spine's height, the order of the edge pins, in three columns 3.6 um apart at
the west end, the middle and the east end. They step past taps and are held fixed through
global placement, then freed for legalization.

Arrays
------

With the stages in place, the global route still overflowed: 2,302 overflow on 1,561 gcells
after 15 extra iterations, 1,279 of them between x 140 and 150 um, the whole height of the
spine over and around the east replay array. The unit picture showed why. The replay
arrays stood among the transaction table's logic and the payload arrays among the replay
queue's, so each array's data crossed the spine between the two pairs. That is the column
where the 28 um replay arrays leave only M6 across half the spine's height.

The two pairs now change places. The replay arrays stand midway between the east slices'
pin groups, still facing each other across their 12 um channel, and the payload arrays
stand back to back 16 um west of them.

Results
-------

Timing is at SS with ideal clocks, from placement estimates and, for the global route, from
its own parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS / hold (ps)
     - Global route overflow
     - Wire (um)
     - Route time
   * - ``top_place_12``
     - stage regions without groups
     - +1.4 / -13.6
     - not converged after 38 of 50 iterations (stopped)
     -
     - 75 min
   * - ``top_place_13a``
     - stages placed by script
     - +5.5 / -13.7
     - 2,302 on 1,561 gcells after 15 iterations
     - 595,968
     - 7 min
   * - ``top_place_13``
     - and the array pairs swapped
     - -0.7 / -12.6
     - 0
     - 560,591
     - 1 min

Run ``top_place_13`` has 42,730 cells after placement (0.4% SLVT). Its global route reads
-107.5 ps of setup with ideal clocks, on the path from ``u_ingress0.main_data`` to
``u_replay.slot_key``, where global-route wires slow three buffered nets with fanouts of 14
to 41 (slew up to 290 ps). Two later changes, recorded with the top's fourth clock pass,
keep cells off strips beside the edge pins (``top_place_14``) and move the east stage clear
of the east clock tap (``top_place_15``). The congestion map ``pgdir_top_groute_congestion.png``
(no overflow, 572,615 um) and the placement coloured by unit ``pgdir_top_3_place_units.png``
are of ``top_place_15``.

Correction
----------

The clock record of the second pass says that the gate copies clocked the gated registers
one gate delay after the ungated ones. A measurement on that run's tree database
(``top_clock_3``, placement parasitics with the platform's clock wire model) gives mean
register latencies of 454.2 ps for 3,600 gated and 458.0 ps for 3,160 ungated registers at
SS, so they were balanced. The rise in hold buffers has another cause, which is not yet
found.
