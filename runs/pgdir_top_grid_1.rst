Top grid: VSS straps in the replay channel
==========================================

Release 1.0 signed off with a static drop of 1.37% of the top's 1.5% on VSS, at
``clkbuf_3_5_0_clk`` between the replay arrays (run ``top_signoff_15``). At 952 ps the top
draws about 5% more. This record covers run ``top_grid_1``, which found where that drop
comes from and estimated the grid of ``flow/pgdir_top/pdn.tcl`` with two VSS straps added
between the replay arrays. Sign-off was not run on the new grid.

Method
------

Every figure comes from ``analyze_power_grid`` on a scratch copy of the clock-stage database
of attempt 1's second design at 952 ps (run ``top_clock_13``, ``4_cts.odb``: placed, with its clock
tree, not routed). The sessions worked as sign-off's ir check and run ``top_power_grid_1``
do. They used sign-off's resistances for ASAP7, which the tech LEF does not state: 1.268,
0.832, 0.654, 0.487, 0.463, 0.380 and 0.401 ohm per square for M1 to M7, 0.401 for M8 and M9,
17.2 ohm per V1 to V3 cut, 11.8 per V4 and V5, 8.2 per V6 and V7, 6.3 per V8. The nets' pins
were turned into wires, and each net was fed only at the bump points of
``signoff/pgdir_top.toml``, each a square as wide as the M9 strap under it. At most four
solver runs of one thread each ran at a time.

Sign-off's power report does not exist for this database, so the instance powers come from
``report_power`` at TT. The SDC's clocks were used (``clk`` at 952 ps), propagated, with
placement parasitics and a global switching activity of 0.06. At 1,000 ps that activity
gives the top's cells and arrays 41.6 mW, which with the 2 mW that sign-off adds to each
array is the 49.7 mW that release 1.0's sign-off measured for the top without its slices.
Each slice draws 35.44 mW, its own sign-off power of 33.74 mW scaled by 1,000/952. The total
is 193.4 mW at 952 ps, against 184.6 mW at 1,000 ps (184.7 mW in ``top_signoff_15``). All
figures here are estimates, and they rest on the arrays' typical-only views.

Each grid was built on the copy as the floorplan stage builds it. The VDD and VSS wiring and
pins were deleted, the script was sourced and ``pdngen`` run, the M7 stops described below
were removed, and ``check_power_grid`` passed on both nets. The old script rebuilt the
database's grid shape for shape (72,535 shapes and pins), and its drops equal those of the
original to the last digit. The floorplan stage with the changed scripts, run alone with
``flow/pgdir_top/floorplan.tcl`` at 4 threads, wrote the same grid as that rebuild, with the
instances, rows, blockages and obstructions of that design's floorplan.

Each layer's share of the drop was found as in ``top_power_grid_1``, with one change. The
solver goes wrong when a layer is made nearly lossless: below about 0.05 ohm per square the
worst drop grows again, and a lossless M9 raised it from 8.13 to 8.53 mV in a trial. Each
step therefore cuts the next layer's resistance to a tenth, and each fall is divided by 0.9.
With every layer at a tenth the drop is exactly a tenth of the whole, so the solver is linear
in that range.

Cause
-----

The old grid at 952 ps::

    Net              : VSS
    Worstcase IR drop: 1.05e-02 V
    Percentage drop  : 1.51 %
    Net              : VDD
    Worstcase IR drop: 8.03e-03 V
    Percentage drop  : 1.15 %

The worst VSS point is ``clkbuf_3_5_0_clk``, a BUFx16f drawing 30 uW at x 177.17 um, y 125.28
um, with the tree's dummy load ``clkload2`` beside it. It is the buffer of release 1.0's
worst point, in this placement too. The replay arrays stand 12 um apart, so with their 2 um
halos the rows between them are 7.94 um long (x 170.05 to 177.98 um, y 115.8 to 145.5 um).
At the M7 pitch of 5.4 um these rails cross two VDD straps (x 171.45 and 176.85 um) but a
single VSS strap (x 174.15 um), at their middle. The VSS straps at x 168.75 and 179.55 um lie
over the halos, where there are no rails. The clock buffers at either end of the channel, beside
the arrays' clock pins, therefore draw through up to 4 um of M1 and M2 rail and through the one
three-cut stack that carries the whole rail. The rails and that stack give 7.7 of the 10.5 mV.
Most of the rest is in M8, since the point lies between the VSS bumps at x 154.6 and 194.6 um.

.. list-table:: Share of the drop at ``clkbuf_3_5_0_clk``, VSS, 952 ps (mV)
   :header-rows: 1

   * - Layer
     - Old grid
     - New grid
   * - M9
     - 0.44
     - 0.53
   * - V8
     - 0.20
     - 0.22
   * - M8
     - 2.09
     - 2.04
   * - V7
     - 0.02
     - 0.01
   * - M7
     - 0.08
     - 0.04
   * - V6
     - 0.28
     - 0.11
   * - upper stack (V4, V5, M4 to M6)
     - 1.61
     - 0.68
   * - lower stack (V2, M3, V3)
     - 1.17
     - 0.51
   * - rails (M1, V1, M2)
     - 4.67
     - 0.65
   * - total
     - 10.55
     - 4.78

Fix
---

A VSS strap now stands just inside each end of the channel, at x 170.41 and 177.66 um, as
wide as the other M7 straps (0.544 um) and running from y 116.07 to 145.29 um. Each strap drops
the grid's usual stack onto the 55 VSS rails of the channel (V6 at a 0.078 um cut pitch, at
most three cuts) and joins the four VSS M8 straps that cross it. Every rail in the channel now
has three VSS stacks, and no point on it is more than 1.9 um from one. The strap positions and
the channel come from the arrays' placement and halos, and the script stops if a new strap
would come within the wide-metal spacing of a regular M7 strap.

