Palletjack-DIR release notes
============================

Release 1.0.1
-------------

Release 1.0.1 mends the reset handshake of the ring stop. From power-up, with both resets at
their minimum lengths, release 1.0's handshake could leave power-up FIFO entries to be read
as frames, and with both clocks at one rate the two handshakes could keep stepping round
their phases after the resets. Each handshake now leaves its done phase, and holds its clear
phase, while its own reset is held (``rtl/pgdir_ring_handshake.v``; ``eco/ring_reset.patch`` is
the change as a diff from release 1.0).

* Both levels keep release 1.0's layouts. The slices do not hold the ring stop and are
  unchanged. The top is release 1.0's routed top with one more ECO stage
  (``flow/pgdir_top/ring_eco.tcl``): six cells before the two handshakes' phase registers,
  their 18 nets routed again, no router marker. ``make`` builds the base netlist from
  ``rtl/`` with the patch taken back out, which repeats release 1.0's netlist byte for byte,
  and every stage before the new one repeats release 1.0's.
* The netlist that the sign-off compares with the layout is synthesized from ``rtl/`` as it
  stands (``make top-synth``).
* New tests: the ring stop bench (``tb/unit/pgdir_ring_stop_tb.sv``, runs ``ring_stop`` and
  ``ring_stop_equal`` of ``make unit-bench``, with two mutants) and the Murphi model
  ``pgdir_ring_reset`` (``make model``). Both fail on release 1.0's handshake.
* CI also runs the changed design's bench, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - Design and level
     - Run
     - Verdict
   * - Base slice
     - ``slice_signoff_13``
     - ``SIGNOFF PASS pgdir_slice: 29 passed``
   * - Base top
     - ``top_signoff_17``
     - ``SIGNOFF OPEN``, 29 passed; open: goals (the period goal of the 1.05 GHz grade, in ``signoff/pending``)
   * - Changed slice
     - ``slice_eco_8``
     - ``SIGNOFF PASS pgdir_slice-eco: 30 passed``
   * - Changed top
     - ``top_eco_signoff_12``
     - ``SIGNOFF OPEN``, 29 passed; open: goals (the period goal of the 1.05 GHz grade, in ``signoff/pending``)

The slices are signed off at the 952 ps of the 1.05 GHz grade. The top's SDC still clocks
``clk`` at 1,000 ps, and the grade's period goal of 0.952 ns stands in ``signoff/pending``
for both top designs; every other check passes. Flat timing across both levels
(``scripts/flat_timing.sh``) has no negative slack in either mode at SS and FF for every
instance of both designs, and the scan shift simulation passes 48 segments on the final
netlists of both designs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base top, 1.0.1 (``top_signoff_17``)
     - Base top, 1.0 (``top_signoff_15``)
   * - Setup slack, SS
     - +1.3 ps
     - +1.3 ps
   * - Hold slack, FF
     - +1.2 ps
     - +1.2 ps
   * - Worst slew, SS (limit 320 ps)
     - 313.9 ps
     - 313.9 ps
   * - Static drop (limit 1.5%)
     - 1.37% VSS, 1.11% VDD
     - 1.37% VSS, 1.11% VDD
   * - Port register skew (limit 50 ps)
     - 37.2 ps
     - 37.2 ps
   * - Power, TT workload
     - 187.9 mW
     - 184.7 mW
   * - Cells from synthesis
     - 38,408
     - 38,211
   * - Mutants caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Line and branch coverage
     - 99.8%, 99.1%
     - 99.8%, 99.1%

Known limits: those of release 1.0 below, and RS-2 of the design review's ring stop reset
review (with both clocks at one rate, a ring reset a few cycles before a core reset's release
can let one byte of a request onto the core-side chain, which the nodes drop), which no test
covers. The rise in power and in synthesized cells has not been traced.

Release 1.0
-----------

