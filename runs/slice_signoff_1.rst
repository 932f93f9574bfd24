Whole sign-off runs of the routed slice
=======================================

The slice was rebuilt from synthesis with ``make gds views`` (8 threads) and judged by
``signoff run signoff/pgdir_slice.toml --out build/signoff_slice_full``, which took about six
minutes. The run ended::

  SIGNOFF FAIL pgdir_slice (not signed off): 25 passed; failed: gatesim, rtl, record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every check of the layout, the decks and timing passed. The slice has 12,664 placed cells,
of which 8,192 are logic, and a placed utilization of 56.1%.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - setup slack, SS, func
     - 0 ps
     - +135.6 ps
   * - hold slack, FF, func and shift
     - 0 ps (5 ps kept for flat timing)
     - +8.5 ps
   * - clock-pin slew at TT
     - 60 ps
     - 39.8 ps
   * - port registers from the mean arrival
     - 30 ps
     - 15.9 ps
   * - mean clock arrival, SS / TT / FF
     -
     - 269.8 / 194.2 / 152.6 ps
   * - static drop
     - 0.5%
     - 0.433% (3.0 mV)
   * - router markers, DRC markers beyond stock rules
     - 0
     - 0 and 0
   * - power at the workload
     -
     - 33.7 mW, of which 31.2 mW in the arrays
   * - wire length
     -
     - 85,949 um on M2 to M6

Three checks failed, none of them in the layout:

* ``gatesim`` fails every bench run on both the synthesized and the final netlist, when the
  registers start from all ones or from the first random seed::

    BENCH FAIL at 7.220 ns, clk cycle 7, run workload: ring_out_valid high during ring_rst_n

  The synthesized netlist fails alike, so the cause lies before the layout, in the reset
  behaviour of the register path from an unknown start or in the bench's expectation of it.
* ``rtl`` finds 8 of 1,748 registers whose next state differs from the RTL
  (``u_update.p8_target[0]`` to ``[7]``), and 9 RTL registers (``not_more[*]``) with no
  partner in the netlist. Synthesis has recoded or renamed them. Equivalence between the
  synthesized and the final netlist (``equiv``) passed.
* ``record`` has no row for the slice in ``runs/signoff.csv`` yet.

The figures that rest on the arrays (their timing paths, power and the drop) are estimates,
because the fakeram models have a typical view only and the arrays' power is the
specification's figure. The shift mode was not searched for crossings, and equivalence and
the RTL comparison were made with ``scan_en`` at 0 only.

The flow scripts were then tidied without a change of method (a label, an unused argument,
the hold delay cells taken out again) and the slice rebuilt from synthesis. Every stage gave
the same figures as before, and a second whole run with ``--record`` wrote them to
``runs/signoff.csv``. In that run the layout, decks and timing checks passed again with the
same figures, but ``bench``, ``coverage`` and ``mutants`` now failed as well, on two bench
runs that the first run had passed::

  fail run/test=contention,seed=3: BENCH FAIL at 12093.000 ns, clk cycle 12093, run contention:
    channel 1 request for page 0x0031416e (slice 2 set 91 tag 0x00c50) completed after 16
    channel 0 requests of its set that arrived later, at most 1 may go first

The slice RTL had not changed between the two runs, while the top's RTL (table, replay queue,
snoop engine and completion) and the bench had. The failure is in the order in which the top
completes requests of one set, and it is left to those units.
