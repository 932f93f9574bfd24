Palletjack-DIR hand-off notes
=============================

Palletjack-DIR is handed to chip integration as two levels: the directory slice
``pgdir_slice``, which is hardened once and placed four times, and the top ``pgdir_top``,
which holds the four slices, the transaction table, the snoop engine, the passing bus and the
ring stop. Each level comes in two designs. The base design is built from the frozen RTL.
The changed design (``eco``) carries the late change of the victim rule (Palletjack-DIR
specification, section Late change), made as an ECO on the routed slice with its outline and
pins unchanged. The top's own layout is the same in both designs, and only the slice inside
it differs.

Delivered files
---------------

You receive one folder for each design and level, ``build/handoff/DESIGN/LEVEL``, where
DESIGN is ``base`` or ``eco`` and LEVEL is ``pgdir_slice`` or ``pgdir_top``. Every file is
named after its level.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - final layout, with the standard cells as instances of the kit's GDS. The arrays have
       no layout in the kit and stand as empty cells. The top's GDS contains the slice's
       GDS of the same design. The dates in the library and structure records are zero, so
       a rebuild of the same layout gives the same file byte for byte.
   * - ``LEVEL.lef``
     - abstract of the outline, the pins and the blocked layers
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of each corner, for the ``func`` mode
   * - ``LEVEL_slow.latency`` and the other two corners
     - mean clock latency of the level's registers at that corner, in ps
   * - ``LEVEL.v``
     - final netlist, without tap, filler and decap cells
   * - ``LEVEL.spef``
     - extracted parasitics of the level's own nets
   * - ``LEVEL.sdc``
     - constraints of both modes
   * - ``LEVEL.budget``
     - port budgets, generated from the SDCs (section Port budgets)

The folder ``build/handoff`` also contains ``MANIFEST``, which lists every file with its
size in bytes, its SHA-256, the run that built it and the file that it was copied from. A
copy of the manifest is kept in the repository as ``handoff/MANIFEST``. Check the hashes
after you copy the folders.

The small text views (LEF, the three Liberty files, the latency files, SDC and budgets) are
also kept in the repository under ``handoff/DESIGN/LEVEL``, so that a change of a view
shows in review. The netlists, SPEF and GDS are kept only in the build folder.

Changed design
~~~~~~~~~~~~~~

The changed slice has its own GDS, netlist, SPEF, Liberty and latency files. Its LEF and
SDC are the same as the base slice's, because the change keeps the outline and the pins.
The changed top is the base top's layout with the changed slice merged into its GDS. Its
netlist, LEF, SPEF and SDC are the base top's own, and its Liberty and latency files are
written from the same layout with the changed slice's timing models.

Corners and modes
-----------------

The Liberty files are written for three corners, each from one process corner of the ASAP7
kit's NLDM libraries.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Corner
     - Kit libraries
     - Use
   * - ``slow``
     - SS
     - setup, at 0.63 V and 100 C, and hold
   * - ``typical``
     - TT
     - power and information
   * - ``fast``
     - FF
     - hold

The kit's extraction rules hold one corner, so the SPEF is the same extraction for every
corner. The timing models are written without the 5% OCV derate, so you must apply your
own derates to the block's arcs. They keep the clock tree's insertion delay but no source
latency, and the clock port has no driving cell. Balance your clock tree to the latency
file of the same corner. The top's timing models are written with the slices' timing models
of the same corner.

The SDC holds two modes, chosen by the environment variable ``SIGNOFF_MODE`` before it is
read.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Mode
     - ``clk`` period
     - Setting
   * - ``func``
     - 1,000 ps
     - ``scan_en`` held at 0; the ring clock at 4,000 ps, asynchronous to ``clk``
   * - ``shift``
     - 10,000 ps
     - ``scan_en`` held at 1; both clocks at 10,000 ps from one source

The Liberty files are written in ``func`` with ``scan_en`` left free, so they keep the scan
arcs that the top's chains pass through. Time ``shift`` with the netlist, the SPEF and the
SDC.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. At the slice
boundary the slice keeps what is left of the period after the external delay (column
"inside"), and the top keeps the rest (column "top"). The top's share still has to carry
the 30 ps setup uncertainty and the boundary skew (Palletjack-DIR specification, section
Timing targets and port budgets). The figures below are those of the budget files that
``scripts/budgets.py`` writes from ``flow/constraints/pgdir_slice.sdc`` and
``flow/constraints/pgdir_top.sdc``. All minimum delays are 0 ps.

