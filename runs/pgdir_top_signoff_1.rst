Top sign-off, first whole run
=============================

This record covers the first whole ``signoff run`` of the top (run ``top_signoff_1``), on
the database and GDS of run ``top_route_2`` and the slice's views and GDS from run
``slice_signoff_4``. The slice's own whole run on the same GDS ended ``SIGNOFF PASS
pgdir_slice: 27 passed``. The top run took 17 minutes on 10 jobs::

    SIGNOFF FAIL pgdir_top (not signed off): 10 passed; failed: gatesim, placement, macros,
    grid, power, corners, parasitics, levels, record; open: equiv, rtl, structure,
    crossings, routing, ir, drc, lvs, slack, clocks, electrical

Every check listed as failed failed only on its pending row, which no longer had a miss
under it, so those rows were removed. Structure and crossings then passed in a run of those
two checks, after the reserved word bits and the ring stop's crossings were listed in the
configuration.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, func
     - -114.6 ps, 1,006 of 14,319 endpoints
   * - hold slack at FF, func
     - -12.5 ps
   * - hold slack at SS, shift
     - -291.6 ps, on the ring stop's crossings
   * - top register latency at SS
     - 507.4 ps (ring_clk 207.6 ps)
   * - clock skew at port registers
     - 23.8 ps
   * - clock pin slew at TT
     - 100.7 ps, at three ring_clk lockup latches
   * - router violations
     - 40,538
   * - DRC markers beyond a stock block's
     - 51,983
   * - LVS shorts
     - 449
   * - static drop, VDD and VSS
     - 14.24% and 12.52%
   * - power at TT
     - 183.0 mW, 165.0 mW of it in the slices and register files
   * - mutants
     - 86.7% of 30, and 90% of the control mutants
   * - coverage
     - 99.8% of lines and 99.1% of branches

Causes
------

Routing, DRC and LVS follow from the detailed route that was stopped after five iterations
(``runs/pgdir_top_route.rst``). Its markers lie at the west edge, where the passing bus's
west stage and the hold buffers of its inputs crowd the rows beside the pins, at the east
edge and beside the east register files.

The static drop is spread over the whole die: the best cell sees 37 mV of drop and the
worst, at the payload register files, 99.7 mV. The likely cause is the M8 and M9 mesh. Its
straps are 1.6 um wide on a thin M9, and each of the 36 VDD bumps feeds its strap at a
single point, carrying about 7 mA of the 261 mA. Wider straps and a source point for each
corner of a bump pad are the next step; neither was tried.

The shift-mode hold misses are the functional paths of the ring stop between ``ring_clk``
and ``clk``. In shift the two clocks come from one source and are timed together, but the
flow repairs hold with the func constraints only, and the two trees differ by about 300 ps.

Project checks on the same layout
---------------------------------

``scripts/scan_shift.sh --level top`` on the final top netlist: all 40 segments and 8 chains
passed. ``scripts/flat_timing.sh`` failed in all four sessions: setup -114.6 ps inside the
top at SS, hold -18.0 ps from slice to top at FF (-12.5 ps in the top's own run, which
reads the slice's views), hold -291.6 ps inside the top in shift, and the top's boundary
registers 30.6 to 35.1 ps from the slices' registers against 30 ps.
``scripts/check_levels.tcl`` passed: SLVT 0.05% in the slice and 1.6% at the top, channels
of 8.316 um and a spine of 60.48 um.
