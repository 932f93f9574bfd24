Clock gate balancing in the slice tree
======================================

The first clock tree of the slice (``flow/lib/clock.tcl`` without balancing) put the four
clock gates' branches and the ungated registers at different insertion delays. The tree
builder split ``clk`` into a branch for the gates and one for the ungated registers, and its
own latency balancing added three delay buffers only::

  [INFO CTS-0033] Balancing latency for clock clk
  [INFO CTS-0036]  inserted 3 delay buffers

After legalization the register clock pins spread from 247 to 321 ps at the slow corner. The
branches of ``u_gate_p7`` and ``u_gate_p8`` were about 60 ps earlier than ``u_gate_p6``. Hold
slack before repair was -73.2 ps, and the hold repair stopped at its buffer limit::

  [INFO RSZ-0046] Found 646 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2120 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The legalizer moves the tree builder's buffers far enough to shift a branch by 20 ps or
more, so the branches must be measured after legalization. The flow now groups the
registers by the gate above them, measures each group's mean slow-corner latency after
``detailed_placement``, and puts a BUFx4 ahead of the gate's clock pin (or ahead of the
ungated branch) of every group more than 12 ps earlier than the latest group. The target
is the latest group as first measured. A first version that followed the latest group in
every round chased its own overshoot and ran to 409 ps in 12 rounds.

The arrays' clock pins are taken off ``clk`` before the tree and hung on the ungated
register tree after it, through a buffer beside each pin fed one level above the nearest
leaf buffer. Fed from the leaf's own input net, the arrays were clocked 18 to 36 ps after
the ungated registers at the slow corner, and fed one level higher, 0 to 10 ps.

.. list-table::
   :header-rows: 1

   * - run
     - register latency, slow (ps)
     - array latency, slow (ps)
     - hold before repair (ps)
     - hold buffers
     - hold after repair (ps)
   * - tree only
     - 247 to 321
     - 297 to 316
     - -73.2
     - 2,120 (limit)
     - not reached
   * - balanced, 5 delay buffers
     - 293 to 319
     - 300 to 309
     - -52.8
     - 2,255
     - +4.4

The hold misses that remain after balancing are the arrays' inputs. The fakeram models ask
50 ps of hold, and at the fast corner the arrays' clocks arrive about 40 ps after those of
the write registers, because their long feed wires do not speed up with the cells. The
repair's buffer limit is raised from 20% to 40% of the cells, and it places BUFx2 (RVT)
cells only. The HB delay cells were also freed for it in this run, but the repair never
chose them, so they are barred again. Clocking the arrays earlier would need fewer buffers
but take time from the array read paths, which was not tried.

In the final build the routing stage repairs hold again to a wider margin (see the record of
the spare tie nets), and the routed slice holds 3,557 BUFx2 hold buffers in all, more than a
quarter of its cells.
