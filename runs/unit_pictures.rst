Unit sizes and pictures
=======================

Run ``unit_sizes_1`` counts the cells of every unit at both levels and draws the placed
layouts coloured by unit, together with a map of global-route congestion. It was made on
the RTL of commit 44383d0, with the slice at 8 ways.

Cell counts
-----------

The flow's netlists cannot be split by unit, because flattening before mapping leaves
hierarchical names on the flops alone. ``scripts/unit_cells.tcl`` therefore synthesizes
each level again with the libraries, period, flop mapping and ABC settings of the level's
own synthesis, but keeps every module whole until mapping is done, and then counts the
cells under each instance path. It checks that the units and the glue logic add up to the
whole design, and it stops when a unit matches no cell. The check was seen to fail with a
misspelt pattern for the front end::

  ERROR: TCL interpreter returned an error: unit_cells: no cell of pgdir_slice matches unit front-end

Each level was run with ``DESIGN=<level> yosys -c scripts/unit_cells.tcl``, writing to
``build/figures/<level>/``::

  unit_cells: 9118 cells in 7 groups, wrote build/figures/pgdir_slice/unit_cells.txt
  unit_cells: 39401 cells in 11 groups, wrote build/figures/pgdir_top/unit_cells.txt

Both totals include the arrays, and the top's includes the four slices. The per-unit
tables stand in the specification (section Unit sizes). Because nothing is optimized
across a unit boundary, the totals lie above the flat synthesis of the flow:

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Flat synthesis of the flow
     - Synthesis by unit
     - Difference
   * - slice
     - 24,000
     - 8,798
     - 9,113
     - +3.6%
   * - top
     - 16,000
     - 38,736
     - 39,393
     - +1.7%

Counts exclude arrays and slices. The flat figures are from ``build/pgdir_slice/1_synth.v``
and ``build/pgdir_top/1_synth.v`` of the same RTL. The flop totals agree within a few
(1,742 against 1,737 in the slice, 6,911 against 6,909 at the top), since the flat run
merges a few equal registers.

Pictures
--------

``scripts/unit_image.tcl`` (``make unit-image``, with ``DESIGN`` and ``IMAGE_STAGE``) loads
a database read-only, highlights the cells of each unit in one of the GUI's highlight
groups and writes the legend east of the die, with the number of cells of each unit in
the picture. The flow's netlist keeps unit names only on flops, arrays and some nets, so
each cell is first named by its instance name or by the net that it drives. Every other
cell takes the unit that most of its loads belong to, one logic level at a time backward
from the named cells, and what remains takes the unit of its drivers. Clock nets are left
out of this, and the clock tree is found by walking from the clock ports through buffers,
inverters and clock gates. Buffers and hold buffers therefore show in the unit that they
feed. Well taps and cells that reach no unit stay grey.

``scripts/congestion_image.tcl`` (``make congestion-image``) shows the GUI's routing
congestion map (Heat Maps/Routing Congestion, all layers and directions) of the global
routes kept in a database, with its scale. It refuses a database without global routes,
which was seen on ``build/pgdir_slice/3_place.odb``.

.. list-table::
   :header-rows: 1

   * - Picture
     - Database
     - Stage shown
   * - ``pgdir_slice_3_place_units.png``
     - ``build/pgdir_slice/3_place.odb``
     - placement, before the clock tree
   * - ``pgdir_slice_4_cts_units.png``
     - ``build/pgdir_slice/4_cts.odb``
     - clock tree and hold repair
   * - ``pgdir_top_3_place_units.png``
     - ``build/pgdir_top/3_place.odb`` (``top_place_20``)
     - placement, before the clock tree
   * - ``pgdir_top_4_cts_units.png``
     - ``build/pgdir_top/4_cts.odb`` (``top_clock_11``, from that placement)
     - clock tree, trunk and hold repair
   * - ``pgdir_slice_groute_congestion.png``
     - ``build/pgdir_slice/5_route.odb``
     - global routes of the routing stage's last incremental route, which the routed
       database keeps
   * - ``pgdir_top_groute_congestion.png``
     - ``build/pgdir_top/5_1_grt.odb`` (``top_grt_14``)
     - global routes of the routing stage's settle round

