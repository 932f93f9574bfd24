Top clock tree, fourth pass
===========================

This pass builds the top's tree on the placement of ``top_place_13`` (passing-bus stages
placed by script, array pairs swapped) with the flow of the second pass, described in the
top clock record, and three changes. The runs are ``top_clock_4a`` and ``top_clock_4`` in
the run table, on the slice views of ``slice_signoff_6``.

Gate enables
------------

The gate copies of the second pass each load their gate's enable net. The snoop unit's
field gate became 128 copies on one enable, which an OR3x1 drove with 143.6 fF (1,768 ps of
slew and 753 ps of delay), and the tree database read -633.6 ps. The flow now runs
``repair_design`` after the copies are placed, which added 34 buffers on 7 enable nets. The
tree database reads -199.1 ps, and the repair after it reaches -1.1 ps.

Hold cells
----------

In ``top_clock_4a`` hold repair used 5,694 buffers, all BUFx2 in RVT, 3,004 of them within
20 um of the west edge, beside the 529 passing-bus inputs. The global route of that database
at the platform's adjustment overflowed at both edges (4,959 overflow after 3 iterations,
1,886 gcells at x 0 to 20 um) and had not converged after 50 minutes. The kit's delay cells
HB2xp67 to HB4xp67 had been freed just before the hold repair, but the resizer had read its
buffer list in an earlier repair of the same session, so it never saw them.

In ``top_clock_4`` they are freed before any repair. At FF an HB4xp67 in RVT gives 34 ps
against 12.8 ps for a BUFx2, on 1.4 times the width. Hold repair then used 2,732 HB4xp67,
and the global route of the database shows 185 overflow after 3 iterations.

Entry buffer
------------

A BUFx24 was tried beside the clock pin, ahead of the first trunk repeater, since the port's
driving cell (BUFx4 in the constraints) drives the first 53 um of trunk. The slices'
registers came to 394.2 ps against 389.7 ps without it, so it was taken out again. The
trunk's 204 ps are mostly its length: the east slices' clock pins are 217 um from the west
edge.

Results
-------

Timing at SS in func, from placement parasitics, with propagated clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree database WNS (ps)
     - After repair WNS / hold (ps)
     - Hold buffers
     - Cells
   * - ``top_clock_3``
     - -633.6
     - -71.5 / +7.3
     - 5,920 BUFx2
     - 49,066
   * - ``top_clock_4a``
     - -200.0
     - -41.5 / +5.1
     - 5,694 BUFx2
     - 49,186
   * - ``top_clock_4``
     - -199.1
     - -1.1 / +7.3
     - 2,732 HB4xp67
     - 46,168

The register tree's mean latency is 395.2 ps at SS after 2 delay buffers, against 386.7 ps
for the slices' registers, and ring_clk's registers are at 396.0 ps after 16 delay buffers.
The shift-mode session after it leaves hold at +10.0 ps.

Edge strips
-----------

A global route of the ``top_clock_4`` database with 3 extra iterations, run aside, put its
185 overflow in the gcell column at x 0.57 to 1.14 um over the pass_in pins (y 115 to
155 um) and in the same place at the east edge. The west stage's first column of registers
stood in that column, with the port buffers beside it. The full global route of
``flow/pgdir_top/route.tcl`` restarted its 30 extra iterations six times in 80 minutes
without ending and was stopped.

Placement now keeps cells off 2.46 um strips beside both edges, from the end caps to 3 um,
and moves each end stage's columns in by 3 um (run ``top_place_14``). Its global route on
placement has no overflow, with -76.3 ps of setup against -107.5 ps in ``top_place_13``.

The clock stage on ``top_place_14`` (run ``top_clock_4b``) reaches +1.9 ps of setup and
+8.1 ps of hold before routing, with 46,143 cells. Its global route with 3 extra
iterations, run aside, has 153 overflow and none at the west edge. 83 of its gcells lie at x
215 to 220 um, where the east stage's first column stood over the east slices' clock tap
(x 217.45 um), beside the trunk's drop to their clock pins. The east stage now stands
clear of the tap by 1.5 um (run ``top_place_15``).

On ``top_place_15`` the clock stage (run ``top_clock_5``) reaches -6.6 ps of setup (TNS
-53.8 ps) and +8.8 ps of hold before routing, with 46,355 cells. The shift-mode session
repairs hold from -46.4 ps at 33 endpoints to +3.7 ps with 58 buffers. The global route with
3 extra iterations, run aside, has 39 overflow on 36 gcells scattered over the spine, with
no cluster left.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Overflow after 3 extra iterations, tree built
   * - ``top_clock_4a``
     - ``top_place_13``, BUFx2 hold buffers
     - 4,959
   * - ``top_clock_4``
     - ``top_place_13``
     - 185
   * - ``top_clock_4b``
     - ``top_place_14``
     - 153
   * - ``top_clock_5``
     - ``top_place_15``
     - 39

Not done
--------

The global route of ``flow/pgdir_top/route.tcl`` on ``top_clock_5`` (30 extra iterations,
then repair) was started as work stopped and its result is not recorded, so it is not shown
that the tree-built top routes globally without overflow. No top of this flow has been
routed in detail or signed off.
