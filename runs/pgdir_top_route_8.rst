Top route pass 8: clock roots, a grid stack ECO and clock cell swaps
====================================================================

Starting point: the top of ``top_route_7`` with its threshold-voltage ECO, signed off as
``top_signoff_7``: setup -94.3 ps at SS (1,348 endpoints, -53.3 ns), 16 router violations,
2 LVS shorts, 2 DRC markers, 13 pins over the 320 ps slew limit, hold met. The placement
(``top_place_17``) is unchanged. The figures name their runs in ``runs/runs.csv``.

Clock tree roots
----------------

The worst paths of ``top_route_7`` ran from the ingress registers into the replay queue's
gated waiting keys, which the tree clocked 100 ps before their launch registers at SS
(358.3 against 458.6 ps). The tree builder builds the clock gates' tree (``clkbuf_0_clk``)
apart from the registers' tree (``clkbuf_regs_0_``), and the balance to the slices then
moved both together. The clock stage now puts delay buffers ahead of a root whose registers
are early until the roots' register means agree within the balance tolerance. One buffer
did it at the clock stage of ``top_route_8`` (``top_clock_9``)::

  clock: root balance round 0, clkbuf_regs_0_/A 3160 registers 351.7 ps, clkbuf_0_clk/A 3600 registers 336.6 ps
  clock: root balance round 1, clkbuf_regs_0_/A 3160 registers 348.7 ps, clk_root_delay_09955/A 3600 registers 361.3 ps

The global route ended at -77.9 ps and -9.0 ns (``top_grt_10``: -105.8 ps, -22.5 ns) with no
overflow, and the detailed route at 13 violations after eight iterations (31,270 at the
first), in 32 minutes at 12 threads and 22.2 GB. All 13 are M3 shapes of signal nets against
the grid's M2-to-M7 stacks. ``top_route_7`` had left one more kind: an M2 short between two
signal nets (``net7160`` and ``net8801``) at x 12.0 to 12.3 um, where the first VSS strap's
stacks at x 12.15 um close the M3 tracks next to the west pins and eight M2 and M3 wires of
other nets fill every track around the short.

Grid stack ECO
--------------

Each M7 strap drops a stack onto every rail of its net below it, 8,486 stacks in all, one
every 5.4 um along a rail. A new stage (``flow/pgdir_top/stack_eco.tcl``) reads the router's
markers, and where a marker lies between a signal shape on M3 to M6 and a stack of VDD or VSS
it removes that stack (its V2 to V6 vias and its M5 and M6 pads). The rail keeps its other
stacks, and no cell, signal wire or other grid shape changes, which the stage checks. Any
other marker is listed and left. The stage stops on a report line that it cannot read, which
was seen once with a line added to a copy of the report. On ``top_route_8`` it removed 13
stacks (91 boxes) and left no marker. The sign-off then read no router violation, no LVS
short and no DRC marker in its 125 sampled windows, and the static drop stayed within the
1.5% limit.

Clock cells in the ECO
----------------------

