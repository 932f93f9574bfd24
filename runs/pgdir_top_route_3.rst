Top route, third pass
=====================

This pass routes the tree database of ``top_clock_5`` (placement ``top_place_15``) with the
top's global route, detailed route and a new timing repair on the routed database. The runs
are ``top_grt_3``, ``top_route_3`` and ``top_repair_3`` in the run table, on the slice views
of ``slice_signoff_6``.

Overflow at the slice clock pins
--------------------------------

The full global route of ``top_clock_5`` restarted its 30 extra iterations six times, each
time after it took the trunk's non-default rule off one more clock net (GRT-0273). The
3-iteration diagnostic left 39 overflow on 36 gcells, and 8 of them had a capacity of 0:

.. code-block:: text

   srcs: net:clk_trunk_tap_09952
   comment: capacity:0 usage:1 overflow:1
   bbox = (97.4700, 99.7500) - (98.0400, 100.3200)
   srcs: net:slice_rst_n\[2\]
   comment: capacity:0 usage:1 overflow:1
   bbox = (218.3100, 98.6100) - (218.8800, 99.1800)

Each slice's ``clk`` and ``rst_n`` are 24 nm M5 pins, 0.288 um deep, on the slice's edge
toward the spine. In the south slices (mirrored in y) they lie at y 100.152 to 100.44 um,
and their centres fall in the gcell row 99.75 to 100.32 um, which the slice abstract's
obstruction covers wholly. The global route has to enter that gcell from the spine, where
the trunk's tap nets, with twice the width and spacing on M4 to M7, found no track, and the
``rst_n`` nets 0.58 um beside them were pushed in through the slice. The grid origin option
of the global router is reported (GRT-0023) but does not move the grid in this version, so
the grid could not be shifted off the pins.

