Slice synthesis and the way count
=================================

The slice was synthesized by ``make ways`` (Yosys 0.69 with read_slang, script
``flow/lib/synth.tcl``) for each accepted way count, with ``WAYS`` passed to the top by
``-G`` and the RTL unchanged. Each run maps to the LVT slow-corner cells at a 1000 ps
target, flattens the design apart from ``pgdir_slice_victim`` until mapping is done, and
maps every flop to ``DFFHQNx1`` so that the flow can swap it for ``SDFHx1``. The cell
counts include the arrays and the tie cells.

Yosys printed (``build/pgdir_slice/ways*/reports/synth_stat.txt``)::

  ways 6:      7111  4453.66 cells
  ways 7:      8040 5.27E+03 cells
  ways 8:      8793 5.38E+03 cells

  Chip area for module '\pgdir_slice': 4453.659720    (WAYS = 6)
  Chip area for module '\pgdir_slice': 5273.608880    (WAYS = 7)
  Chip area for module '\pgdir_slice': 5384.679320    (WAYS = 8)

.. list-table::
   :header-rows: 1

   * - WAYS
     - cells
     - flops
     - tag arrays
     - cell area without arrays (um2)
   * - 6
     - 7,111
     - 1,439
     - 3
     - 942.5
   * - 7
     - 8,040
     - 1,587
     - 4
     - 1,060.2
   * - 8
     - 8,793
     - 1,737
     - 4
     - 1,171.2

The cell area without arrays is the chip area less the arrays' Liberty areas (687.971 and
1,375.941 um2). Every count lies well below the 24,000-cell estimate, and 8 ways is the
nearest to it, so ``WAYS`` stays at 8 (``top_parameters`` in ``flow/pgdir_slice/setup.tcl``) and a slice keeps
2,048 pages. The estimate of 3,200 um2 of cells was high as well. The floorplan stage sums
the LEF areas of the same netlist::

  floorplan: cells 1256.9 um2, macros 4213.4 um2
  floorplan: core 108.324 x 98.280 um, die 110.484 x 100.440 um

At 52% utilization this gives a core of 108.324 by 98.280 um in place of the first estimate
of about 126 by 113 um, so the top's spine and channels must be drawn from this outline.

The counts are of the slice RTL as it stood for this run. They move with every RTL change,
so ``make ways`` should be rerun before the outline is frozen. Yosys warns about several
drivers of the loop variable ``way`` in ``pgdir_slice_update``, which is declared once at
module level and used in more than one always block. The netlist is not affected, but the
warning is left for the RTL to remove.
