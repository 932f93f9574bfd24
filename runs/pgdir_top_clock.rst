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

Second pass
-----------

Run ``top_clock_3`` builds the tree on the placement of ``top_place_12``, with the slice
views of ``slice_signoff_6`` (185.3 ps of mean register latency at SS, against 245.3).

Common-path credit
~~~~~~~~~~~~~~~~~~

The timer gives no common-path credit between a port's reference register and the register
that captures the port. In the routed ``top_route_2`` at FF, ``pass_in_data[100]`` is
referenced to ``u_pass_bus.stage_west_data[78]`` and captured by
``u_pass_bus.stage_west_data[100]``. Both hang on the same gated net, and the report still
reads::

    0.0  327.6   clock reconvergence pessimism

The early reference path (283.6 ps) and the late capture path (319.6 ps) differ by the
derates on the whole tree, so putting the port registers on the reference's branch buys
nothing. The lever is the latency itself.

Latency budget at SS
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Segment
     - ``top_clock_2`` (ps)
     - ``top_clock_3`` (ps)
   * - West pin to the slices' clock pins (trunk)
     - 203.6
     - 204.4
   * - Inside the slice, to its registers
     - 245.3
     - 185.3
   * - Slice registers
     - 492.7
     - 387.2
   * - Top registers, before balancing
     - 414.8
     - 340.8
   * - Top registers, after balancing
     - 500.8
     - 394.3

The trunk did not get faster. Two BUFx24 repeaters stand at x 52.7 and 105.4 um ahead of the
split point, but the port's own driver (BUFx4 in the constraints) now drives the first 53 um
and a BUFx24 input. A small buffer at the pin, ahead of the first repeater, is the next change.
The aim of 350 ps at SS is missed by about 45 ps.

Clock gates at the leaves
~~~~~~~~~~~~~~~~~~~~~~~~~

The seven clock gates drove 96 to 1,184 registers each, and the tree builder put two or three
levels of buffers below each gate. Each gate is now copied for every group of at most 16
registers, by bisection of their locations, and the tree is built on the port nets only::

    clock: u_pass_bus.u_gate_west.u_icg drives 528 registers as 48 gates
    clock: u_snoop.u_field_gate.u_icg drives 1184 registers as 128 gates
    clock: 7 clock gates, 345 copies added

In trial trees on the placement of ``top_place_11`` this took the mean register latency from
292.6 to 265.4 ps at SS (without the trunk). The gated registers are now clocked one gate delay
(about 25 ps at SS) after the ungated ones, and almost every input port is captured by a gated
register (passing bus, request skid registers). Hold repair after the tree added 5,920 hold
buffers against 4,687 in ``top_clock_2``, 2,867 of them within 20 um of the west edge. The next
change is to feed the gate copies one tree level higher, so that their registers are clocked
with the ungated ones.

ring_clk and shift
~~~~~~~~~~~~~~~~~~

In shift the tester drives clk and ring_clk in phase, and ring_clk's registers were clocked
about 290 ps before clk's, which was the -291.6 ps of shift hold in ``top_signoff_1``. The
clock stage now delays ring_clk until its registers are clocked with clk's (106.3 to 392.5 ps
after 16 BUFx2), and a session of its own repairs hold in shift::

    worst slack min -44.3
    [INFO RSZ-0046] Found 42 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 91 hold buffers.
    worst slack min 10.0

The ring_clk lockup latch of each chain now stands beside the last ring flop.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
   * - ``top_clock_3`` ``4_1_tree``
     - -633.6
     - -128,426.1
     - -67.1
     - 43,221
   * - ``top_clock_3`` ``4_cts``
     - -71.5
     - -289.6
     - +7.3
     - 49,066

The run was not routed in this pass. The global route of ``top_place_12`` at the platform's
0.25 adjustment was still in its overflow iterations after 38 of 50 when the pass ended.
