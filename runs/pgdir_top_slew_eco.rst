Top slew ECO: repeaters on the routed top's long nets
=====================================================

Starting point: the top of ``top_route_9`` with its stack ECO, wire edit and threshold-voltage
ECO (``top_repair_18``), signed off as ``top_signoff_13``: SIGNOFF OPEN with setup +1.7 ps at
SS, hold +1.2 ps at FF, routing, DRC and LVS clean, and slew over the 320 ps limit at 2 pins
at SS (452.9 ps at ``_36020_/A`` and 322.2 ps at ``_56726_/A``) and at one pin at TT and FF.
The figures name their runs in ``runs/runs.csv``.

What the nets showed
--------------------

Both pins are loads of a BUFx2 placement buffer, already at its SL twin, over about 100 um of
wire with one INVx1 load (read on ``6_final`` with its SPEF):

* ``net11493``: ``place11493`` at x 117.7 um to ``_36020_`` at x 214.3 um, both at
  y 137.2 um. The straight line crosses the replay array ``u_replay.u_bank0`` (x 159.7 to
  168.0 um, y 116.7 to 144.7 um), and the route goes round it up to y 159.8 um. Setup slack
  +613.0 ps, hold slack +157.0 ps.
* ``net11769``: ``place11769`` at x 115.5 um to ``_56726_`` at x 223.7 um. Setup slack
  +556.1 ps, hold slack +164.1 ps.

Neither a threshold-voltage twin nor sizing without routing reaches such a net: the driver
is already the fastest twin, and a larger buffer has another footprint. The four trials in
``runs/pgdir_top_route_9.rst`` repaired the nets before the detailed route, and the last of
them (``top_route_10``) left signal-to-signal violations beside the first VSS strap, as
route passes 7 and 9 had. This pass leaves the route of ``top_route_9`` as it is and cuts the
long nets on the routed database.

The stage
---------

