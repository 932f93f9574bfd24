Tests for the surviving mutants
===============================

The top's first whole sign-off run (``top_signoff_1``) left six mutants alive: 26 of 30
caught in the draw over all modules and 18 of 20 in control logic. The slice's own run
caught every mutant of its draw except one that the command proved equivalent. Each
survivor was applied by hand to a copy of the RTL under ``build/`` and run against all
twelve bench runs, first to see it survive and then against the new tests. Two now fail a
run of the top's bench, one fails the slice's own bench, two fail unit benches of the top's
blocks with stand-in slices, and one cannot change any output, for the reasons worked
through below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 40

   * - Mutant
     - Change
     - Verdict
     - Answer
   * - 9
     - ``u_slice_sw.u_sharer``: bit 2 of way 2's count stuck at 0 in the order compare of
       way 4 against way 2
     - caught
     - ``contention``: victim choice in full sets ordered on each count bit
   * - 97
     - ``g_dispatch[3]``: slot 6 of the channel order written on every send
     - caught
     - ``idle_latency``: lookups followed by one from the other channel to the same slice
   * - 21
     - ``u_slice_nw.u_regs``: ``ECC_CORRECTED`` does not saturate
     - survives at the top, caught by the slice's bench
     - ``pgdir_slice_tb``, run ``counters``, an extra bench of the slice's configuration
   * - 7
     - ``g_dispatch[3]``: the first-credit gate of slice 3 always open
     - survives at the top, caught by a unit bench
     - ``pgdir_first_credit_tb``: stand-in slices, each in turn clearing last
   * - 11
     - ``u_completion.u_channel1``: a wrong channel guess does not cancel the read stage
     - survives at the top, caught by a unit bench
     - ``pgdir_completion_tb``: stand-in slices answering out of order
   * - 109
     - ``u_slice_ne.u_front``: ``~read_history[1]`` stuck at 1 in the read-slot rule
     - equivalent
     - reads never start in adjacent cycles

Victim order (9)
----------------

The mutant shows only when way 4 of slice 3 has the fewest sharers and way 2 holds four
to seven, fewer than four more than way 4. The random counts of the victim sweep in
``contention`` never made that case. A new step
list, ``victim_order_sweep``, runs in every slice with each way in turn as the only way of
one sharer and every other way at 2, 4 or 8 sharers in three rotations, so that every
ordered pair of ways is compared on each of the three count bits. A fourth step ties two
ways at three sharers. Before each miss the LFSR is stepped to the way after the fewest
one, so a way wrongly taken as tied would be recalled instead. With the mutant no way is
the fewest and the slice grants the miss without a recall::

  BENCH FAIL at 44068.500 ns, clk cycle 44069, run contention: miss on channel 1 tag 0x0b56
  for page 0x3f843f8f (slice 3 set 227 tag 0xfe10f): set holds 8 pages and the set is full,
  but no recall was seen

Count bit 0 is exercised only by the tie steps and bit 4 (16 sharers) not at all.

Channel order (97)
------------------

The dispatch keeps the channel of each lookup in flight, so the completion unit can sort a
slice response by a flop. The mutant also writes slot 6 on every send, so a lookup in
slot 6 takes the channel of the next lookup sent to its slice. The completion unit sees
the wrong guess a cycle later and recovers, and the only trace at the ports is a late
completion. The isolated lookups of ``idle_latency`` never have a second lookup in flight,
so they never showed it. The run now also sends, for each slice and channel, eight pairs
and one single lookup, each pair a measured lookup and one from the other channel to the
same slice one to three cycles later. The first lookup of every pair lands once in each
of the eight slots and must complete in 11 cycles::

  BENCH FAIL at 4883.000 ns, clk cycle 4883, run idle_latency: a lookup followed by another
  to its slice took 14 cycles from request to completion, the limit is 11

The pairs are reported apart and do not enter ``idle_latency_cycles``. All 64 take 11
cycles on the design.

ECC counter saturation (21)
---------------------------

Each count of ``ECC_CORRECTED`` needs its own ``ECC_INJECT`` write, because the lookup
that finds a single error writes the corrected word back. Saturating the counter from the
top's ports takes 65,535 ring writes, and a register access was measured at 28
``ring_clk`` cycles (112 ns) in ``reset_ring``. That is about 7.3 ms of simulated time, or
some 50 s of run time at the bench's speed, against 40 s for all runs together.