Release 1.0 is the design of commit 5e8b5e7: its RTL, flow scripts, constraints and sign-off
configurations. Commits after it add records and notes only. It holds two designs at two
levels:

* the base design, built from the RTL frozen at commit f3e2b7e with the one change named in
  the README (the ingress's held format check, commit c0a4986);
* the changed design, the base with the late victim-rule change of the requirements (Late
  change), made as an ECO from spare cells on the routed base slice and placed at all four
  slice instances of the unchanged top.

Sign-off
~~~~~~~~

Each run is listed with its figures in ``runs/runs.csv``; the recorded figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Design and level
     - Run
     - Verdict
   * - Base slice
     - ``slice_signoff_10``
     - ``SIGNOFF PASS pgdir_slice: 29 passed``
   * - Base top
     - ``top_signoff_15``
     - ``SIGNOFF PASS pgdir_top: 30 passed``
   * - Changed slice
     - ``slice_eco_5``; release run ``slice_eco_release_2``
     - ``SIGNOFF PASS pgdir_slice-eco: 30 passed``; with ``--release``, 31 passed
   * - Changed top
     - release run ``top_eco_release_3``
     - ``SIGNOFF PASS pgdir_top-eco: 31 passed``

Every run covers both modes (func and shift) at SS, TT and FF. ``signoff/pending`` is empty.
Flat timing across both levels (``scripts/flat_timing.sh``) has no negative slack in either
mode at SS and FF, for every instance of both designs, and the scan shift simulation passes
48 segments on the final netlists of both designs. The hand-off notes give the figures per
instance.

What changed since the last recorded state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A slew stage on the routed top (``flow/pgdir_top/slew_eco.tcl``) cuts the long nets that
  the extracted route reads over 320 ps with repeaters and routes only those nets again.
  Six BUFx4 repeaters on five nets took the worst slew from 452.9 ps to 313.9 ps at SS
  (``runs/pgdir_top_slew_eco.rst``).
* The top's netlist comparisons hold the slices' ``scan_in`` pins at 0 with ``scan_en``,
  which states functional mode for the pins that the top's chains are stitched through
  (``runs/pgdir_top_logic_checks.rst``).
* The repair stage's clock walk reads its path's ends before any swap; before, its closing
  message read a lapsed path object and the timer aborted.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Base top (``top_signoff_15``)
   * - Setup slack, SS
     - +1.3 ps
   * - Hold slack, FF
     - +1.2 ps
   * - Worst slew, SS (limit 320 ps)
     - 313.9 ps
   * - Static drop (limit 1.5%)
     - 1.37% VSS, 1.11% VDD
   * - Port register skew (limit 50 ps)
     - 37.2 ps
   * - Register clock latency, SS
     - 408.1 ps (clk), 446.4 ps (ring_clk)
   * - Power, TT workload
     - 184.7 mW
   * - Mutants caught
     - 27 of 30, 19 of 20
   * - Line and branch coverage
     - 99.8%, 99.1%

Known limits of this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No sign-off check fails. These are the margins and weaknesses that no check fails on:

* Setup and hold at the top close with little margin (+1.3 ps and +1.2 ps), and only after
  threshold-voltage swaps on the routed top. The repair rounds at global route do not
  converge.
* Slew at the top is met with 6.1 ps to spare at ``place9436/A``.
* The top's register clock latency is above the 350 ps aim of the specification's clock
  section.
* The static drop at the top is 1.37% of the 1.5% limit.
* The netlist comparisons are made in functional mode; the scan paths rest on the scan shift
  simulation.
* Paths into and out of the arrays rest on typical-only views with a 10% derate.
* Mutants of the top's draw that survive its bench: three of 30 and one of 20 (the README
  and ``runs/mutant_tests.rst`` say which other benches catch them).
* The detailed route of the top is bounded at eight iterations, and its last markers are
  cleared by listed ECO steps that fit that route only.

The README's open items give each with its run.