``flow/pgdir_top/slew_eco.tcl`` runs after the wire edit, in a session of its own, on the
database ``5_2_wires`` and its extraction (``extract.tcl`` now runs twice, on ``5_2_wires``
and on the stage's result, since extraction in the session that routes would drop the
router's patches):

* It lists the data input pins over 320 ps at SS on the extracted route, before the repair
  stage's threshold-voltage swaps. A net whose driver lies more than 60 um from its farthest
  load gets one BUFx4 SL repeater per 80 um of span; shorter nets are left to the repair
  stage's SL twins.
* Each repeater goes to the centre of one of the net's own global-route guides, outside the
  arrays and slices, whose distances to the driver and to the loads' centre are nearest to
  the wanted share. A first draft put them on the straight line between the ends; the
  legaliser then moved one 33.9 um out of the replay array. The draft was not kept.
* Every other cell is locked around ``detailed_placement``. The cut nets' wires are taken
  up, an incremental global route routes them on the stored guides (the stage fails on
  overflow), and ``detailed_route``, bounded at iterations 0 to 7 as the stage's first route
  is, routes them on top of the others.
* The router can stop on a pin of a net that the stage did not touch, which it finds with no
  access point (DRT-1231). The stage then takes up that net's wire too and routes again, at
  most eight times.
* Fillers are placed again, and the stage fails on any router marker, since no later stage
  routes.

Results
-------

``reports/5_2_slew.txt`` of ``top_slew_4`` (the stage run on the database of
``top_route_9``), repeated line for line by ``top_repair_19`` and ``top_repair_20``:

.. list-table:: Nets over 320 ps at SS on the extracted route, before the repair stage's swaps
   :header-rows: 1

   * - Net
     - Span
     - Load slew
     - Repeaters
   * - ``net11493``
     - 96.6 um
     - 477.0 ps
     - 1
   * - ``net11766``
     - 100.3 um
     - 340.1 ps
     - 1
   * - ``net11769``
     - 113.1 um
     - 347.8 ps
     - 1
   * - ``net11717``
     - 102.9 um
     - 320.4 ps
     - 1
   * - ``g_dispatch[2].u_dispatch.lkp_data[15]``
     - 189.2 um
     - 331.7 ps (the slice pin)
     - 2
   * - ``_17122_``
     - 65.3 um
     - 353.2 ps (2 loads)
     - none (one per 80 um, less one); its wire was still taken up and routed again

* Placement: 6 repeaters, at most 0.7 um from where they were asked; no other cell moved.
* Route: the first attempt stopped in iteration 0 on ``u_snoop.snoop_tag[627]`` pin SE
  (net ``net272``, the scan enable of 27 registers at x 62.6 um, nowhere near a repeater).
  The second, with that net taken up too, read 288, 19, 13 and 0 violations in iterations 0
  to 3, in 12 min 10 s at 8 threads with a peak of 22.1 GB. No antenna violation. The whole
  stage took about 16 minutes.
* ``top_repair_19`` (``make`` with the stage, commit b71e3b9) repeated the stage's report,
  and then the repair stage's clock walk stopped at -0.4 ps with no clock cell left that
  helped. Its closing message read the path object after the swaps had lapsed it, and the
  timer aborted (``sta::Path::prevArc``); no database was written. Commit ffa6359 reads the
  path's ends first.
* ``top_repair_20`` (commit ffa6359): setup -61.7 ps on the extracted route before the swaps
  (``top_repair_18``: -62.1), -30.0 after the data cells' swaps, -14.2 after the leaf skew
  swaps, -0.4 after 10 clock cells of the walk, +1.3 ps after the second swaps; hold +1.2 ps.
  Slew: 2 pins over 320 ps before the SL twins, none after (the driver of ``_17122_`` took
  its SL twin). 669 swaps.
* The flow's own read of ``6_final`` with its SPEF: worst input slew 313.9 ps at
  ``place9436/A`` (``_17122_``), 4 pins over 300 ps; the loads of the cut nets read 46.1 to
  63.5 ps. Setup +1.34 ps, hold +1.17 ps.

Sign-off
--------

Whole runs on the top of ``top_repair_20``, in both modes:

* ``top_signoff_14`` (recorded): ``SIGNOFF OPEN pgdir_top: 28 passed``. Electrical passes
  (13 of 13 items: no pin over 320 ps at SS, TT or FF in either mode); open were only the
  two ``tool:`` rows, equiv and rtl. ``top_eco_signoff_10`` ended the same way for
  ``pgdir_top-eco``.
* The netlist comparisons then held the slices' ``scan_in`` pins at 0
  (``runs/pgdir_top_logic_checks.rst``), and the pending list was emptied.
* ``top_signoff_15`` (recorded): ``SIGNOFF PASS pgdir_top: 30 passed``.

.. list-table:: The top before and after this pass
   :header-rows: 1

   * - Figure
     - ``top_signoff_13``
     - ``top_signoff_15``
   * - Setup at SS
     - +1.7 ps
     - +1.3 ps
   * - Hold at FF
     - +1.2 ps
     - +1.2 ps
   * - Worst slew, SS / TT / FF
     - 452.9 / 412.7 / 391.8 ps
     - 313.9 / 282.0 / 291.4 ps
   * - Pins over 320 ps at SS
     - 2
     - 0
   * - Static drop, VSS / VDD
     - 1.30% / 1.11%
     - 1.37% / 1.11%
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Power
     - 184.7 mW
     - 184.7 mW
   * - Wire length
     - 571,040 um
     - 570,909 um

The worst drop moved to VSS at ``clkbuf_3_5_0_clk`` (x 177.2 um, y 125.8 um), between the
replay arrays, where the ECO's clock swaps differ from those of ``top_repair_18``; its cause
was not analysed further.

Flat timing (``scripts/flat_timing.sh`` on the final netlists) passes in both modes at SS and
FF for both designs: +1.3 ps inside the top at SS, every slice instance at +91.1 ps or more,
and the boundary clock at +0.0 to +12.5 ps. The scan shift simulation passes 48 segments on
the final netlists of both designs.

Left open
---------

* ``_17122_`` (65.3 um, two loads) passes the stage's span test (over 60 um) but gets no
  repeater from its count (one per 80 um of span, less one). The stage still took up its
  wire and routed it again unchanged, which serves no purpose. The SL twin of its AO21x1
  driver, from the repair stage, left it at 313.9 ps, 6.1 ps under the limit at SS in the
  sign-off's read. The stage runs before the twins and does not see them.
* The router's DRT-1231 on an untouched net is handled by routing that net again; the cause
  in the router was not found.
* Setup and hold margins stay thin (+1.3 ps and +1.2 ps), as before this pass.
