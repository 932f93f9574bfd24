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
* The stage on the routed top (``top_ring_eco_1``, ``make top-gds`` of this build from
  ``5_3_repair``, 8 threads, 35 minutes). Every net was found as on the placed top; the
  legalizer put the ring side's OA31 and AND5 at x 2.6 and 2.9 um, west of their registers.
  The incremental global route left no overflow. The detailed route worked over the whole
  die in four iterations, at 148, 16, 18 and 0 violations (32 minutes), in its first attempt,
  with no untouched net taken up for a pin without access; it routed other nets near the new
  cells again as well. No antenna violation, 0 markers. The final stage read setup +1.3 ps
  and hold +1.2 ps, as the threshold-voltage ECO had left them.
* Every stage before it repeated release 1.0: the detailed route's eight iterations at the
  violation counts of ``top_route_9`` (32,961 down to 16), the stack ECO's 12 stacks at 16
  markers, the listed wire edit, the slew stage's 0 markers and the same 669 swaps, with
  setup +1.3 ps and hold +1.2 ps. These stages took about twice the times of
  ``runs/make_signoff_2.rst`` on this machine (the detailed route 89 minutes at 12 threads,
  the slew stage 38 minutes, the swaps 15 minutes).
* The top's hand-off timing views changed in small amounts: about 4,770 of their 35,443
  lines in each corner, by at most 1.9 ps in an arc's value at SS and 1.0 ps at FF (the
  clock pin's capacitance 12.9505 to 12.9551 fF at FF), since the route went over nets near
  the west pins again; the ``rebuilt`` check named 103 entries at SS, 48 at TT and 25 at FF,
  the most of them on ``pass_in_data`` pins. Their LEF, SDC and latencies did not change. ``make handoff-views`` renewed them before the sign-off runs,
  whose ``rebuilt`` check had failed on the old ones.
* The base slice and the changed slice were signed off on this build beside the top's
  rebuild (``slice_signoff_12``, ``slice_eco_7``), but before the hold of CLEAR reached
  ``rtl/pgdir_ring_handshake.v``, which the slices' runs read too. The top's first whole runs
  (``top_signoff_16``, ``top_eco_signoff_11``) therefore failed ``levels`` only, on the
  slices' stale verdicts, with every other check passing. The slices were signed off again
  on the final RTL: ``SIGNOFF PASS pgdir_slice: 29 passed`` (``slice_signoff_13``) and
  ``SIGNOFF PASS pgdir_slice-eco: 30 passed`` (``slice_eco_8``), with the figures of
  ``slice_signoff_11`` and ``slice_eco_6``. Their hand-off views came out byte for byte as
  committed.

Sign-off of the top
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``top_signoff_17``
     - ``SIGNOFF OPEN pgdir_top (not signed off): 29 passed; open: goals`` (the period row of the 1.05 GHz grade)
   * - ``top_eco_signoff_12``
     - ``SIGNOFF OPEN pgdir_top-eco (not signed off): 29 passed; open: goals`` (the same row)

``equiv`` passes: the layout's netlist with the six cells equals the netlist synthesized
from the mended RTL. Setup +1.3 ps at SS and hold +1.2 ps at FF in both modes, the worst
slew 313.9 ps at SS, the static drop 1.37% (VSS) and the port register skew 37.2 ps are
release 1.0's figures. The workload's power at TT reads 187.9 mW (184.7 mW in release 1.0),
and synthesis gives 38,408 cells (38,211); neither rise has been traced.

* Flat timing (``scripts/flat_timing.sh --jobs 3``) passes in both modes at SS and FF in both
  designs. The worst slacks per instance are those of release 1.0 but one: the setup of
  ``u_slice_nw`` into the top reads +167.3 ps (+167.2 ps before).
* The scan shift simulation (``scripts/scan_shift.sh``) passes 48 segments (slice 8, top 40)
  on the final netlists of both designs.
* ``scripts/check_levels.tcl`` passes: SLVT 8.7% of the top's cells and 0.0% of the slice's,
  against 32%.
* Pictures: ``runs/pgdir_top_6_final.png`` (the die) and ``runs/pgdir_top_6_final_ring_eco.png``
  (x 0 to 32 um, y 118 to 146 um at the west end, the six cells highlighted), made by
  ``make top-final-image``.
