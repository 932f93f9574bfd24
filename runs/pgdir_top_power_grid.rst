Top power grid
==============

The top's first whole sign-off run (``top_signoff_1``) read a static drop of 14.24% on VDD
and 12.52% on VSS against the specification's 1.5% for the top::

    Worstcase IR drop: 9.97e-02 V
    Percentage drop  : 14.24 %
    ...
    Worstcase IR drop: 8.76e-02 V
    Percentage drop  : 12.52 %

This record covers run ``top_power_grid_1``, which found where that drop lies and estimated
the new grid of ``flow/pgdir_top/pdn.tcl`` with the bump sources of
``scripts/power_sources.tcl``. Sign-off itself was not run on the new grid.

Method
------

Every figure here comes from ``analyze_power_grid`` on a scratch copy of the routed top of
run ``top_route_2``, the database that ``top_signoff_1`` judged, with 3 threads at most. The
session read the database, set every layer's resistance to sign-off's values (0.401 ohm per
square for M7, M8 and M9, 8.2 ohm per V6 or V7 cut, 6.3 ohm per V8 cut), gave each instance
its power from sign-off's power report with the 2 mW of each register file and the slice's
own 33.74 mW added (183.01 mW), turned the net's pins into wires, and fed the net at the
source points only, each as a square as wide as the strap under it. On the old grid and
the old sources this gave exactly sign-off's 14.24% and 12.52%.

For the new grid the old supply wiring and pins were deleted from the copy and
``flow/pgdir_top/pdn.tcl`` was run with ``pdngen``. The same rebuild with the old script
reproduced the old figures to the last digit, so the rebuild itself adds nothing. The new
sources were written by ``scripts/power_sources.tcl`` from the rebuilt grid. It was also
run on a copy of the floorplan database, where it gave the same points.

To find each layer's share, the analysis was repeated with the resistance of one more
layer set to nearly zero each time, from M9 downwards. The fall of the worst drop at each
step is that layer's share, and the shares add up to the total.

The hand estimates of each layer's drop stand beside the measured shares in the
specification (Palletjack-DIR specification, section Power). Those for the mesh, the vias,
M7 and the register file grid were worked before the first run. The figure for the rails
was worked afterwards, once the first run had shown the clock buffers.

Cause
-----

The old mesh had one strap of each rail every 40 um on M8 and M9, 1.6 um wide, and each bump
fed its strap at a single 1.6 um square, carrying about 7.3 mA. M9 alone gave 58 mV of the
100 mV on VDD. The current then ran up to 20 um along M8 to the next M7 strap, and up to
20 um along M7 to the next M8 strap, for another 35 mV. Below M7 the grid was sound, except
at the register files, which draw 7.5 mW each through M4 pins 0.096 um wide and two M5 straps
per net across each array (6 mV).

Fix
---

The mesh got more straps of the widest metal the kit allows: 2.0 um on M9 every 8 um per net
and on M8 every 6.4 um per net, with a via array at every crossing. The bump grid stayed at
40 um per rail, staggered by 20 um between the rails and centred on the die (36 VDD and 35
VSS bumps). Each bump is now a 16 um pad, which lies over two M9 straps of its net and is fed
over their area. M7 is unchanged. Inside the register files' halos the M5 straps went from
0.12 um every 2.7 um to 0.216 um every 1.08 um per net. A first trial with M8 at 8 um and
the old register file straps read 10.94 mV (1.56%) on VDD and 13.41 mV (1.92%) on VSS, both
at a payload register file. The register file straps alone brought them to 8.48 and 9.99 mV,
and M8 at 6.4 um to 7.67 and 8.69 mV. The M5 strap phase was then set so that no strap ends
on a pin end, where pdngen dropped 22 vias (PDN-0195).

The new grid has 44 VDD and 43 VSS straps on M7, 41 and 40 on M8, 29 and 28 on M9, 1,722 and
1,720 M7-to-M8 via arrays of 182 cuts, and 1,189 and 1,120 M8-to-M9 via arrays of 306 cuts.
The old one had 6 and 7 straps on M8, 6 and 6 on M9, 252 and 301 M7-to-M8 arrays, and 36 and
42 M8-to-M9 arrays.

Results
-------

The new grid on the same layout and power::

    Net              : VDD
    Worstcase IR drop: 7.58e-03 V
    Percentage drop  : 1.08 %
    Net              : VSS
    Worstcase IR drop: 8.14e-03 V
    Percentage drop  : 1.16 %

