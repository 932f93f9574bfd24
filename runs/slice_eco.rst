Victim-rule ECO on the routed slice
===================================

The late change of the victim rule (Palletjack-DIR specification, section Late change) was
made on the routed slice of run ``slice_signoff_6``. ``make eco`` patches a copy of the RTL
in ``build/eco/rtl``, synthesizes it as the ECO's reference netlist, and runs
``flow/pgdir_slice/eco.tcl`` on ``build/pgdir_slice/6_final.odb``. The script wires the
host test, the all-ways test and the eight exclusion flops from the spares beside the
sharer array, reroutes the touched nets and writes ``build/eco``. It moves and removes no
cell. The run used 3 threads.

First run
---------

The first run (``slice_eco_1``) stopped in the netlist edit::

  eco: 8 ways, 89 victim cells
  eco: 70 order inputs and 10 diagonal inputs of the victim logic
  Error: eco.tcl, 221 eco: no spare INVx1_ASAP7_75t_L left

The script takes the true sharer bit from an inverter on the sharer register's QN net, and
a spare inverter where it finds none. In the ``slice_signoff_6`` base the hold
repair has put buffers on these nets, and for 85 of the 128 bits the inverter stands behind
one (``u_sharer.way_sharers[100]`` QN drives ``hold2513``, which drives the inverter). The
script therefore asked for 85 spare inverters beside the 16 that invert the host, and 50
are placed. It also took the true bit of all 128 bits, although only ways 5 to 7 (48 bits) read
it.

The script now looks for the inverter through buffers and takes the true bit only for the
ways that read it. The second run (``slice_eco_2``) found every inverter and used the same
spares as the trial on the ``slice_signoff_5`` base::

  eco: spares used INVx1_ASAP7_75t_L 19 OAI22x1_ASAP7_75t_L 40 NOR2x1_ASAP7_75t_L 41 XOR2x1_ASAP7_75t_L 20 AOI22x1_ASAP7_75t_L 32 NAND2x1_ASAP7_75t_L 58 SDFHx1_ASAP7_75t_L 8
  eco: 218 spare cells connected
  eco: 494 nets to route

Spares
------

.. list-table::
   :header-rows: 1

   * - spare cell
     - placed
     - used
     - left
   * - INVx1
     - 50
     - 19
     - 31
   * - NAND2x1
     - 60
     - 58
     - 2
   * - NOR2x1
     - 60
     - 41
     - 19
   * - AOI22x1
     - 40
     - 32
     - 8
   * - OAI22x1
     - 40
     - 40
     - 0
   * - XOR2x1
     - 20
     - 20
     - 0
   * - BUFx2
     - 30
     - 0
     - 30
   * - SDFHx1
     - 8
     - 8
     - 0

No spare flop, OAI22 or XOR2 is left, so a second change of this size needs new spares.

Routing
-------

The detailed route of the 494 touched nets took 17 iterations, from 2,807 violations after
the first to none, in 23 min 53 s on 3 threads. The check of antennas found no violation.
The router also reran 329 neighbouring nets. The sign-off command counts 822 rerouted
nets. Nine of them are clock nets (``clknet_root``, ``clknet_ungated``, ``clk_write``,
``clknet_arrays679``, ``clknet_clk_p8`` and four leaf nets), which it rerouted as neighbours.
That moved the worst hold path at FF, the same path as in the base
(``p6_lookup[25]`` to ``p7_lookup[25]``), from +7.4 to +4.9 ps. The capture clock arrives
1.0 ps later and the launch 1.2 ps earlier.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - changed RTL and its synthesis
     - under 1 min
   * - netlist edit from the spares
     - 22 s
   * - detailed route, 3 threads
     - 23 min 53 s
   * - ECO stage in all, with extraction and GDS
     - 27 min
   * - whole sign-off run, ``-j 3``
     - 18 min 25 s

Sign-off
--------

The changed slice was judged by ``signoff run signoff/pgdir_slice_eco.toml -j 3 --record``
in ``build/signoff/pgdir_slice-eco``. The configuration checks everything that the slice's
own configuration checks, on the changed RTL and its synthesis. Its frozen table keeps the
base's pins, pin order, outline and placement::

  PASS  frozen       4 of 4 items passed, 39 s
  PASS  equiv        6 of 6 items passed, 296 s
  PASS  mutants      2 of 2 items passed, 1102 s
  SIGNOFF PASS pgdir_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence proved 1,745 of 1,745 registers against the changed RTL's synthesis, and the
rtl check proved 1,748 of 1,748 against the changed RTL. The 12 bench runs include the six
cases of the new rule, and mutants caught 30 of 30 and 20 of 20. The record check had
nothing to compare, and the run wrote 17 figures of ``pgdir_slice-eco`` to the sign-off
record.

.. list-table::
   :header-rows: 1

   * - figure
     - slice_signoff_6
     - pgdir_slice-eco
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
   * - registers
     - 1,737
     - 1,745
   * - cells added / removed / resized / moved
     -
     - 0 / 0 / 0 / 0
   * - nets rerouted
     -
     - 822
   * - wire length (um)
     - 82,603
     - 88,109
   * - clock skew at port registers, SS (ps)
     - 14.3
     - 17.7
   * - cell area (um2)
     - 1,668.0
     - 1,668.0

The spare flops and gates were placed with the base, so the cell area is unchanged. The flow's
own timing of the changed paths (``build/eco/reports/eco_final.rpt``) reads +201.1 ps at SS
into the exclusion flops and +335.6 ps through the masked order bits.

Open points
-----------

* Hold at FF is +4.9 ps, against the 5 ps that the route stage leaves in the block for flat
  timing. Flat timing with the top was not run, and the changed slice's views were not
  written, so the change is not yet closed in the four placed contexts or flat.
* The old order inputs of the victim logic leave 56 unloaded INVx1 cells, and the old
  diagonals 8 unloaded TIEHIx1 cells, because the ECO removes no cell. Both kinds still
  stand in the layout.
* Only one drawn mutant lies in the changed lines (the order bit in
  ``order | way_excluded[j]``, caught). None was drawn on ``way_listed`` or
  ``way_excluded``, and no other draw was run.
* The sign-off DRC deck ran on 36 of the die's 132 windows, its default sample.
