Top route, fourth pass
======================

This pass changes the top's clock leaves and the timing repair at global route, then routes
and repairs the top. It starts from the placement of ``top_place_15`` on the slice views of
``slice_signoff_6``. The runs are ``top_clock_6``, ``top_grt_4``, ``top_grt_5`` and the
detailed route and repair that follow, in the run table. The clock and global-route runs were
made in a second checkout of the same commit with seven threads, and their databases copied
into the build folder; the Makefile pins those stages at seven threads so that a rebuild
repeats them.

Clock leaves
------------

The third pass found that the router takes the tree's leaf nets (611 of 620 clock nets) as
signal nets onto M2 and M3 (about 40 ohm/um), while the tree stage estimates every clock
wire on M5 (19 ohm/um). With leaf clusters of up to 30 registers within 50 um, one leaf net
(``clknet_leaf_63_clk_regs``) ran over 78 M2 gcells and 34 M3 gcells, and its buffer read
107 ps at FF. The tree builder also puts the 352 clock gates (the seven gates and their
copies) on a macro tree of their own, which it clustered in fours over up to 221 um.

``top_clock_6`` builds the tree with leaf clusters of up to 16 registers within 25 um and
clock gates in fours within 40 um. Nothing else in the stage changed.

.. list-table:: Tree stage (placement parasitics, SS setup and FF hold, func)
   :header-rows: 1

   * - Run
     - Clusters
     - Setup before repair (ps)
     - Setup after (ps)
     - Hold after (ps)
     - Hold buffers (func)
     - Register mean / slice registers (ps)
   * - ``top_clock_5``
     - 30 within 50 um; gates within 221 um
     - -166.0
     - -6.6
     - +8.8
     - 2,701
     - 393.5 / 386.5
   * - ``top_clock_6``
     - 16 within 25 um; gates within 40 um
     - -178.8
     - -0.3
     - +9.0
     - 2,448
     - 395.5 / 386.5

The shift session after the tree read hold -58.2 ps before its repair and +6.2 ps after.

Global route
------------

The route stage now takes every non-default rule off except the trunk's three nets from the
port to the split point (the third pass had already taken it off the two tap nets). The tree
builder's own rules on the register tree's upper nets are the ones that the router takes off
one at a time where it stays congested, starting its iterations again each time. The global
route of ``top_clock_6`` ended at 0 overflow after 12 of 30 extra iterations, 632,125 um
(run ``top_grt_4``).

.. list-table:: Global-route parasitics before repair (SS setup, FF hold, func)
   :header-rows: 1

   * - Run
     - Tree
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - ``top_grt_3``
     - ``top_clock_5``
     - -222.7
     - -124,370.6
     - -53.6
   * - ``top_grt_4``
     - ``top_clock_6``
     - -105.4
     - -72,960.6
     - -26.2

The shorter leaves halve the difference between the tree stage and the global route. The worst
path of ``top_grt_4`` runs from ``u_ingress0.main_data[34]`` to ``u_replay.slot_key[521]``:
its launch register is clocked at 486.9 ps and its capture register, behind the replay
slot gate, at 403.1 ps. A diagnostic session on the same database measured the mean clock
arrival of each gate's registers against the ungated registers at SS: on global-route
parasitics the ungated registers read 435.7 ps and the gated groups 405.3 ps (snoop field
gate) to 444.6 ps (ingress skid gates), and the gates' clock pins 394.0 ps. So the gated
registers are not clocked early as a group. The 84 ps of that path is the spread within the
tree, not a gate's offset. A balance step that delays the gates' tree was written and tried
once; on placement parasitics it saw the gated registers 15.5 ps early, added one buffer,
and was dropped since the global route shows no such offset.

Repair at global route
----------------------

The resizer with the global route as its parasitics source routes each changed net again as
it goes. In ``top_grt_4`` its setup repair had not ended its first 1,500 moves after
40 minutes, and it was stopped. The stage now writes the global route's parasitics to SPEF,
reads them back as fixed parasitics for both corners, and lets the resizer estimate the nets
that it changes from placement, inside one incremental global route opened before the
repair and closed after the legalization. The repair then took about 5 minutes.

.. list-table:: ``top_grt_5``: the global route of ``top_clock_6`` repaired this way
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - read-back parasitics before repair
     - -97.1
     - -61,200.3
     - -26.3
   * - after the setup repair (20 ps margin)
     - +20.1
     - 0
     -
   * - after the hold repair (10 ps margin)
     -
     -
     - +10.0
   * - after legalization and incremental route, on global-route parasitics
     - -91.9
     - -38,721.0
     - -6.8

