Slice IR drop and the M5 strap pitch
====================================

Run ``slice_signoff_3`` left one miss in the slice's whole sign-off run::

  FAIL  ir  drop/VSS: 0.50086 % (at most 0.5), 3.51 mV at clkbuf_0_clk_regs (42.174, 29.7)

The drop peaked at the clock root buffer, the cell with the highest current, which stood
midway between two M5 straps. The M1 and M2 rails carry its current sideways up to 2.7 um
to the nearest via stack, and those thin rails gave most of the drop. The M5 straps were
therefore set at half the pitch, 2.7 um instead of 5.4 um (``flow/pgdir_slice/pdn.tcl``),
which halves the longest rail run to a via stack. M6 and the supply pins are unchanged.

The slice was rebuilt from synthesis with ``make gds views DESIGN=pgdir_slice`` and judged
by ``signoff run signoff/pgdir_slice.toml -j 12 --record``. Every check passed except that
the pending row for the drop no longer had anything to cover.

.. list-table::
   :header-rows: 1

   * - figure
     - slice_signoff_3
     - slice_signoff_4
   * - static drop
     - 0.501% (3.51 mV)
     - 0.190% (1.33 mV)
   * - setup slack, SS
     - +137.3 ps
     - +139.3 ps
   * - hold slack, FF
     - +1.5 ps
     - +6.5 ps
   * - clock-pin slew, TT
     - 34.6 ps
     - 34.1 ps
   * - placed cells
     - 12,795
     - 12,862
   * - M5 signal wire
     - 9,213 um
     - 9,421 um

The drop rests on the specification's array powers and on a grid fed at the slice's own M6
pins, so it is an estimate of the slice's share of the 2% budget.