pdngen runs a strap across the whole core. Straps that ran on through the spine would each
drop a stack onto 109 VSS rails, 54 of them outside the channel, and close M3 and M5 tracks
there for nothing. So ``pdn.tcl`` puts M7 stops above and below the channel on each
strap's line, which end the straps at the channel's rows, and ``floorplan.tcl`` removes the
stops once ``pdngen`` has run. A trial with full straps gave the same drops within 0.02 mV. A
first version ended the straps 24 nm into a VSS M8 strap, where ``pdngen`` made a via array
with a 16 nm M8 landing. The channel's ends are now pulled off the VSS M8 straps.

A single strap at the east end was also tried. It left the west end at 7.97 mV, at
``clkbuf_3_6_0_clk_regs`` (x 170.86 um, y 143.10 um). The tree puts buffers at both ends of
the channel, so both straps were kept.

Tracks closed
-------------

Every new shape below M8 lies between the replay arrays, within x 170.14 to 177.94 um and y
116.07 to 145.29 um. The table counts the tracks whose centre line crosses a new shape, the
measure by which the script's comment gives five M3 tracks to a three-cut stack. The stacks
repeat at every VSS rail, 0.54 um apart, so their vertical tracks are closed for the channel's
whole height.

.. list-table::
   :header-rows: 1

   * - Layer
     - Each new stack
     - In all (110 stacks, two straps)
     - Tracks across the channel
   * - M2
     - none (the stack's M2 lies inside the rail)
     - none
     - not applicable
   * - M3
     - 5
     - 10 tracks over 29.2 um
     - 220
   * - M4
     - 0 or 1, for 0.2 um
     - 82 pieces of 0.2 um, on tracks over the VSS rails
     - not applicable
   * - M5
     - 3
     - 6 tracks over 29.2 um
     - 165
   * - M6
     - 0 or 1, for 0.2 um
     - 88 pieces of 0.2 um, on tracks over the VSS rails
     - not applicable
   * - M7
     - not applicable
     - 17 tracks over 29.2 um (8 and 9 under the straps)
     - 124

With a minimum-width wire held at the kit's spacing from each pad, a stack closes about seven
M3, seven M5, two M4 and four M6 tracks.

Results
-------

The new grid at 952 ps::

    Net              : VSS
    Worstcase IR drop: 7.44e-03 V
    Percentage drop  : 1.06 %
    Net              : VDD
    Worstcase IR drop: 8.03e-03 V
    Percentage drop  : 1.15 %

.. list-table:: Worst drop per rail (run ``top_grid_1``, estimates)
   :header-rows: 1

   * - Rail and clock
     - Old grid
     - New grid
   * - VSS, 952 ps
     - 10.55 mV (1.51%) at ``clkbuf_3_5_0_clk``, x 177.17 um, y 125.28 um
     - 7.44 mV (1.06%) at ``u_table.u_payload1.u_macro``, x 138.63 um, y 130.08 um
   * - VDD, 952 ps
     - 8.03 mV (1.15%) at ``u_table.u_payload0.u_macro``, x 128.54 um, y 130.85 um
     - 8.03 mV (1.15%), unchanged
   * - VSS, 1,000 ps
     - 10.06 mV (1.44%) at ``clkbuf_3_5_0_clk``
     - 7.18 mV (1.03%) at ``u_table.u_payload1.u_macro``
   * - VDD, 1,000 ps
     - 7.75 mV (1.11%) at ``u_table.u_payload0.u_macro``
     - 7.75 mV (1.11%), unchanged
   * - VSS between the replay arrays, 952 ps
     - 10.55 mV at ``clkbuf_3_5_0_clk``
     - 4.78 mV at ``clkbuf_3_5_0_clk``

At 1,000 ps the old grid reads 1.11% on VDD and 1.44% on VSS here, against 1.11% and 1.37%
in ``top_signoff_15`` on release 1.0's routed top, whose placement differs. With the new grid
the top's worst drop at 952 ps is 1.15%, on VDD at a payload array, which the change does not
touch. That leaves 2.5 mV of the 10.5 mV limit. The worst standard cell on VSS is now
``clk_trunk_split14966`` at 6.14 mV (x 156.60 um, y 130.68 um).

Not checked
-----------

- Sign-off's ``ir`` and ``grid`` checks on a top routed with this grid. The figures are
  estimates on an unrouted database, with report_power's activity in place of the workload's.
- Global and detailed routing with the new straps and stacks. If the router leaves a marker
  against one of the new stacks, the stack ECO removes that stack as it removes others.
- DRC of the new shapes. They use the via arrays and widths of the grid's other stacks and
  straps, but their strap ends are new.
- Current density, and the specification's grid table, which does not list the two straps.
- The VSS rails between the payload and replay arrays (x 143.69 to 157.63 um), whose east
  ends lie 5.1 um from their nearest VSS stack. The trunk split buffer there reads the
  6.14 mV above, so they were left as they are.

Change
------

The change to ``flow/pgdir_top/floorplan.tcl`` and ``flow/pgdir_top/pdn.tcl`` is kept as
``runs/pgdir_top_grid_1.patch``, written by ``git diff`` and applied with ``git apply``. It
is not in the main line's flow, whose top is release 1.0's, and it was not in the runs of
the two attempts at 952 ps (``runs/pgdir_top_grade_1.rst``, ``runs/pgdir_top_grade_2.rst``).