Colours of the slice pictures, with the cells of each unit at placement:

.. list-table::
   :header-rows: 1

   * - Unit
     - Colour
     - Cells at 3_place
   * - front end, with the slice's lookup input registers
     - green
     - 556
   * - tag path, with the four tag arrays
     - cyan
     - 2,253
   * - sharer path, with the sharer array, victim choice and LFSR
     - red
     - 1,854
   * - update
     - orange
     - 2,999
   * - register node, with the register chain's input registers
     - pink
     - 572
   * - stage registers of pgdir_slice itself
     - magenta
     - 427
   * - clock gates and clock tree
     - blue
     - 6 (82 at 4_cts)
   * - spare cells
     - yellow
     - 321

Colours of the top pictures, with the cells of each unit at placement (``top_place_20``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Colour
     - Cells at 3_place
   * - ingress
     - green
     - 1,054
   * - transaction table, with its two arrays
     - red
     - 7,256
   * - replay queue, with its two arrays
     - magenta
     - 3,974
   * - dispatch and the slice reset flops
     - cyan
     - 4,404
   * - back-invalidation
     - orange
     - 10,414
   * - completion
     - blue
     - 6,037
   * - passing bus
     - yellow
     - 5,332
   * - ring stop
     - pink
     - 1,397
   * - register node and chain registers
     - lime
     - 564
   * - clock tree and trunk buffers
     - light blue
     - 8 (860 at 4_cts)
   * - scan lockup latches
     - brown
     - 48
   * - other
     - grey
     - 86

The slices are drawn as plain blocks. Every unit is a separate area in both placed
pictures. In the slice, the tag path lies in the two bays beside the tag arrays, the
sharer path and victim choice in the western bay at the sharer array's pins, the update
logic in both bays, and the front end, stage registers and register node along the spine
edge. In the top, the back-invalidation unit fills much of the west half of the spine,
the transaction table and the replay queue lie east of the centre, and ingress sits at
the east edge.

Findings
--------

The top picture shows no passing-bus stage in the middle of the spine. All 529 registers
of ``stage_middle`` lie between x 3.7 and 26.2 um, beside the west stage, although the
placement stage puts them in the region ``pass_middle`` at x 108.8 to 120.5 um. The west
stage (region to x 12.3 um) reaches x 20.8 um, and the east stage (region from x 217.0
um) starts at x 211.0 um. The regions and their members are in the database, yet the
registers lie outside them, so the placement does not hold the stages to their regions.
The path from the middle stage to the east stage then spans about 200 um of the spine in
one cycle, where the floorplan gives each stage about a third of it.

The two arrays of the replay queue stand at x 121 to 150 um, inside the area of the
transaction table's logic, and the table's two arrays stand at x 166 to 182 um among the
replay queue's logic. Each unit's logic therefore reaches across the other to its own
arrays. Swapping the two array pairs may shorten those paths, but it was not tried.

The slice's congestion map has no overflow, in line with the routing stage's own report::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              184908         34347           18.58%             0 /  0 /  0
  M3              227232         57234           25.19%             0 /  0 /  0
  Total           970715        136291           14.04%             0 /  0 /  0

Outside the arrays, which show as full, 21 of 21,032 map bins are at 100%, 250 lie
between 90 and 100% and 1,384 between 80 and 90%. Of the bins at 90% or more, 106 lie in
the western bay, 120 in the eastern bay and 45 in the band along the spine edge.

Not done
--------

The top's pictures were made again for route pass 9: the placement of ``top_place_20``, its
clock stage ``top_clock_11`` and the global route of ``top_grt_14``, whose first global route
shows no overflow (M4 the fullest layer at 59.2%). The map draws the slices as full, since
the top routes over them on M7 only, and reads 184,116 bins with none over 100%.

The cell counts of the pictures are not those of the tables. The pictures include the
buffers, hold buffers and spare cells of the flow, and the tracing of unnamed cells can
give shared logic to a neighbouring unit.
