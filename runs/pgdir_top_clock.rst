Top clock tree
==============

This record covers the top's clock stage (``flow/pgdir_top/clock.tcl``) in runs
``top_clock_1`` and ``top_clock_2``, on the placement of run ``top_place_11``. Timing is at
SS with 5% derates and 30 ps of setup uncertainty, with parasitics estimated from placement
and clock wires estimated on M5. The slices are timed by their views, written from the
routed slice without its derate.

First tree
----------

In ``top_clock_1`` the tree builder ran with its stock obstruction handling. The slices
cover the die above and below the spine, and the builder moved every H-tree buffer of the
register tree onto the die's east edge::

    tree clkbuf_0_clk_regs 229.284 130.545
    tree clkbuf_1_0_0_clk_regs 229.284 95.445
    tree clkbuf_1_1_0_clk_regs 229.284 165.645

Leaf nets then spanned up to 134 um, the clock pins of some registers saw 194 ps of slew,
and the mean register latency was 629 ps at SS. The run was stopped before repair. The
same placement built without obstruction handling (``-no_obstruction_aware``) gave leaf
nets of 14.7 um median span and a mean latency of 306 ps.

Balance with the slices
-----------------------

The slice views give 245.3 ps of mean register latency at SS. The trunk reached the slice
pins at 203.6 ps, so the slices' registers were clocked at 448.9 ps against 414.8 ps for the
top's registers before balancing. The balance loop inserted one buffer ahead of the
register tree and three ahead of the taps:

.. list-table::
   :header-rows: 1

   * - Round
     - Top registers (ps)
     - Slice registers (ps)
   * - 0
     - 414.8
     - 448.9
   * - 1
     - 470.0
     - 439.7
   * - 4
     - 500.8
     - 492.7

The first buffer stood at the split point, 40 um from the register tree's root, and added
55 ps instead of about 20, so the loop overshot and raised both sides by about 50 ps. The
next version places each delay buffer beside the pin that it drives.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
   * - ``4_1_tree`` (before repair)
     - -125.1
     - -15,298.9
     - -59.6
     - 43,675
   * - ``4_cts``
     - -60.8
     - -123.3
     - +8.1
     - 48,373

Hold repair at both corners added 4,687 buffers, 2,697 of them within 20 um of the west
edge and 1,329 within 30 um of the east edge, on the input ports. Port delays count from
the register nearest the mean latency, and with 5% derates on about 500 ps of latency on
each side, and no common path credit between the reference register and the capturing
register, every input path loses about 50 ps of hold and setup. The remaining setup misses
are ``u_ingress0.main_data`` inputs, whose hold buffers now cost setup, and the enables of
the ingress clock gates, whose clock pins are about 110 ps earlier than the registers that
drive them.