.. list-table:: Slice port budgets (ps)
   :header-rows: 1

   * - Port group
     - Ports
     - Direction
     - ``func`` max
     - ``func`` inside / top
     - ``shift`` max
     - ``shift`` inside / top
   * - lookup
     - ``lkp_valid``, ``lkp_data``
     - input
     - 600
     - 400 / 600
     - 600
     - 9,400 / 600
   * - lookup credit
     - ``lkp_credit``
     - output
     - 600
     - 400 / 600
     - 600
     - 9,400 / 600
   * - response
     - ``rsp_valid``, ``rsp_data``
     - output
     - 600
     - 400 / 600
     - 600
     - 9,400 / 600
   * - register chain
     - ``reg_in_valid``, ``reg_in_data``
     - input
     - 600
     - 400 / 600
     - 600
     - 9,400 / 600
   * - register chain
     - ``reg_out_valid``, ``reg_out_data``
     - output
     - 600
     - 400 / 600
     - 600
     - 9,400 / 600
   * - reset
     - ``rst_n``
     - input
     - 600
     - 400 / 600
     - 600
     - 9,400 / 600
   * - scan
     - ``scan_en``, ``scan_in``
     - input
     - 600
     - 400 / 600
     - 5,000
     - 5,000 / 5,000
   * - scan
     - ``scan_out``
     - output
     - 600
     - 400 / 600
     - 5,000
     - 5,000 / 5,000

In ``shift`` the top passes each scan chain through a lockup latch that is open while
``clk`` is low, so half of the shift period is left outside the slice on each side.

.. list-table:: Top port budgets (ps)
   :header-rows: 1

   * - Port group
     - Ports
     - Clock
     - ``func`` max
     - ``shift`` max
   * - request
     - ``req0_*``, ``req1_*``
     - ``clk``
     - 500
     - 500
   * - completion
     - ``cpl0_*``, ``cpl1_*``
     - ``clk``
     - 500
     - 500
   * - snoop
     - ``snp_*``
     - ``clk``
     - 450
     - 450
   * - passing bus
     - ``pass_in_*``, ``pass_out_*``
     - ``clk``
     - 400
     - 400
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1,600
     - 1,600
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 200
     - 4,000
   * - reset
     - ``rst_n``, ``ring_rst_n``
     - ``clk``, ``ring_clk``
     - 0
     - 0

Each reset input of the top reaches only its own synchronizer, and its path is bounded by
one period of that clock instead of an external delay.

Rebuilding the hand-off
-----------------------

Build every level first, then collect the files and name the run behind each design and
level::

    make gds views DESIGN=pgdir_slice
    make eco eco-views
    make top-gds top-views
    make top-eco
    make handoff HANDOFF_RUNS="base_slice=RUN base_top=RUN eco_slice=RUN eco_top=RUN"

``make handoff`` rebuilds nothing. It takes the files as they stand in ``build/``, checks
that every one exists before it writes anything, and stops with the name of each file that
is missing. It then writes the budget files, the folders and both copies of the manifest.
A design and level whose run is not named is not handed off, and the script says so.
``make handoff-views`` does the same and also renews the text views under ``handoff/``,
each folder with a ``README`` that names the command and the run. A Liberty file over
2 MiB is left out of the repository, and the ``README`` lists it.

Flat timing per instance
------------------------

``scripts/flat_timing.sh`` times both levels flat, with the top's netlist and SPEF and each
instance's own copy of the slice's netlist and SPEF, in both modes at SS and FF. The worst
slack of each instance is below, with the class of path that gives it: inside the slice, top
to slice, slice to top, or inside the top. The top routed by run ``top_route_9``, with the
ECO of run ``top_repair_20`` and the ring stop's reset ECO of run ``top_ring_eco_1``, was timed
with the base slice (``slice_signoff_13``) and with the changed slice (``slice_eco_8``).

