Spare tie nets and the hold margin after routing
================================================

The first two routed slices were timed by the sign-off command alone (``signoff run
signoff/pgdir_slice.toml --only timing``) before the whole run. Both failed the
parasitics check on the 13 nets that tie the spare cells' inputs low::

  fail SS: 13 of 11482 loaded nets have no or partial parasitics (unrouted or open?):
    spare_tie_208, spare_tie_130, spare_tie_104, spare_tie_78, spare_tie_156 and 8 more

The nets were routed, and the extracted SPEF held every pin of them in a connected tree.
OpenSTA still dropped them while reading the SPEF::

  [WARNING STA-1652] .../parasitics/SS.spef line 137149, pin spare_tie_312:62 not found.

The spare placement named each tie cell and its net alike (``spare_tie_312``), so the SPEF
name map held that name twice, once for the net and once for the cell, and OpenSTA read the
net's inner nodes as pins of the cell. Renaming the nets in a copy of the routed database
and extracting again gave::

  Found 0 partially unannotated drivers.

The tie nets are now called ``spare_low_N``. Giving every spare output a net of its own,
tried first, changed nothing and was taken out again.

The same timing runs showed that global-route parasitics read hold about 10 to 13 ps better
than the extracted ones. With a hold margin of 5 ps in the routing stage, 12 endpoints (scan
paths from ``u_tag.word_p6`` into ``u_tag.way_uncorrectable``) missed hold at the fast
corner, and with 15 ps the worst hold slack was +0.9 ps. The routing stage now repairs hold
to a margin of 20 ps (``route_hold_margin``), which leaves about 5 ps in the block for flat
timing.

.. list-table::
   :header-rows: 1

   * - run
     - hold margin at global route (ps)
     - hold at global route (ps)
     - hold in sign-off, FF (ps)
     - setup in sign-off, SS (ps)
     - unannotated nets
   * - slice_route_2
     - 5
     - +5.0
     - -4.9
     - +178.4
     - 13
   * - slice_route_3
     - 15
     - +14.2
     - +0.9
     - +149.3
     - 13