The flow now takes the rule off the two tap nets (``clk_trunk_tap_*``, about 30 um each from
the tap buffer on the spine's centre line to the two slice pins) before the global route.
The rest of the trunk keeps it.

.. list-table:: Global route of ``top_clock_5`` at the platform's adjustment of 0.25
   :header-rows: 1

   * - Run
     - Rule on tap nets
     - Iterations
     - Overflow
     - Gcells at capacity 0
     - Wire (um)
   * - diagnostic ``gr4``
     - yes
     - 3
     - 39
     - 8
     - 641,043
   * - diagnostic ``A``
     - no
     - 3
     - 32
     - 1 (in the east replay array)
     - 629,787
   * - diagnostic ``B``, no rule on any clock net
     - no
     - 3
     - 343
     -
     - 623,686
   * - ``top_grt_3``
     - no
     - 27 of 30
     - 0
     - 0
     - 636,164

Timing on global-route parasitics
---------------------------------

After the global route, timing read much worse than after the tree.

.. list-table:: ``top_clock_5`` at SS (setup) and FF (hold), func
   :header-rows: 1

   * - Parasitics
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold endpoints
   * - placement (the tree stage's, M5 clock wires)
     - -6.6
     - -53.8
     - +10.0
     - 0
   * - global route
     - -222.7
     - -124,370.6
     - -53.6
     - 4,326 (20 ps margin)

The worst hold path (``req1_data[61]`` into ``u_ingress1.skid_data[61]``) has 114 ps
between its reference register and its capture register, and 107.2 ps of it sits in one
leaf buffer (``clkbuf_leaf_61_clk``) whose leaf net the global route took onto M2 and M3.
The router routes only the tree's upper nets on the clock layers (M4 to M7). It takes the
leaf nets, 611 of 620 clock nets, as signal nets, and put ``clknet_leaf_63_clk_regs`` on 78
M2 gcells and 34 M3 gcells for 31 pins. The tree stage estimates every clock wire on M5.
The upper nets are also longer than their pins' bounding box: ``clknet_3_6_0_clk`` runs
272 um for a 113 um box.

The route stage first repaired setup and hold on these parasitics, as the flow did before.
Setup went from -222.7 to -3.6 ps with 956 resized cells, 98 buffers and 23 clones, and
hold from -53.6 to -6.5 ps. Legalizing those cells at the spine's 85% utilization moved
cells 37,232 um in all (up to 31.6 um), added 6% of wire, and the incremental global route
that followed was still taking rules off clock nets 30 minutes later, when the run was
stopped. The route stage therefore leaves setup and hold alone, and the flow repairs them on
the extracted routed database instead (section Repair on the routed database), where only
the repair's own cells move.

Detailed route
--------------

The detailed route of ``top_grt_3`` converged quickly, unlike ``top_route_2`` (40,538
violations after five iterations). Its first run, unbounded, was killed in the ninth
iteration, the first on stubborn tiles, when it had grown to 46 GB of the machine's 47 GB at
40% with twelve threads. A run with eight threads gave the same counts in its first two
iterations and was stopped to save time. A run bounded with ``-droute_end_iter 8`` went
through the same counts and still entered that ninth iteration (the bound counts from 0),
and was killed again at 46 GB. The stage now ends with ``-droute_end_iter 7``, after eight
iterations, and leaves the last violations to the route of the repair stage, which is
bounded the same way.

.. list-table:: Violations after each iteration, first run (twelve threads)
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 32,134
     - 8,223
     - 6,816
     - 656
     - 135
     - 52
     - 37
     - 37
   * - Minutes
     - 11.1
     - 12.8
     - 9.8
     - 6.0
     - 2.1
     - 0.9
     - 0.5
     - 0.5

After iteration 1 the markers sat above and below the two payload arrays (x 120 to 150 um,
y 100 to 120 and 140 to 160 um), beside the west edge's pins (x 0 to 20 um) and around the
east replay array (x 180 to 200 um). Most were end-of-line keep-outs and shorts on M2.

The bounded run ``top_route_3`` gave the same counts and ended after iteration 7 with 37
violations and 536,290 um of wire:

.. code-block:: text

   Viol/Layer          M2     M3     M4     M5
   Metal Spacing        0     20      0      0
   Rect Only            0      0      3     12
   Short                2      0      0      0

They are scattered over the spine, at most 6 in any 20 um square. Their cause was not read.
The routed layout is pictured in ``runs/pgdir_top_5_route.png``, drawn by
``scripts/layout_image.tcl`` with ``DESIGN=pgdir_top`` and ``IMAGE_STAGE=5_route``.

Repair on the routed database
-----------------------------

The stage (``flow/pgdir_top/repair_route.tcl``) extracts the routed top, opens an incremental
global route, times on the extracted wires, repairs setup and then hold (5 ps margin), locks
every cell that the repair did not add or resize, legalizes the rest without padding, drops
the wires of every net whose pins or cells changed and routes them again with the same
bound. Its Tcl was tried on the old routed database and on ``top_grt_3``. With the
incremental route opened before the repair, the resizer worked on ``top_grt_3`` for three
passes. On the old database it stopped with RSZ-0074, and with no incremental route open it
crashed in the router's database callback.

On ``top_route_3`` (run ``top_repair_3``) the extracted wires confirm what the global route
read, and worse:

.. list-table:: ``top_clock_5`` through ``top_route_3``, func, SS setup and FF hold
   :header-rows: 1

   * - Parasitics
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - placement, after the tree
     - -6.6
     - -53.8
     - +10.0
   * - global route (``top_grt_3``)
     - -222.7
     - -124,370.6
     - -53.6
   * - extracted (``top_route_3``)
     - -274.0
     - -153,635.0
     - -46.2

The setup repair then stopped in its rebuffering move, which builds its trees from the
incremental global route:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver _42453_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_39069_/Y' and net
   '_13633_' at grid (180975, 113715): found route to 2 pins, expected 3

So the stage does not work as written on a routed database. Setup without rebuffering
(``-skip_buffering``) or a repair on the tree stage's side were not tried. With 1,324 setup
endpoints at -274 ps, a repair after routing would in any case be large at the spine's
density, and the cause, the leaves' layer, sits in the clock stage.

Not done
--------

The clock leaves' layer is not fixed at its cause. Estimating the tree's leaves on the layers
that the router gives them, or holding the leaves off M2, would let the tree stage see the
skew that the route brings. It needs the clock stage again (about 35 minutes) and was not
run in this pass.