The slice's own bench (``tb/pgdir_slice_tb.sv``) drives the slice's register chain at
``clk``. A write frame takes seven cycles, and each lookup is sent in the fifth cycle of
the frame that arms the next error, so one corrected lookup costs seven cycles. The run
saturates ``ECC_CORRECTED`` in 65,537 lookups and ``ECC_UNCORRECTED`` in 65,538 lookups of
a set with a double error, checks that each holds at 0xFFFF and clears on a write, and
checks the credits, the order and status of every response and every response frame. It
takes 4.8 s. With the mutant::

  ECC_CORRECTED reads 0xfffe after 65534 corrected lookups
  ECC_CORRECTED reads 0xffff after 65535 corrected lookups
  BENCH FAIL at 459161.000 ns, clk cycle 459161, run counters: register 0x08 reads
  0x00000001, expected 0x0000ffff under mask 0x0000ffff

The bench is an ``[[extra_bench]]`` of the slice's configuration, so it counts in the
slice's mutant and coverage checks but not at a release. The slice's mutant run built it
and passed it on the design, once as built and once from random register contents, and
none of the 50 mutants of the slice's draw needed it. The top's configuration cannot
use it: the command flattens the whole top, slices included, for its mutants and accepts
only benches of ``pgdir_top``. Mutant 21 therefore stays a survivor of the top's draw.

First-credit gate (7)
---------------------

``credit_seen`` of a dispatch feeds only ``slices_ready``, the AND of all four, which opens
the request ports after reset. The four slices are one module with the same inputs during
the clear, so their first ``lkp_credit`` pulses fall in one cycle, and with slice 3's gate
stuck open ``slices_ready`` still rises when slices 0 to 2 set it. No run of the whole top
can tell, and the command's equivalence proof on the flattened top ended without a result.
A copy of the RTL with a print at each ``credit_seen`` rise showed the four first credits
in one cycle in each of the 77 reset releases of the twelve runs.

The rule does not rest on the slices agreeing: the request ports stay low until every slice
has cleared its arrays (Palletjack-DIR interface, section Resets), and a slice sends its
first credits only after the clear. ``tb/unit/pgdir_first_credit_tb.sv`` runs ``pgdir_top``
with a stand-in slice (``tb/unit/pgdir_slice_stand_in.sv``) whose clear length is set per
instance during reset. Over 23 core resets, most in mid-traffic, each slice in turn clears
last by 1, 5 and 60 cycles and first, and the other lengths are staggered and random.
Requests are offered from the first cycle after each release. Both ready ports must stay low
until the last first credit and rise within 8 cycles of it (3 on the design), no lookup may
reach a slice without a credit, and every completion is checked against its request::

  first_credit: failure at 3959.500 ns, clk cycle 3960, round u_slice_sw_late_5: req0_ready
  is 1 265 cycles after the reset release, before every slice gave its first credit; first
  credits: u_slice_nw 262 u_slice_ne 262 u_slice_se 262 u_slice_sw none

A lag of one cycle does not show the mutant, since the ports open three cycles after the
last credit. The bench replaces the slice module, so the command cannot take it as a bench
of ``pgdir_top`` and mutant 7 stays a survivor of the top's draw. It does not exercise the
ring, snoops or the real slice's clear.

Completion channel recovery (11)
--------------------------------

The channel guess ``order_channel[order_read]`` is the channel of the oldest lookup in flight
to a slice. It is right whenever the slice answers in the order in which it took its
lookups, as it must (Palletjack-DIR interface, section Slice ports), so no run of the whole
top makes it wrong: a copy of the RTL that printed every wrong guess printed none over the
104,339 completions of the twelve runs.

The recovery is there for a slice that breaks that order. ``tb/unit/pgdir_completion_tb.sv``
drives ``pgdir_top_completion`` with the payload arrays, a stand-in table with one live
transaction per set, a stand-in dispatch that registers responses and guesses as the
dispatch does, a stand-in snoop engine, and four stand-in slices that answer their ready
lookups in random order. It runs with slices in order and out of order, with snoops, format
errors and either channel stalled, across a mid-traffic reset, and ends with 16 pairs in
which the later of two lookups to one slice, from the other channel, is answered first.
Every completion must leave on its request's channel with the word of the interface guide,
after its response or last snoop and only once, and free its entry within four cycles of
acceptance. The run fails unless each channel began to read at least 20 wrongly guessed
responses (159 and 215 on the design)::

  completion: failure at 437.500 ns, clk cycle 438, phase out_of_order: completion
  0x3134983d001200bf on channel 1 matches no outstanding request of that channel

