Victim logic beside the sharer array
====================================

The victim logic (``u_victim``, 89 cells) must sit beside the sharer array's pins, next to
the spares. A region of type INCLUSIVE with the cells added to it was ignored by global
placement, and the cells landed in the south band::

  probe: u_victim.* 89 cells in 32.8 6.2 45.4 32.4

A group in an EXCLUSIVE region (a fence of 6 by 12 um against the array's west halo) was
honoured by global placement, but the detailed placement that followed the timing repair
crashed inside the fence::

   4# dpl::PlacementDRC::checkPadding(...)
  11# dpl::Opendp::placeGroups()
  Segmentation fault

The fence now holds only during global placement and is removed before the spares are
added. The cells stay where global placement put them and detailed placement only legalizes
them::

  place: 91 victim cells fenced in 36.9 39.4 42.9 51.4
  probe: u_victim.* 89 cells in 36.7 39.1 42.6 43.7
  probe: spare_* 321 cells in 34.9 51.6 42.6 58.6

.. list-table::
   :header-rows: 1

   * - run
     - victim cells (x, y in um)
     - placed WNS (ps)
   * - INCLUSIVE region
     - 32.8 to 45.4, 6.2 to 32.4
     - +160.3
   * - fence during global placement
     - 36.7 to 42.6, 39.1 to 43.7
     - +168.6

Two of the 91 fenced cells were removed by the repair during global placement. Nothing holds
the victim logic in place after this stage, so a later stage that moves cells far (a second
global placement) would need the fence again.
