Top route pass 7: narrower grid stacks, a settle round and a threshold-voltage ECO
===================================================================================

Starting point: the build of commit c95c8f4 (``top_route_6``), signed off as ``top_signoff_5``:
setup -173.1 ps at SS (1,253 endpoints, -58.5 ns), 163 router violations of which 138 are M3
shorts to VDD or VSS, 4 LVS shorts, 25 pins over the 320 ps slew limit, and the top's
registers 30.2 and 32.7 ps from the registers of ``u_slice_nw`` and ``u_slice_sw`` in flat
timing. Each change below was read from a report first; the figures name their runs in
``runs/runs.csv``.

Grid stacks and the M3 shorts
-----------------------------

Every one of the 138 M3 shorts lay on a rail row under an M7 strap. Reading the grid's shapes
at one short (x 14.8 um, y 105.03 um) showed the M2-to-M7 stack there: one row of seven cuts at
the 78 nm pitch, with M3, M4 and M5 pads 0.50 um long across the 0.544 um strap. A pad that long
closes 14 M3 tracks where signals cross the rail. The stack before the pitch change was as long
(0.52 um, 15 V2 cuts at 36 nm), so the pitch change alone does not explain the rise from 22 to
163 violations; ``top_route_6`` also differed from ``top_route_5`` in the trunk rule, the slew
margins and the extra hold margins of its repair, which were not separated.

``add_pdn_connect -max_columns 3`` now bounds each stack at three cuts: its pads are 0.196 um
long and close five tracks. The power grid record gave the lower stacks 0.18 mV of VDD's and
0.40 mV of VSS's worst drop with seven cuts, so three cuts were expected to add about 1 mV.

The detailed route of the rebuilt top (``top_route_7``) ran its eight bounded iterations at
29,636, 8,893, 7,973, 476, 47, 17, 16 and 16 violations (``top_route_6``: 37,781 at the first
and 170 at the last), in 31 minutes at 12 threads and 21.5 GB. Of the 16 left, 14 are M3 shapes
against VDD or VSS at the stacks' rows, six of them within 0.3 um of x 12.1 um near the west
pins; one is an M5 short to VDD and one an M2 short between two signal nets. A second detailed route of that database with its wires kept (``top_route_7b``) ended its
first iteration at the same 16 and was stopped.

Clock balance against the slices
--------------------------------

The tree stage balanced the top's registers to +9.0 ps after the slices' registers on placement
estimates (``top_clock_7``), and flat timing of the routed top read +20.2 to +32.7 ps at SS
(the slice-pin measure +24.9 to +37.4). The balance now aims 15 ps ahead of the slices, and one
delay buffer in place of two put the registers at 371.1 ps against 386.5 ps (``top_clock_8``).

Repair rounds at global route
-----------------------------

The last round of ``top_grt_8`` started at -42.9 ps and left -122.7 ps on its own global
route, unmeasured by the rounds. One path from that route, ``u_ingress1.main_data[38]`` into
``u_replay.slot_key[623]``, read -27.9 ps on the global route and -81.3 ps extracted: every
stage of it a few percent slower once extracted. Two changes followed: the rounds repair to a
50 ps margin in place of 20, and a settle round reads the last round's global route, repairs
slew and capacitance, trims the hold buffers and repairs setup by sizing and pin swaps only,
which keep each net and its route, so that the fixed global-route parasitics still hold.

On the clock stage of ``top_route_6`` (``top_grt_9``) the rounds started at -125.2, -69.2 and
-76.2 ps, and the settle round took -76.2 to -71.4 ps (TNS -8.1 ns; ``top_grt_8`` ended at
-122.7 ps and -12.3 ns). On the rebuilt top (``top_grt_10``) the second round started at
-191.5 ps against -149.7 ps for the first, the rounds ended, and the settle round took the
result to -105.8 ps (TNS -22.5 ns). The worst paths there are input paths: ``req1_data[42]``
into ``u_ingress1.main_data[42]`` and ``cpl0_ready`` into the skid words of completion channel
0. The larger margin did not make the rounds converge; the rounds' buffers, judged on placement
estimates, appear to be the weak step, since each round reads worse on its own global route
than the resizer's estimate.

Threshold-voltage ECO on the routed top
---------------------------------------

The kit's L, R and SL twins of a cell share one layout: their abstracts differ only in the
implant layer of an obstruction (checked over all 212 cells of the three abstracts). A swap to
a twin therefore keeps every pin shape and every wire. The new stage after the detailed route
extracts the routed top in a session of its own, lets the resizer swap cells on setup-violating
paths to faster twins on those parasitics, writes the list of swaps, and applies the list to
the routed database in a session without the timer, which checks that no cell moved, that
each swap kept its cell's stem and size, and that the wiring's entry count is the detailed
route's.

