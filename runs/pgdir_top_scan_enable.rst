Top placement: scan enable timed at the core clock
==================================================

The first placement of ``pgdir_top`` used the slice's stand-in views, written from the
slice's floorplan database, and stopped during setup repair. Global placement ended at a
worst slack of -1890 ps, and every one of the worst paths started at ``scan_en``.

The flow leaves ``scan_en`` free, as the slice's flow does, so that one session repairs both
the capture and the shift paths. At the top the port has about 7,000 loads (every scan flop,
seven clock gates and the four slices) spread over the 229 um spine, and the timing-driven
repair during global placement strung the load buffers into one chain:

.. code-block:: text

   200.0  200.0 v input external delay
     3    4.4   24.6    9.0  209.0 v scan_en (in)
    23   27.7   32.1   44.0  253.0 v load_slew1205/Y (BUFx16f_ASAP7_75t_R)
    ...
    21   28.0   31.0   50.6 1027.7 v load_slew909/Y (BUFx16f_ASAP7_75t_R)
                            1131.1   data arrival time
                            -184.6   slack (VIOLATED)   (to a ring_clk flop, 1 ns crossing bound)
                           -1890.4   slack (VIOLATED)   (to clk flops)

Sign-off never times ``scan_en``: it is held at 0 in ``func`` and at 1 in ``shift`` by case
analysis, and the tester switches it only at the 10 ns shift rate. The SDC now bounds the
paths from ``scan_en`` by the shift period (``set_max_delay 10000``), and only where
``FLOW_STAGE`` is set, so the flow still buffers the net for slew and still repairs hold on the
shift paths.

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement WNS
     - Worst path
   * - before
     - -1890.4 ps
     - ``scan_en`` to ``u_ring_stop.u_link.out_data[1]`` and clk flops
   * - after
     - -607.7 ps
     - ``u_table.blocker_q[14]`` to ``u_replay.waiting_q[6]``

The second run reached -190.8 ps after setup repair but stopped before writing its database,
on a ``report_cell_usage`` call with a file redirection that the command does not accept. The
call was changed and the run repeated with views of the placed slice (see the top's
placement record).
