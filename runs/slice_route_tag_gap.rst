Gap between the stacked tag arrays
==================================

The first detailed route of the slice (``flow/lib/route.tcl``) fell to two violations by its
fifth iteration and kept them through all 64, which took 14 minutes of the run::

  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 2.
  ...
  [INFO DRT-0199]   Number of violations = 2.

Both were M4 spacing at the line where the two tag arrays of one column abut, between the
upper array's ``rd_out`` pin and the lower array's obstruction::

  violation type: Metal Spacing
    srcs: inst:g_tag_array\[3\].u_sram.u_macro net:g_tag_array\[2\].u_sram.read_data\[0\]
    bbox = (92.6840, 57.3600) - (92.7080, 57.4080) on Layer M4

The lowest pin of a fakeram_256x64 lies on its bottom edge. With the arrays abutting, any
access to it comes within the spacing rule of the array below. The floorplan now stands the
lower array of each column 2.16 um below the upper one (``tag_gap`` in the block settings),
a multiple of both the row height and the M4 pitch, so the pins stay on the track grid. The
core still holds both columns, because 2 x 42 um plus the gap is below its 98.28 um height.

.. list-table::
   :header-rows: 1

   * - run
     - tag arrays
     - violations at iteration 5
     - final violations
     - detailed route time
   * - before
     - abutting
     - 5
     - 2 (after 64 iterations)
     - 13 min 17 s
   * - after
     - 2.16 um apart
     - 0 (at iteration 4)
     - 0
     - 7 min 26 s

The same run also stopped at fill (``DPL-0050``, no fillers for the RVT implant), because
the hold buffers are RVT. The fill list now holds the filler cells of all three flavors.