After the data cells' swaps the worst paths ran between ingress registers clocked from
different leaves, ``u_ingress1.main_data[41]`` at 469.8 ps into ``u_ingress0.main_data[82]``
at 417.4 ps. The ECO now also swaps the cells that clock registers directly (leaf buffers
and clock gate copies) to their slower or faster twins, one at a time, where their registers
capture a failing path and launch with more slack, or the reverse. A swap stays if the worst
setup slack is no worse, the total is better, the hold slack at that cell's registers stays
at or above the lower of its old value and 0, and the cell's port registers stay within
45 ps of the mean clk arrival. A first version judged the port registers against their own
mean (438 ps at SS, against 423 ps for all registers, which the port budgets count from), so
its swaps left the ingress skid registers 52.2 ps from the mean at SS in ``top_signoff_9``.
Measured against all registers, 15 clock gate copies of those registers took their faster
twin (52.7 to 47.9 ps by the flow's measure) before the skew swaps.

Two faults of the first trials were fixed. An undone swap once read -1000.9 ps until a later
full query (a trial before ``top_repair_13``), so each undo is now timed at once and checked against
the figures before the move. And the hold loop undid its own slowed cells as swapped cells,
200 times each on ``top_route_7`` (``top_repair_15``), so it now undoes only cells that the
setup repair made faster.

On ``top_route_7`` with its stacks cleared the same swaps reached -84.0 ps (``top_repair_15``),
better than ``top_route_8``'s -101.6 ps, but the M2 short between two signal nets stays
there and cannot be removed without routing again. ``top_route_8`` was carried on.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_7`` (``top_route_7``)
     - ``top_signoff_10`` (``top_route_8``)
   * - setup at SS, func (ps)
     - -94.3
     - -101.6
   * - failing endpoints, total (ns)
     - 1,348, -53.3
     - 246, -7.5
   * - hold (ps)
     - +5.8
     - +2.1
   * - router violations
     - 16
     - 0
   * - LVS shorts
     - 2
     - 0
   * - DRC markers in sampled windows
     - 2
     - 0
   * - slew over 320 ps at SS (pins, worst ps)
     - 13, 344.0
     - 6, 335
   * - port registers from the mean at SS (ps)
     - 40.7
     - 46.5
   * - static drop (%)
     - 1.49
     - 1.47
   * - verdict
     - SIGNOFF OPEN, 23 passed
     - SIGNOFF OPEN, 26 passed

The whole runs of both designs (``top_signoff_10``, ``top_eco_signoff_6``, recorded) end::

  SIGNOFF OPEN pgdir_top (not signed off): 26 passed; open: equiv, rtl, slack, electrical; not applicable: frozen, antenna, faults, record
  SIGNOFF OPEN pgdir_top-eco (not signed off): 26 passed; open: equiv, rtl, slack, electrical; not applicable: frozen, antenna, faults, record

with, among the passed checks::

  drop/VSS pass 1.4704 % (at most 1.5), 10.3 mV at clkbuf_array_39945 (177.174, 142.56)
  port_skew/func/SS/clk pass 0.046474 ns (at most 0.05), u_ingress1.skid_data[81]$_DFF_P_/CLK at 0.4696, mean 0.4231; 0 of 1753 port registers over
  hold/func/FF pass 0.002113 ns (at least 0), u_ingress1.main_data[56]$_DFFE_PP_/QN to u_ingress1.skid_data[9]$_DFF_P_/SI

Flat timing of both designs (``scripts/flat_timing.sh`` on ``top_route_8``) meets hold at
every instance, keeps the boundary clock at -1.8 to +7.1 ps from the slices' registers at SS
(-2.1 to +7.0 ps with the changed slice), and fails setup only inside the top, at -101.6 ps on
the path above. The scan shift simulation passes its 48 segments on the final netlists of
both designs.

Reproduction
------------

A clean checkout of commit ed01219 with an empty build folder (run ``top_repro_1``) built
the slice, the top and the changed slice with ``make gds views DESIGN=pgdir_slice``, then
``make top-gds top-views`` beside ``make eco eco-views``. Its top matches the build that was
signed off: the final DEF and netlist, the ECO's 989 swaps, the 13 removed stacks, the
router's markers and the hand-off LEF, Liberty and SDC are the same byte for byte, and the
SPEF differs only in its date line. The global-routed database differs in a few bytes of
the file with the same figures, and every later output is the same. The slice's DEF,
netlist and views match those of ``slice_signoff_8``. No sign-off was run on this build.

.. list-table:: Stage times of ``top_repro_1`` (wall time, stages beside each other)
   :header-rows: 1

   * - Stage
     - Time
   * - slice: synthesis to hand-off views
     - 7 min
   * - top: synthesis, floorplan and placement
     - 5.6 min
   * - top: clock tree and shift hold repair (7 threads)
     - 13.5 min
   * - top: global route and repair (7 threads)
     - 49.6 min
   * - top: detailed route (12 threads)
     - 33.2 min
   * - top: stack and threshold-voltage ECO
     - 7.9 min
   * - top: final database, GDS and timing views
     - 3.8 min
   * - changed slice and its views (beside the top)
     - 17.4 min

Not done
--------

The clock cell swaps judge hold with the flow's timing of the routed top and the port
registers with the flow's own set, which may differ from the sign-off's. The ECO cannot size
or buffer, so the six slew misses and the setup paths, whose logic and wires take about
1,000 ps at SS, stay open. The M2 short of ``top_route_7`` was read from its wires; no route
was tried again around it.
