Scan enable in the placement view
=================================

The first placement of the slice missed setup by 627 ps after global placement. Every one of
the worst paths started at ``scan_en``::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_update.tag_write[35]$_SDFF_PN0_
                        600.0  600.0 v input external delay
       8   12.1   47.0   24.3  624.3 v scan_en (in)
      21   28.0   32.9   52.7  677.0 v load_slew149/Y (BUFx16f_ASAP7_75t_R)
     ...
      28   31.7   33.7   49.0 1540.7 v wire75/Y (BUFx16f_ASAP7_75t_R)
                34.5    2.8 1543.5 v u_update.tag_write[35]$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L)
                            -627.0   slack (VIOLATED)

The flow leaves ``scan_en`` free, so that one session repairs hold on the shift paths as well
as on the capture paths. It was therefore timed as a 1 GHz input with 400 ps inside the slice,
and the repair inside global placement buffered its 1,700 loads as a chain of 18 BUFx16f.
That requirement is not real. Sign-off holds ``scan_en`` by case analysis in each mode, and
the tester changes it only between cycles of the 10 ns shift clock.

The constraints now give paths from ``scan_en`` ten core cycles for setup and keep their hold
check at the launch edge, in the flow view only (``FLOW_STAGE`` set). The SDC that sign-off
reads is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - before
     - global placement
     - -627.0
     - -338,133
     - ``scan_en`` to SE
   * - after
     - global placement
     - +234.4
     - 0
     - ``lkp_data_q[21]`` to ``scan_out[0]`` (func budget)

The run before the fix used an earlier slice RTL with 1,707 flops, and the run after it the
RTL with 1,737 flops. The shift paths themselves are not timed at 10 ns in the flow. Their
setup is checked only by sign-off.