The setup repair resized 361 cells, added 31 buffers and cloned 6 gates; the hold repair
added 4 buffers. Legalization moved cells up to 27.5 um and added 2% of wire. After the
incremental route the changed nets carry their routed parasitics, and the top lost most of
what the repair had gained. The worst path is now the input ``cpl0_ready`` into
``u_completion.u_channel0.skid_word[20]``: the port's 500 ps budget, then a hold buffer
``HB4xp67`` of 141.0 ps at SS that the tree stage's hold repair put on the input, then a
``BUFx24`` driving 102 loads.

Detailed route
--------------

The detailed route of ``top_grt_5`` (run ``top_route_4``, twelve threads, bounded at
iterations 0 to 7 as before) took about 36 minutes and peaked at 22.7 GB:

.. list-table:: Violations after each iteration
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
   * - ``top_route_3``
     - 32,134
     - 8,223
     - 6,816
     - 656
     - 135
     - 52
     - 37
     - 37
   * - ``top_route_4``
     - 34,198
     - 9,052
     - 7,651
     - 931
     - 177
     - 81
     - 62
     - 56

It ended with 547,235 um of wire and these 56 violations, left to the repair stage's route:

.. code-block:: text

   Viol/Layer          M2     M3     M4     V4     M5
   CutSpcTbl            0      0      0      1      0
   EOL                  1      0      3      0      0
   Metal Spacing        2     26      2      0      0
   Rect Only            0      0      0      0      3
   Short                2      0      0      0      0
   eolKeepOut           6      1      9      0      0

Repair on the routed database
-----------------------------

Extracted, the routed top reads setup -124.8 ps at SS (TNS -106,715.4 ps, 1,423 endpoints)
and hold -7.0 ps at FF before repair (run ``top_repair_4``), against -274.0 ps and -46.2 ps
for ``top_route_3``. The setup repair stopped at once, as in ``top_repair_3``, with
RSZ-0074 on the same net (``_13633_``, driven by ``_39069_/Y``: found route to 2 pins,
expected 3), although it now skipped rebuffering and cloning. The guides that the routed
database keeps miss a pin of that net. The stage then routed the design globally again
before it opened the incremental route, and repaired with every move (run ``top_repair_5``).
That stopped too, with RSZ-0074 on ``net7956`` (found route to 1 pins, expected 5), in the
setup repair. The likely cause, not checked, is that a move that changes a net's pins leaves
the incremental global route behind until it closes, so that a later move on the same net
finds an old tree. With setup repaired by sizing alone
(no rebuffering, cloning, pin swaps or buffer removal) after the fresh global route, the
repair ran through (run ``top_repair_6``, whose first attempt stopped after the legalization
because its script was edited while it ran):

.. list-table:: ``top_repair_6`` on extracted wires, changed nets estimated from placement
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Endpoints
     - Hold WNS (ps)
   * - before repair
     - -124.8
     - -106,715.4
     - 1,423
     - -7.0
   * - after sizing 801 cells
     - -17.6
     - -135.5
     - 25
     -
   * - after 8 hold buffers
     - -17.6
     - -135.5
     - 25
     - +5.3

672 cells and 1,766 nets had to be routed again. The detailed route then reported pins not
visited on many nets, since the fresh global route's guides did not follow the wires already
routed, and crashed (checkConnectivity break on net ``clk``, then a segmentation fault). With the database's own guides kept and setup again repaired by sizing alone (run
``top_repair_7``), the resizer met no RSZ-0074. It took setup from -124.8 to -58.9 ps
(TNS -9,846.6 ps) and hold from -7.0 to +5.3 ps with 9 buffers, on the same parasitics as
before, and left 1,378 cells and 3,112 nets to route again. The detailed route reported
11,196 pins not visited and crashed in the same way (checkConnectivity break on net
``snp_data[14]``). The guides that the incremental global route writes for the touched nets
do not match what the detailed route expects of a routed database; that was not diagnosed
further in this pass.

So the repair stage does not complete on this top. The final database is now taken from the
detailed route (``top_route_4``), with its 56 violations and its extracted timing of setup
-124.8 ps and hold -7.0 ps, and the repair stage stays outside the chain (``make
top-repair``).
