Slices at 952 ps
================

Both slices were signed off with the 952 ps core clock of the 1.05 GHz grade, on the layouts
of release 1.0. The slice's flow stages read the 1,000 ps clock of that release (the SDC
keys on ``FLOW_STAGE``), and sign-off, the views and the top read 952 ps. The slice keeps
400 ps of the core cycle inside its pins at either period, so the top's side of each slice
port is 552 ps at 952 ps (600 ps in the flow).

Build
-----

``make gds views`` and ``make eco eco-views`` were run with ``DESIGN=pgdir_slice`` from an
empty build folder, after the SDC change had made every slice stage run again from the
floorplan. The slice's DEF and its LEF, netlist, Liberty and latency views came out byte for
byte as those of release 1.0 (``handoff/base/pgdir_slice``), and so did the changed slice's
views (``handoff/eco/pgdir_slice``). Only the views' SDC copies and the budget files differ,
and those were copied into ``handoff/`` for the ``rebuilt`` check. The GDS files are now
written with zero time stamps, so their hashes differ from the hand-off manifest of release
1.0, which records dated files.

Sign-off
--------

::

  SIGNOFF PASS pgdir_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS pgdir_slice-eco: 30 passed; not applicable: antenna, levels, faults, record

(runs ``slice_signoff_11`` and ``slice_eco_6``, both with ``--record``). A first run of the
base slice (``slice_signoff_11a``) failed goals only, because nothing failed under the
pending row of the period goal any more; the two slice rows were removed and both runs
were made again.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_signoff_10`` (1,000 ps)
     - ``slice_signoff_11`` (952 ps)
     - ``slice_eco_5`` (1,000 ps)
     - ``slice_eco_6`` (952 ps)
   * - setup at SS, func (ps)
     - +131.5
     - +131.5
     - +133.9
     - +94.9
   * - hold at FF (ps)
     - +7.4
     - +7.4
     - +4.9
     - +4.9
   * - static drop (%)
     - 0.274
     - 0.288
     - 0.275
     - 0.289
   * - power (mW)
     - 33.73
     - 34.54
     - 33.75
     - 34.56

The base slice's worst setup path runs from ``lkp_data[19]`` into ``lkp_data_q[19]``, a port
path whose budget moved with the period, so its slack did not change. The changed slice's
worst path runs from ``u_tag.way_hit[6]`` into ``u_update.p8_new_data[17]``, inside the slice,
and lost the 48 ps of the period. Hold does not depend on the period and is unchanged.

Not run here: the top at 952 ps, so neither the flat timing of both levels nor the
boundary clock of the slices within the top was checked at 952 ps.