Three things came out of trials on the routed top of ``top_route_6``:

* The resizer's swap called the global router's database callback, which crashed (signal 11
  in ``GlobalRouter::addDirtyNet``) unless an incremental global route was open.
* With it open, the swaps took 279,756 of the 3,366,579 wire entries away, whether or not the
  incremental route was ended. The timing session therefore writes no database.
* The resizer took HB4xp67_R hold buffers for twins of BUFx4_SL (11 of them), which differ in
  layout; each such cell now takes its own fastest twin instead.

On ``top_route_6`` the stage swapped 1,270 cells and took setup from -158.9 to -50.4 ps on the
flow's extracted timing, with hold at +2.5 ps; the sign-off's timing checks of that database
(``top_repair_9``) read setup -50.4 ps (495 of 14,678 endpoints, -6.6 ns in all) and hold
+4.5 ps, met in both modes at every corner. Slew stayed at 25 pins over 320 ps: every one is the
load of a BUFx2_ASAP7_75t_L from placement that drives one to five loads over a long wire, and the stage
now gives each such driver its SL twin, which left 14 pins over in a trial. Where hold fails,
the stage first swaps back the cells that it changed on the worst hold path, and otherwise
slows the cell on that path with the most setup slack (at least 30 ps) by one threshold; on the
rebuilt top's route, -1.1 ps of hold before any swap became +2.1 ps with one cell slowed.

The rebuilt top
---------------

``make top-gds top-views`` in a second checkout of commit 4a85247 built the top from its
floorplan (``top_place_17`` to ``top_route_7``, then the ECO ``top_repair_10``). The ECO read
setup -140.5 ps (1,367 endpoints, -82.2 ns) on the extracted route and hold -1.1 ps; the
resizer swapped 497 cells, seven of them to another layout and given their own fastest twin,
six slew drivers took their SL twin (18 pins over 320 ps to 13), and one cell was slowed for
hold. Setup ended at -94.3 ps (-50.5 ns) and hold at +2.1 ps; the list held 504 swaps, which
the database took with no cell moved and its 3,292,241 wire entries as routed.

The whole sign-off runs of this build (``top_signoff_6`` and ``top_eco_signoff_4``, then
``top_signoff_7`` and ``top_eco_signoff_5`` with the pending list brought up to date) give,
against ``top_signoff_5``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``top_signoff_5``
     - ``top_signoff_7``
   * - setup, func, SS
     - -173.1 ps, 1,253 endpoints, -58.5 ns
     - -94.3 ps, 1,348 endpoints, -53.3 ns
   * - hold, func and shift, FF
     - met
     - met (+5.8 ps)
   * - slew over 320 ps
     - 25 pins at SS, 7 at TT, 2 at FF; worst 418.2 ps
     - 13 pins at SS; worst 344.0 ps
   * - router violations
     - 163
     - 16
   * - DRC (125 windows)
     - clean
     - 2 M5.AUX.3 markers at the router's M5 short
   * - LVS
     - 4 shorts
     - 2 shorts
   * - static drop
     - 1.15%
     - 1.49%
   * - register clock latency, SS
     - 461.0 ps
     - 409.4 ps

The drop rose by 2.3 mV, more than the 1 mV expected from the stacks alone. Flat timing
(``scripts/flat_timing.sh``) meets hold at every instance in both modes at SS and FF in both
designs, and the boundary clock now reads -10.2 to +6.3 ps from the slices' registers at SS
(-5.6 to +11.0 ps from their pins); setup fails inside the top only, -95.0 ps base and
-94.5 ps changed, on ``req1_data[42]`` into ``u_ingress1.main_data[42]``. The scan shift
simulation passes 40 top segments and 8 slice chains on both designs' final netlists.

The worst setup paths of the rebuilt top run from ``u_ingress0.main_data[40]`` into
``u_replay.slot_key``: in the flow's final report the launch register is clocked at 458.6 ps
and the capture register at 358.3 ps at SS, and one BUFx12f placement buffer drives 18 loads
with 99.8 ps of wire delay to one of them. The ECO's swaps were fewer here (504 against 1,270
on ``top_route_6``). After it, every logic cell on the worst path is an SL cell, so what is
left needs sizing, buffering or a better clock tree.

Next
----

* Balance the top's register tree between the replay queue's gated registers and the
  ingress registers, which differ by about 100 ps at SS on the worst paths.
* Build the repair rounds' buffer trees on global-route parasitics of their own nets, or
  bound the rounds' buffering, since a round's buffers read worse on the next global route.
* Keep the grid's stacks off the rail rows by the west pins, where most of the remaining
  router violations lie, and watch the drop, which is at 1.49%.
* A routed-top ECO that sizes cells needs a router run that does not start from a full first
  iteration.
