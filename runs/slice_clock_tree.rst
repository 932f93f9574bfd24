Shorter slice clock tree with early arrays
==========================================

The slice signed off in run ``slice_signoff_5`` with a mean register clock latency of
245.3 ps at SS, and the top is balanced to that figure. The tree builder had given the clock
gates a macro tree of two levels, three more levels below each gate, and three delay
buffers on the ungated branch to match it. Gate balancing added six more. A register was
6 to 8 cells below the clock pin::

  clk -> clkbuf_balance_0687 -> delaybuf_0_clk -> delaybuf_1_clk -> delaybuf_2_clk
      -> clkbuf_regs_0_clk -> clkbuf_0_clk_regs -> clkbuf_1_0__f_clk_regs
      -> clkbuf_leaf_15_clk_regs -> p5_lookup[23]$_DFF_P_/CLK      (265.8 ps at SS)

The arrays hung on the register tree at about the registers' latency, so their 50 ps hold
requirement was met by delay alone. The routed slice held 3,736 hold buffers
(``hold*``), and the worst hold path at FF was an array input.

Change
------

The slice's clock stage now builds its own tree in ``flow/pgdir_slice/clock.tcl`` in place
of ``clock_tree_synthesis``:

* The registers of each clock gate, and the ungated registers, are split into clusters of
  at most 36 registers (85% average fill), first in strips by x and y, then refined by
  giving each register to the nearest cluster centre with room. A BUFx16f leaf stands at
  each cluster centre.
* One BUFx16f driver at the centre of each group's leaves drives them, and the clock gate
  is moved beside its driver. Points inside a macro or its halo move to the nearest side.
* A BUFx16f root beside the ungated driver feeds the four gates. The ungated driver hangs
  on the port, and gate balancing (unchanged) delays it to match the gates.
* After balancing, the arrays get a branch of their own from the port: a BUFx16f at the
  gates' centre and a BUFx16f beside each array clock pin. They are clocked about a gate
  and a leaf ahead of the registers.

Clock wires are still estimated on M5. In ``slice_clock_1`` the tree's nets above the
leaves were routed with 597 um on M5, 287 um on M4 and 181 um on M6.

Runs
----

``slice_clock_1`` used clusters of 32 in strips only. The latency met the aim, but sign-off
failed the clock slew at 11 pins, under two leaves whose strips straddled the sharer array::

  fail slew/func/TT: 82.744 ps (at most 60), u_update.tag_write[31]$_DFF_P_/CLK; 11 of 1745 pins over

Splitting every cluster whose box crossed a macro took one group from 7 to 16 leaves and the
latency up by 25 ps, so ``slice_clock_2`` refines the strips instead. Its slew was clean,
but hold at FF ended at +1.1 ps on ``scan_in[0]`` into ``lkp_data_q[4]``, whose leaf came
out 32 ps after the mean, and the latency rose to 181.4 ps. ``slice_clock_3`` moved the
gates' root from the gates' centre to beside the ungated driver, which shortened the
unbuffered wire from the clock pin. Its balancing log::

  balance: round 0, mean latency (ps) ungated 132.6, u_gate_p6.u_icg 213.6, u_gate_p7.u_icg 203.5, u_gate_p8.u_icg 193.9, u_gate_write.u_icg 215.4
  balance: round 3, mean latency (ps) ungated 206.1, u_gate_p6.u_icg 205.9, u_gate_p7.u_icg 223.4, u_gate_p8.u_icg 213.7, u_gate_write.u_icg 207.1
  balance: 5 delay buffers, groups within 12 ps

Latencies below are measured as the views are written (one corner a session, extracted
parasitics, no driving cell on ``clk``). Slacks are sign-off's. Array figures are the worst
of the five arrays.

.. list-table::
   :header-rows: 1

   * - figure
     - slice_signoff_5
     - slice_clock_1
     - slice_clock_3
   * - mean register latency, SS / TT / FF (ps)
     - 245.3 / 183.5 / 148.3
     - 178.9 / 138.5 / 116.3
     - 185.3 / 143.8 / 120.7
   * - register latency range, SS (ps)
     - 227.0 to 265.0
     - 158.7 to 212.3
     - 164.3 to 229.4
   * - cells from clock pin to register
     - 6 to 8
     - 4 to 5
     - 4 to 6
   * - clock buffers
     - 98 BUFx8, 22 BUFx12, 6 BUFx4
     - 69 BUFx16f, 5 BUFx4
     - 71 BUFx16f, 5 BUFx4
   * - array clock arrival, SS (ps)
     - 249.9 to 257.3
     - 113.1 to 124.8
     - 111.5 to 123.3
   * - hold buffers
     - 3,736
     - 2,331
     - 2,943
   * - array read-path slack, SS (ps)
     - +312.5
     - +369.7
     - +372.8
   * - array input setup slack, SS (ps)
     - +279.7
     - +261.0
     - +264.8
   * - array input hold slack, FF (ps)
     - +8.4
     - +12.9
     - +15.1
   * - cells at global route
     - 14,315
     - 12,841
     - 13,455
   * - setup slack, SS (ps)
     - +139.3
     - +156.4
     - +131.5
   * - hold slack, FF (ps)
     - +6.5
     - +6.2
     - +7.4
   * - clock-pin slew, TT (ps)
     - 39.8
     - 82.7 (fail)
     - 39.4

The routed ``slice_clock_3`` was judged by ``signoff run signoff/pgdir_slice.toml -j 4
--record`` in ``build/signoff/pgdir_slice`` (run ``slice_signoff_6``), which renewed the
slice's figures in the sign-off record::

  SIGNOFF PASS pgdir_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its port registers lie within 14.3 ps of the mean, static drop is 0.274%, and cell area is
1,668 um2 against 1,728 um2. The sign-off run of ``slice_clock_1`` failed clocks on the slew
above and record, since its figures had not been renewed. ``slice_clock_2`` was not judged.

Clocking the arrays early moves margin from the paths into them to the paths out of them,
so the cost is the arrays' input setup slack, which stays above +260 ps. Their read paths
gain about 60 ps, and their read-path hold has the macro's 218 ps clock-to-output to spare.

Open points
-----------

The aim of 180 ps at SS was met by ``slice_clock_1`` only. In ``slice_clock_3`` the routed
register latencies spread from 164 to 229 ps against 183 to 217 ps estimated after the tree.
The latest leaves are those of ``u_gate_p7`` in the channel east of the sharer array, 33 to
39 um away from their driver west of it, and ``u_gate_p7`` also took a balancing buffer that
overshot by 20 ps. A driver on each side of the sharer array, and a finer delay step for
balancing, are the next things to try. Flat timing with the top was not run, and the top
was not rebuilt against these views.
