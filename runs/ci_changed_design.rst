CI on the changed design and the top's early run with the slice views
=====================================================================

CI held only the base design to its bench, coverage and mutants, and ran the top's early
sign-off with an empty folder as the slice views. A change to ``rtl/`` that no longer took
``eco/victim_rule.patch``, or that broke the changed victim rule, therefore landed green, and
so did an edit of the top's SDC that left a slice endpoint unconstrained or an exception
matching no path.

``scripts/ci.sh`` now runs ``make -B eco-rtl`` and then ``--only lock,design,bench``,
``--only coverage`` and ``--only mutants`` on ``signoff/pgdir_top_eco.toml`` and
``signoff/pgdir_slice_eco.toml``, as on the base. The changed design's steps count as failed
without running when the patch does not apply. ``make ci-top`` reads the slice's committed
views in ``handoff/base/pgdir_slice``. The changed top has no early run of its own, since its
netlist and SDC are the base top's and its slice views differ from the base ones in delays
only. A patch that fails now removes the patched copy in the Makefile, so that a later
``make`` cannot pass on a half-patched folder.

Failures seen caught
--------------------

Each edit was made in a scratch worktree and taken back:

* ``read_sharers`` renamed in ``rtl/pgdir_slice_sharer.v``: ``eco_rtl`` failed ("1 out of 4
  hunks FAILED") and the changed design's steps were reported as failed without running.
* ``| way_excluded[j]`` taken out of the patch: the changed top's bench failed on
  ``requester_fewest`` and on the contention run with seed 3 ("set is full, but no recall was
  seen"); the base bench does not see it.
* The reset hold false path pointed at ``u_slice_*/rst_n``: with the views the early run failed
  ("1 of 8 exceptions match no path in any mode"), without them it passed with a note.
* ``scan_in`` left without an input delay: with the views the early run also reported 8
  unconstrained endpoints at the slices' ``scan_in`` pins.

Times
-----

Steps at three threads on a machine running a layout build (scratch worktree), and the
whole ``.ci/run`` on a clean clone of commit 7a5c0eb, niced beside the same build:

.. list-table::
   :header-rows: 1

   * - Step
     - Scratch run
     - Clean clone
   * - ``signoff_top_eco_function``
     - 102 s
     - 143 s
   * - ``signoff_slice_eco_function``
     - 133 s
     - 124 s
   * - ``coverage_top_eco``
     - 634 s
     - 647 s (run again on its own, see below)
   * - ``coverage_slice_eco``
     - 757 s
     - 484 s
   * - ``mutants_top_eco``
     - 630 s (27 of 30, 19 of 20)
     - 322 s
   * - ``mutants_slice_eco``
     - 238 s (30 of 30, 20 of 20)
     - 120 s
   * - ``top_early`` with the views
     - 90 to 112 s
     - 98 s

The clean clone's run ended ``17 passed, 1 failed`` in about 60 minutes. The one failure,
``coverage_top_eco``, was not the design's: a sign-off process of an earlier, stopped run of
the same script, which shared the build folder, had written into that step's output folder
("holds files that signoff did not write"). The step run again on its own in the clone passed
(coverage 3 of 3 items). A second clean clone, of commit 5a98e29, ended ``18 passed,
0 failed`` in about 75 minutes beside the same build. CI now takes well over its aim of
20 minutes.
