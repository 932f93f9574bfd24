Ring stop reset handshake: the mend and its ECO on the routed top
================================================================

The ring stop has one reset handshake in each clock domain
(``rtl/pgdir_ring_handshake.v``). Its phase registers take no reset, so at power-up the
two sides can stand in any pair of the four phases. Two faults of release 1.0 were found
from such states.

* Both resets low from time zero at their minimum lengths, released in either order. A side
  in DONE against a far side in CLEAR waited for the far side to leave CLEAR, and the side in
  CLEAR waited for its own reset to rise, so the DONE side never cleared its FIFO pointers.
  At the release both sides ran and read a power-up entry as a frame: a six-byte frame on
  ``ring_out`` that nobody sent, answers shifted by one access, or a stale entry carried out
  as a register write.
* Both clocks at one rate (both at 10 ns, as in ``shift``). A side in CLEAR under reset left
  on seeing the far side in RUN, so each side's brief RUN knocked the other out of CLEAR,
  and the two sides kept stepping round the phases after both resets. The ring stop then
  answered no access.

The mend
--------

Both changes act only while the side's own reset is asserted:

* DONE steps to RUN (one Gray step), from where the side asks for a stop and clears as in
  any reset.
* CLEAR is left only once the reset has ended.

The first version of the mend had the DONE step alone. The review of the mend (RS-1 to RS-4 in
``doc/design_review.rst``) found that it passed near the nominal clock ratio, but that at
10/10 the old round went on and that the DONE step could start it from a second core reset
too. The hold of CLEAR was added for that.

Tests
-----

``tb/unit/pgdir_ring_stop_tb.sv`` (in ``make unit-bench``) loads every flop of the ring stop
with random values, starts the two handshakes in each of their 16 phase pairs with unequal
pointers, applies both resets at their minimum lengths (together and in both orders, four
variants each) and checks that no frame leaves and that three accesses are answered
exactly, within a stated bound. It runs as ``ring_stop`` (clk 1 ns and ring_clk 4 ns, in phase
and with a 0.37 ns ring phase, 384 power-ups) and as ``ring_stop_equal`` (both at 10 ns, 192
power-ups).

.. list-table:: Ring stop bench, seed 1
   :header-rows: 1

   * - RTL
     - ``ring_stop``
     - ``ring_stop_equal``
   * - release 1.0
     - fails at 41.5 ns: core DONE, ring CLEAR, ``chain_out`` carried c5 7c d3 38 db 7b
       where a read of ID was due
     - fails (41 of 192 power-ups in a copy of the bench that does not stop: 35 with no
       answer, 6 with stray frames)
   * - DONE step only
     - passes
     - fails: no answer to the read of ID (44 of 192 power-ups)
   * - the mend
     - passes
     - passes

Mutants ``done_wait`` and ``clear_wait`` of ``scripts/unit_bench.sh`` take out one change
each, and the bench catches both (``done_wait`` in ``ring_stop``, ``clear_wait`` in
``ring_stop_equal``).

The Murphi model ``model/murphi/pgdir_ring_reset.m`` steps both handshakes, the four Gray
pointers and their synchronizers edge by edge from every power-up value (``make model``, runs
at three threads on a loaded machine):

.. list-table:: Ring stop reset model
   :header-rows: 1

   * - Run
     - Clock edges
     - Result
   * - ``pgdir_ring_reset``
     - 3 to 5 clk edges per ring_clk edge
     - pass, 6,239,180 states, 46 s
   * - ``pgdir_ring_reset_shift``
     - at most 2 edges of one clock between edges of the other
     - pass, 6,297,751 states, 50 s
   * - ``pgdir_ring_reset_done_wait``
     - as ``pgdir_ring_reset``, DONE waits under reset
     - fails as it must, 7,086,880 states: a reader takes a frame that nobody sent
   * - ``pgdir_ring_reset_clear_wait``
     - as ``pgdir_ring_reset_shift``, CLEAR leaves under reset
     - fails as it must, 6,171,923 states: a side does not run after both resets

The four-state check (``scripts/check_fourstate.sh``) passes on the mended RTL, as it did on
release 1.0's: an unknown phase takes the ``case`` default to STOP, so only random power-up
values show either fault. On the first version of the mend the top's ``signoff run --only
lock,design,bench,mutants`` passed (16 of 16 bench items; mutant survivors 8, 12 and 21, and
109 in the control set, as in release 1.0). The mended RTL's bench, coverage and mutants at
both levels and in both designs are CI's steps.

The ECO on the routed top
-------------------------

The top keeps the layout of release 1.0. Its base netlist is synthesized from ``rtl/`` with
``eco/ring_reset.patch`` taken back out. That netlist equals release 1.0's byte for byte, and
the placement stage's content stamp is unchanged, so every stage up to the threshold-voltage
ECO (``5_3_repair``) repeats. The new stage ``flow/pgdir_top/ring_eco.tcl`` then adds six
cells, three for each handshake:

* an OA31 before ``state[1]``: the bit is held low in DONE while the reset is asserted;
* an AND5 and an OR2 before ``state[0]``: the bit is held high in CLEAR while the reset is
  asserted and the far side shows RUN.

Their inputs are the registers' QN pins and the nearest nets of the right polarity in the
buffer and inverter trees of the phase registers and the reset synchronizers. Only the new
cells move in placement, and only the 18 touched nets are routed again, by incremental global
route and a bounded detailed route. The stage fails on overflow and on any router marker.

What was run
------------

* The netlist edit and the placement of the six cells on the placed top (``3_place`` of this
  build): every net was found, and the cells stand beside their registers at the west end
  (core side near x 16 um, ring side near x 7 um, y 131 um). A scratch evaluation of the
  edited netlist's cones against the new synthesis, with every value of the six registers
  of each cone, found no difference in any of the four next-state functions, and two
  differences in each when the base netlist took the edited one's place. It is not a
  sign-off check.
* The stage's lock, incremental global route, legalization, bounded detailed route, antenna
  check, fill and marker count, copied into a scratch script that put three OA31 cells
  before three scan flops of the routed slice (``6_final`` of the base slice; a trial of the
  commands only, not a change of the slice): six nets routed again, the detailed route ended
  at 0 violations after one attempt, no antenna violation, 0 markers, 6 minutes at three
  threads.
* Not run: the stage itself on the routed top, the final stage, GDS and views, and the whole
  runs of ``pgdir_top`` and ``pgdir_top-eco``, flat timing and the scan shift simulation on
  the ECO'd top. The stage starts from ``5_3_repair``. The rebuild of release 1.0's routed
  top on this machine had finished its global route, with its rounds starting at -124.7,
  -49.4 and -74.0 ps as in ``top_route_9``, and was in its detailed route when this record was
  last written. Its stages took about twice the times of ``runs/make_signoff_2.rst`` (the
  clock stage 50 minutes, the global route and its rounds about 3 hours).
* The base slice and the changed slice were signed off again on this build, beside it:
  ``SIGNOFF PASS pgdir_slice: 30 passed`` and ``SIGNOFF PASS pgdir_slice-eco: 31 passed``,
  with the figures of ``slice_signoff_11`` and ``slice_eco_6``. Their hand-off views came out
  byte for byte as committed.