The stand-in slices break the slice's order rule on purpose, so the bench shows that the
recovery works, not a case of the assembled design. The dispatch is a model there, not
``pgdir_top_dispatch``. Mutant 11 stays a survivor of the top's draw for the same reason as
mutant 7.

Both benches run in ``scripts/unit_bench.sh`` (``make unit-bench``, and a step of CI) in
about 17 s. With ``--mutant`` the script makes each mutant in a copy of the RTL, at its one
instance only, and fails unless the bench fails there; a bench log without its PASS line
fails the script as well.

Read-slot rule (109)
--------------------

``read_history[k]`` marks a read that started k+1 cycles ago, and a read needs
``~read_history[0]``, so reads never start in adjacent cycles. ``read_history[2]`` and
``read_history[1]`` mark reads three and two cycles ago, which are adjacent, so the two are
never set together and ``~read_history[1]`` is high whenever the term it guards matters.

The invariant ``!(read_history[2] & read_history[1])`` was proved on ``pgdir_slice_front``
alone, with every input free after one reset cycle, by SBY with ``abc pdr`` and by
k-induction on ``smtbmc z3`` (depth 12). With ``~read_history[0]`` taken out of
``slot_free``, ``abc pdr`` gave a counterexample at step 261, just after the 256-cycle
clear. This proof was run once and is not kept in the repository.

Pipeline model sizes
--------------------

The pipeline model's default size cannot run a slice out of credits, fill the table while
a set is free, let two slices answer in one cycle or send two snoops for one transaction.
``scripts/run_models.sh`` now also checks it at four other sizes, each changing one or two
constants, and covers at the end of the model show that each size reaches its case (a
cover not reached fails the run). Run with ``MODEL_THREADS=2``:

.. list-table::
   :header-rows: 1

   * - Run
     - Constants
     - States
     - Time
   * - ``pgdir_messages``
     -
     - 1,406,894
     - 61 s
   * - ``pgdir_pipeline``
     -
     - 744,856
     - 102 s
   * - ``pgdir_pipeline_two_slices``
     - ``SLICE_COUNT`` 2, ``SET_COUNT`` 1
     - 1,033,104
     - 145 s
   * - ``pgdir_pipeline_one_credit``
     - ``SLICE_CREDITS`` 1
     - 564,344
     - 75 s
   * - ``pgdir_pipeline_one_entry``
     - ``ENTRY_COUNT`` 1
     - 62,280
     - 5 s
   * - ``pgdir_pipeline_two_snoops``
     - ``SNOOP_COUNT`` 2
     - 1,342,232
     - 247 s

As a bad input, the dispatch's credit test was taken out of a copy of the model. The
default size passed it (744,856 states, no error), because two entries never use up three
credits. The one-credit size stopped at 133 states::

  integer overflow in subtraction in expression (next.ports[s].credits - 1) within rule "clock"

The sizes were not combined. Two slices of two sets each, the smallest size with both a
second slice and two lookups for one slice, was stopped at 300 s with more than 1.5
million states explored on each thread and 326,472 still queued on one. Two slices of one
set with one credit finished in 132 s but failed its credit cover, because one set per
slice allows only one lookup in a slice. These cases are left to the bench runs that the
specification names.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - top mutants, all modules
     - 26 of 30
     - 27 of 30
   * - top mutants, control logic
     - 18 of 20
     - 19 of 20
   * - slice mutants, all modules
     - 30 of 30
     - 30 of 30
   * - slice mutants, control logic
     - 20 of 20
     - 20 of 20
   * - ``lookups_per_kcycle``
     - 2000
     - 2000
   * - ``idle_latency_cycles``
     - 11
     - 11
   * - RTL bench time, twelve runs (s)
     - 5.5
     - 5.1

The figures before come from the run record "Top sign-off, first whole run" and from the
slice's latest whole run, whose report under ``build/signoff/pgdir_slice`` is not kept.
Those after come from ``signoff run
signoff/pgdir_top.toml --only bench,mutants -j 2`` and the same with
``signoff/pgdir_slice.toml``, both on the RTL frozen at ``f3e2b7e`` with the new tests.

Not done
--------

Coverage, gate-level simulation and the release bars were not run with the new tests.
On two threads the two-snoop size takes 247 s of the 300 s limit, so a loaded machine can
push it over. Mutant 21 remains a survivor of the top's draw. The victim order steps leave count bit 4
unexercised. Mutants 7 and 11 are caught by unit benches that the command does not count, so
both remain survivors of the top's draw. The unit benches run one seed each, with Icarus
only, and their 8-cycle opening bound and 4-cycle freeing bound are the benches' own.
