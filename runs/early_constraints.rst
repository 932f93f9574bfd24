First early sign-off of the placed slice
========================================

The first ``signoff run signoff/pgdir_slice.toml --early build/pgdir_slice/3_place.odb``
failed in two groups::

  FAIL  constrained  16 of 19 items passed
          fail clock/func: 8 register clock pins have no clock: spare_300/CLK, ...
  FAIL  sdc          10 of 20 items passed
          fail derate/func: ... derated 0% on the whole design (at least 5%); g_tag_array[0].u_sram.u_macro, ...
          fail input_delay/func: lkp_data[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 0.6] ns as written at SS)
          fail driver/func: clk, lkp_data[0], ... driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

Three causes were found and fixed:

* The spare flops' clock pins were never connected, because the spare script tied only pins
  of type SIGNAL and a clock pin has type CLOCK. The flow's own check
  (``flow/lib/check_design.tcl``) reported the same pins as unclocked.
* The derates were set by the flow after it read the SDC, and sign-off reads the derates from
  the SDC. They now stand in the SDC (5% on cells and nets, 10% on the arrays).
* The slice configuration gave no port budgets. ``signoff/pgdir_slice.toml`` now has
  ``[[timing.port]]`` entries: 0.6 ns outside the slice with a BUFx4_ASAP7_75t_R driver and
  5 fF for every port, and 5.0 ns for the scan ports in shift.

The same design check also found the spare cells' supply pins unconnected. ``global_connect``
skips cells marked dont_touch, so the spares are connected before they are marked, and every
stage runs ``global_connect`` before it saves.

After the fixes::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  SIGNOFF PARTIAL pgdir_slice (not signed off): 5 passed; not run: ...

The early run judges neither slack nor the mean clock arrival. Those wait for a run on the
routed slice.