.. list-table:: Base design, worst slack per instance (ps)
   :header-rows: 1

   * - Instance
     - Setup, func, SS
     - Hold, func, FF
     - Hold, func, SS
     - Hold, shift, SS
     - Hold, shift, FF
   * - ``u_slice_nw``
     - +167.3 (slice to top)
     - +7.3 (inside)
     - +39.3 (inside)
     - +43.5 (inside)
     - +15.6 (inside)
   * - ``u_slice_ne``
     - +91.1 (slice to top)
     - +7.3 (inside)
     - +37.9 (inside)
     - +43.5 (inside)
     - +15.6 (inside)
   * - ``u_slice_sw``
     - +164.8 (top to slice)
     - +7.3 (inside)
     - +39.3 (inside)
     - +43.5 (inside)
     - +15.6 (inside)
   * - ``u_slice_se``
     - +134.7 (top to slice)
     - +7.3 (inside)
     - +39.4 (inside)
     - +43.5 (inside)
     - +15.6 (inside)
   * - top
     - +1.3
     - +1.2
     - +11.9
     - +26.6
     - +5.1

.. list-table:: Changed design, worst slack per instance (ps)
   :header-rows: 1

   * - Instance
     - Setup, func, SS
     - Hold, func, FF
     - Hold, func, SS
     - Hold, shift, SS
     - Hold, shift, FF
   * - ``u_slice_nw``
     - +142.9 (inside)
     - +4.9 (inside)
     - +35.8 (inside)
     - +43.5 (inside)
     - +15.5 (inside)
   * - ``u_slice_ne``
     - +94.6 (slice to top)
     - +4.9 (inside)
     - +35.7 (inside)
     - +43.5 (inside)
     - +15.5 (inside)
   * - ``u_slice_sw``
     - +142.9 (inside)
     - +4.9 (inside)
     - +35.8 (inside)
     - +43.5 (inside)
     - +15.5 (inside)
   * - ``u_slice_se``
     - +137.9 (top to slice)
     - +4.9 (inside)
     - +35.8 (inside)
     - +43.5 (inside)
     - +15.5 (inside)
   * - top
     - +1.3
     - +1.2
     - +11.9
     - +26.6
     - +5.1

Setup and hold are met at every instance in both designs, modes and corners. The worst setup
is inside the top, +1.3 ps at SS, on paths that the routed top's clock walk and threshold-voltage
swaps closed (``runs/pgdir_top_route_9.rst``, ``runs/pgdir_top_slew_eco.rst``). Every slice instance meets setup by
more than 90 ps.

The script also measures the clock at the boundary: the mean arrival at the top's registers
on slice paths against the slices' registers and against the slice clock pins, limit 30 ps.
In the base design the four slices read +0.1 to +7.9 ps against their registers and +4.8 to
+12.5 ps against their pins at SS, and +0.8 to +6.2 ps and +2.2 to +7.5 ps at FF; the changed
design reads +0.0 to +8.1 ps and +3.1 to +11.1 ps at SS, and +0.7 to +6.4 ps and +0.7 to
+6.2 ps at FF. All are within the limit.

The ECO and its spares
----------------------

The changed slice is the routed base slice with the victim rule's new logic built from spare
cells that were placed with the base beside the sharer array (run ``slice_eco_2``, described
in the run record of the slice ECO). No cell was added, removed, resized or moved, and the
outline, pins and pin order are those of the base. Only wiring changed: the router rerouted
822 nets, nine of them clock nets rerouted as neighbours.

.. list-table:: Spare cells of the slice
   :header-rows: 1

   * - Cell
     - Placed
     - Used
     - Left
   * - ``INVx1``
     - 50
     - 19
     - 31
   * - ``NAND2x1``
     - 60
     - 58
     - 2
   * - ``NOR2x1``
     - 60
     - 41
     - 19
   * - ``AOI22x1``
     - 40
     - 32
     - 8
   * - ``OAI22x1``
     - 40
     - 40
     - 0
   * - ``XOR2x1``
     - 20
     - 20
     - 0
   * - ``BUFx2``
     - 30
     - 0
     - 30
   * - ``SDFHx1``
     - 8
     - 8
     - 0

