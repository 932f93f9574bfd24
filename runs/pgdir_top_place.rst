Top floorplan and placement
===========================

This record covers the placed top with the slice abstract at all four places, the first
global route and the early sign-off run. The flow is ``flow/pgdir_top/`` with
``flow/constraints/pgdir_top.sdc``, run as synthesis, floorplan, placement and global route.

Floorplan
---------

The die follows from the slice outline in the slice views (110.484 by 100.44 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 229.284 by 261.36 um
   * - spine
     - 60.48 um (60 um rounded up to whole 2.16 um steps), 224 rows
   * - channel between slices
     - 8.316 um (8 um rounded up to a 0.432 um step), no rows and a placement blockage
   * - slices
     - ``u_slice_nw`` and ``u_slice_ne`` at R0 on the north edge, ``u_slice_sw`` and
       ``u_slice_se`` at MX on the south edge, every pin on an M5 track
   * - payload arrays
     - on the centre line midway along the east slices, back to back
   * - replay arrays
     - on the centre line west of the payload arrays, facing each other across a 12 um channel
   * - pins
     - 1,524 on the west and east edges within the spine, on every second M4 and M6 track
   * - passing bus stages
     - regions of 14 by 36 um at the west end, the middle and the east end

Results
-------

The figures come from run ``top_place_10`` in the run table. It repeated ``top_place_8`` on
later RTL and with the power grid fixed as described below, which left the placement as it was
in ``top_place_9`` and changed only the route. Timing is at SS with 5% derates, 10% on the
register files and 30 ps of setup uncertainty, with ideal clocks and parasitics estimated from
placement or from the global route. The slice is timed by the views that the slice flow writes
from the routed slice, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - Cell area
   * - global placement
     - -99.4 ps
     - -83.3 ns
     - -46.2 ps
     -
     - 5,862 um2
   * - placed, after repair
     - +3.3 ps
     - 0
     - -46.1 ps
     -
     - 5,986 um2
   * - first global route
     - -79.3 ps
     - -32.2 ns
     - -46.0 ps
     - 0
     - 5,986 um2

Synthesis gave 39,205 cells, and the placed top holds 43,085, 1.0% of them SLVT. The first
global route, on M2 to M7 at the stock layer adjustment, ended with no overflow in the spine or
anywhere else after five extra iterations, with 546,747 um of wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              536180        207714           38.74%             0 /  0 /  0
   M4              540465        199173           36.85%             0 /  0 /  0
   M6              413244        114653           27.74%             0 /  0 /  0
   M7              356831          2778            0.78%             0 /  0 /  0
   Total          2907763        790210           27.18%             0 /  0 /  0

Placed, the worst paths run from ``u_replay.head_q`` into ``u_ingress1.main_data`` (+3.3 ps)
and from ``u_snoop.wanted`` to ``u_snoop.current_page``. After global route they run from
``u_ingress0.main_data`` into the replay queue's ``u_replay.head_q`` and ``u_replay.slot_key``
(-79.3 ps, against -63.7 ps with the earlier, sparser grid). The hold figure is the slices'
responses into the dispatch registers (``u_slice_nw/rsp_data`` to
``g_dispatch[0].u_dispatch.response_data_q``). The slice views carry the slice's own clock
insertion (124 to 159 ps at FF, 216 to 265 ps at SS), and with ideal clocks at the top their
outputs appear to change before the edge. The clock stage removes it by delivering clk to the
slice pins that much earlier than to the top's registers.

``signoff run signoff/pgdir_top.toml --early build/pgdir_top/3_place.odb`` gave
SIGNOFF PARTIAL, with lock, placement, exceptions, constrained and sdc passed. The eight top
chains each hold 862 to 864 of the top's scan flops and five lockup latches, and run through
``u_slice_nw``, ``u_slice_ne``, ``u_slice_se`` and ``u_slice_sw`` to ``scan_out[i]``. That was
checked by tracing the nets of the placed database, not by a shift simulation.

Decisions
---------

The spine kept a strip of 30% density along its centre line for the clock trunk in run
``top_place_5``. The detailed placer treats such a blockage as hard, and the check after
placement failed on the end caps that the tap cell step had left under it:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (32).
    PHY_EDGE_ROW_482_1_Left_106
   [ERROR DPL-0033] detailed placement checks failed.

Only the two tap columns at the slices' clock pins (x 98.652 and 217.452 um) are now kept, and
they come out free of cells. The trunk runs over the cells on M6 and M7, and its buffers are left
to the clock stage.

The global route first used the slice's layer adjustment of 0.25. FastRoute stopped in its
overflow iterations with ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
(222, 203) usage=65535 limit=3400``, so the top's first route uses the stock adjustment.

In run ``top_place_7`` the replay arrays stood back to back, so the west array's pins faced away
from the queue's logic, and its inputs ran around both arrays. The arrays now face each other
across a 12 um channel.

.. list-table::
   :header-rows: 1

   * - Run
     - Replay arrays
     - Placed WNS
     - Global route WNS (TNS)
     - Worst path after global route
     - Extra route iterations
   * - top_place_7
     - back to back
     - -15.9 ps
     - -165.9 ps (-106.4 ns)
     - ``u_replay.head_q_valid`` to ``u_replay.u_bank0.u_macro``
     - 19
   * - top_place_8
     - facing, 12 um apart
     - +2.8 ps
     - -82.0 ps (-52.1 ns)
     - ``u_ingress0.main_valid`` to ``u_ingress0.main_data``
     - 7

The first grid left the four register files off the supply. ``check_power_grid`` on the placed
database of ``top_place_9`` reported, for every array and both nets:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_replay.u_bank0.u_macro/VDD at location (125.410um, 130.608um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The arrays' M5 straps run the same way as M7, so pdngen could place no via between them
(PDN-0110). The arrays' grid now adds M6 straps between M5 and M7, the M7 pitch is 5.4 um so that
straps of both nets cross the narrowest array, and the floorplan stage stops when
``check_power_grid`` fails on either net. Placement and timing were not affected.

Not run or not checked
----------------------

* No clock tree was built, so no figure includes clock skew, and hold is not repaired.
* Only ``func`` is timed by the flow. ``shift`` was judged by the early run's constraint checks
  alone.
* The slice flow's views keep the slice's own 5% derates, and the top derates the slice
  instances again, so the slice's arcs carry about 10%.
* The power grid was checked for connectivity only. Its V6 and V7 cut spacing was not checked,
  and M8 and M9 have no resistance in the flow, so no drop was computed. No bumps are given to
  sign-off as sources.
* Global route was not followed by detailed routing.