.. list-table:: Share of the worst drop by layer (mV)
   :header-rows: 1

   * - Layer
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - M9
     - 57.70
     - 1.98
     - 51.50
     - 1.30
   * - V8
     - 0.64
     - 0.06
     - 0.60
     - 0.42
   * - M8
     - 13.50
     - 0.11
     - 19.66
     - 0.82
   * - V7
     - 0.45
     - 0.16
     - 1.25
     - 0.03
   * - M7
     - 20.97
     - 0.40
     - 8.16
     - 0.09
   * - V6
     - 0.27
     - 0.36
     - 0.46
     - 0.10
   * - register file grid and upper via stacks (M4 to M6)
     - 3.26
     - 1.64
     - 1.91
     - 1.29
   * - lower via stacks (V2, M3, V3)
     - 0.18
     - 0.18
     - 0.40
     - 0.40
   * - rails (M1, V1, M2)
     - 2.69
     - 2.69
     - 3.69
     - 3.69
   * - total
     - 99.66 (14.24%)
     - 7.58 (1.08%)
     - 87.63 (12.52%)
     - 8.14 (1.16%)

.. list-table:: Worst drop by kind of instance (mV)
   :header-rows: 1

   * - Instance
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - standard cell
     - 88.73
     - 5.89
     - 74.62
     - 7.62
   * - slice
     - 90.88
     - 6.57
     - 76.79
     - 5.31
   * - register file
     - 99.66
     - 7.58
     - 87.63
     - 8.14

The worst cells after the change are BUFx8 clock buffers near the arrays
(``clkbuf_array_510320`` on VDD, and ``clkbuf_array_110316`` on VSS, which shares one rail
with ``clkbuf_array_010315``). Their rails alone give 2.7 and 3.7 mV, which no change above
M2 removes. The solver feeds each supply pin shape of a macro at its centre, so about 4.5 mV
of a slice's VDD figure is the run along its M6 pins from the centre to the nearest VDD M7
strap, and the register files' figures move by about 0.6 mV with the phase of the M5 straps.

Below M7
--------

The database before and after the rebuild has the same 520 rows, 4 placement blockages, 24
obstructions, 1,524 signal pin shapes and 243,780 instances in the same places. M1, M2 and M3
supply shapes are unchanged. Every changed shape on M4, M5 and M6 lies inside a register
file's halo: 48 M5 straps in place of 24, their vias to the M4 pins and to M6, and M6 straps
that are 0.5% longer in total (365.4 against 363.4 um2). Over the four arrays the M5 straps
now block about half of the M5 tracks instead of a sixth. The routed top uses 190, 120, 132
and 895 um of signal M5 over the two payload and two replay arrays, which should fit in the
tracks left, although the router was not run to show it. M7
keeps its straps and pitch, so the M7 tracks free for signals stay as they were (about 76%).

``check_power_grid`` passed on both nets of the rebuilt layout (PSM-0040, all shapes
connected) and on a copy of the floorplan database rebuilt with the new script.

DRC of the supply wiring
------------------------

The supply wiring alone, before and after, was written as DEF, streamed with the tech LEF
and the platform's layer map, and run through the M5 to M9 sections of the kit's KLayout
deck. Lower layers were left out, since the grid does not change them and the flat M1 to M3
wiring made the whole deck run past half an hour. The markers, counted per via master in the
deck's hierarchical report:

.. list-table::
   :header-rows: 1

   * - Rule
     - Before
     - After
     - Where
   * - M5.W.2
     - 8,485
     - 8,485
     - M5 landing pads of the rail via stacks, unchanged
   * - V5.M6.AUX.2
     - 17
     - 26
     - cuts of the register files' M5 to M6 via masters
   * - V7.M8.AUX.2
     - 147
     - 182
     - cuts of the M7 to M8 via master (21 by 7 before, 26 by 7 after)

No marker fell on M7, M8, M9 or V8. The two via rules fire on every cut of their via
masters, old and new alike, so the new grid adds no kind of marker, but the count in a flat
run will grow with the number of via arrays.

Not checked
-----------

- Sign-off's ``ir`` and ``grid`` checks on a top routed with this grid. The figures above
  are estimates on the old routing, whose signal wires were not rerouted around the new
  M5 straps.
- DRC of the new straps and via arrays in a sign-off run, with the cells, macros and signal
  wires around them, and the deck's sections below M5.
- Current density, which sign-off does not judge and the kit gives no limits for.
- The bumps' own resistance and the package, which neither this estimate nor sign-off
  models: each pad is held at the supply over the M9 straps under it.