No spare flop, ``OAI22x1`` or ``XOR2x1`` is left, so a further change of this size needs new
spares.

.. list-table:: Base and changed slice, each judged alone (runs ``slice_signoff_6`` and ``slice_eco_2``)
   :header-rows: 1

   * - Figure
     - Base
     - Changed
   * - setup slack, SS (ps)
     - +131.5
     - +133.9
   * - hold slack, FF (ps)
     - +7.4
     - +4.9
   * - static drop, VDD / VSS
     - 0.274% / 0.170%
     - 0.275% / 0.170%
   * - power, workload at TT (mW)
     - 33.73
     - 33.75
   * - mean register clock latency, SS (ps)
     - 185.3
     - 186.2

The changed slice's hold slack at FF, +4.9 ps, is below the 6 ps that flat timing has been
seen to take from a block's hold, so its hold paths need flat timing in each placed context.

Estimates resting on typical-only array views
---------------------------------------------

The arrays of both levels (``fakeram_256x64`` and ``fakeram_256x128`` in the slice,
``fakeregfile_32x46`` and ``fakeregfile_64x64`` in the top) have a typical view only. The
SDCs derate them by 10% early and late instead of the 5% on other cells, and the same
typical view is read at every corner of the timing models.

These figures rest on those views and are estimates, read by the flow's timer on the final
databases with their extracted parasitics and the derates of the constraints:

.. list-table:: Array paths (ps)
   :header-rows: 1

   * - Level and run
     - Read, setup, SS
     - Write, setup, SS
     - Read, hold, FF
     - Write, hold, FF
   * - slice, ``slice_signoff_8``
     - +368.3
     - +258.9
     - +131.4
     - +24.3
   * - top, ``top_route_9`` with ``top_repair_20``
     - +510.2
     - +2.5 (``u_replay.u_bank1`` write data)
     - +151.1
     - +13.5

The arrays' power is what their Liberty states: at the top, 165.0 of the 184.5 mW of the
workload at TT came from the macros, the slices' models included, in run ``top_signoff_5``;
the top of ``top_route_9`` with the ECOs of ``top_repair_20`` and ``top_ring_eco_1`` reads
187.9 mW in all (run ``top_signoff_17``).

Open items
----------

The top of release 1.0.1, release 1.0's routed top with the ring stop's reset ECO, passes
every sign-off check in both designs but the period goal of the 1.05 GHz grade, which
``signoff/pending`` holds for both (``top_signoff_17`` and ``top_eco_signoff_12``, ``SIGNOFF
OPEN``). What follows are the margins that remain.

Setup and hold are met at every corner in both modes, with little margin: +1.3 ps setup at SS
and +1.2 ps hold at FF, after the routed top's ECO. Slew is met with 6.1 ps to spare: 313.9 ps
at SS at ``place9436/A``. Routing, DRC and LVS are clean in both designs. The routed top's ECO
removed 12 of the grid's M2-to-M7 stacks where the detailed route had left signal wires
against them, moved one line end of ``net14915`` one M5 track west, off an M4 end-of-line
spacing to ``u_pass_bus.stage_west_data[452]``, and put six BUFx4 repeaters on five long nets
that had read over the slew limit, routing only those nets again (and one scan-enable net
whose pin the router found without access). The ring stop's reset ECO then added six cells
before the reset handshakes' phase registers at the west end and routed their 18 nets, and
the router's repair went over nearby nets too, with no marker left. The static drop is 1.37%
of the 1.5% limit.

The netlist comparisons hold the slices' ``scan_in`` pins at 0 with ``scan_en``: they compare
functional mode, and the scan shift simulation tests the chains through the slices.

The top's text views under ``handoff/base/pgdir_top`` and ``handoff/eco/pgdir_top`` are
those of this layout, and the top's sign-off configurations name them under
``[[rebuilt]]``.

The slice is signed off in both designs (``slice_signoff_10``, ``slice_eco_5``, and the release
run ``slice_eco_release_2``) and has no open item. Its hold at FF, +7.4 ps base and +4.9 ps
changed alone, reads +7.3 and +4.9 ps inside
each instance in flat timing.
