Top route
=========

This record covers the first route of the tree-built top (runs ``top_route_1`` and
``top_route_2``), from the database of run ``top_clock_2``. The flow is
``flow/pgdir_top/route.tcl`` (global route, repair and hold repair with a 20 ps margin)
and ``flow/pgdir_top/detail_route.tcl``.

Global route
------------

The global route on M2 to M7 at the stock adjustment (0%) ended with no overflow after
extra iterations, with 631,654 um of wire. The repair that followed added 4,190 hold
buffers, mostly on input ports, and left setup at -54.5 ps on ``u_ingress0.main_data``
inputs.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
   * - ``5_1_route_before_repair``
     - -73.8
     - -18,206.8
     - -0.2
     - 48,373
   * - ``5_1_grt``
     - -54.5
     - -344.5
     - +11.5
     - 52,563

Detailed route
--------------

The detailed route did not converge. Its violations by iteration were:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes (12 threads)
   * - 0
     - 88,334
     - 16.7
   * - 1
     - 58,584
     - 18.6
   * - 2
     - 59,670
     - 16.0
   * - 3
     - 45,804
     - 30.2
   * - 4
     - 43,201
     - 26.0

The first run (``top_route_1``, 8 threads and up to 64 iterations) was stopped in its
third iteration, and ``top_route_2`` bounds the route (``-droute_end_iter 4``, which runs five iterations) so that the
first pass ends with a database, a GDS and a sign-off run.

The markers of iteration 2 lie mostly at the die's west edge (23,000 of 49,000 within
20 um of it), at the east edge (7,000 within 30 um) and beside the east register files
(3,900 between x = 140 and 160 um). A global route of the same database with the
platform's adjustment of 0.25, run aside with five overflow iterations, shows its overflow
in the same places: 2,115 gcells at the west edge, 1,102 beside the register files and
178 at the east edge. At the west edge the passing bus enters, and its west stage of 528
registers is held in a region of 14 by 36 um beside the pins. The hold buffers of its
inputs (2,697 buffers within 20 um of the edge after the tree) crowd the same rows. The
stock adjustment hid this from the global route.
