Top placement: derates missing from the constraints
===================================================

The third placement of ``pgdir_top`` reached -209.5 ps after setup repair and -264.6 ps at
its first global route. Its timing had no on-chip variation at all. The top's SDC set no
derates, because the flow library had set them after reading each SDC, and the library
stopped doing so while the run was being prepared, when the slice's SDC took over its own.
The early sign-off run showed the gap:

.. code-block:: text

   FAIL  sdc          12 of 21 items passed
           fail derate/func: -early -cell_delay -clock, -late -cell_delay -clock, ... derated 0%
           on the whole design (at least 5%); u_replay.u_bank0.u_macro, ... derated 0%, with a
           typical view only (at least 10% each way)

The SDC now derates cells and nets by 5% early and late, and the two register file types,
which have only a typical view, by 10%. The slice instances are derated as cells, so their
timing views must be written without the slice's own derates, or the slice's 5% counts twice.
The views for the fourth run were written so, from a placed slice of outline 110.484 by
100.44 um, by a session that dropped the derates after reading the slice's SDC. Later runs use
the views that the slice flow writes, which keep them (see the top placement record).

The same early run also lacked port entries for the scan ports, the clocks and resets, and every
port in ``shift``. ``signoff/pgdir_top.toml`` now gives them: scan ports 0.2 ns outside in
``func`` and 4 ns in ``shift``, the other ports their ``func`` budgets in ``shift`` too, and a
BUFx4_ASAP7_75t_R driver everywhere.

.. list-table::
   :header-rows: 1

   * - Run
     - Derates
     - RTL
     - Global placement WNS
     - Placed WNS (TNS)
     - Global route WNS, overflow
   * - top_place_3
     - none
     - first top RTL
     - -536.7 ps
     - -209.5 ps (-125.6 ns)
     - -264.6 ps, 0
   * - top_place_4
     - 5%, 10% on register files
     - table and snoop engine changed
     - -46.7 ps
     - +1.4 ps (0)
     - -105.9 ps, 0

Most of the change between the two runs came from the RTL, not from the derates. In the third
run the worst paths were ripple chains in the table's blocking logic and the snoop engine's
round-robin pick (``u_table.blocker_q`` to ``u_replay.waiting_q``, 40 levels, and
``u_snoop.wanted`` to ``u_snoop.current_page``, a chain of 20 AO21 cells). Both units changed
in the RTL before the fourth run.

The fourth run's worst path after global route runs from the replay head to the table's
blocking flag (``u_replay.head_q[53]`` to ``u_table.head_blocked``, -105.9 ps), and the next
ones from ``u_ingress1`` into the replay arrays' inputs (-96.9 ps). Hold before the clock tree
was -12.7 ps at the payload array inputs, which the clock stage repairs. Placed timing used
placement parasitics and ideal clocks, and the slice views came from a placed slice without a
clock tree, so every figure here is an estimate.
