Top at 952 ps, attempt 1: the key match and the replay head
===========================================================

The first attempt at the 1.05 GHz grade cuts the two worst path groups of release 1.0 at
their cause in the RTL: the replay head's choice of the match port's source ahead of the
set match, and the park decision that wrote the 64 waiting keys, their clock gate and the
replay arrays in the same cycle. It was judged at the clock stage and at the global route,
and it did not get past the global route, which overflowed by a few tracks in the channels
beside the replay arrays. The attempt's changes are kept as a patch (last section).

Starting point
--------------

Release 1.0 at 1.0 GHz (``runs/pgdir_top_route_9.rst``). On the global route after the
repair rounds (``top_grt_14``) the worst paths started at ``u_replay.head_q_valid`` (537
endpoints into ``u_replay.slot_key``, -66.6 ps), launched at 481.5 ps and captured at
388.9 ps at SS. The key-match loop from the input registers back into their enable came
next. At 952 ps every path loses 48 ps.

Changes
-------

Each change was reviewed by a reviewer who had no part in it and read only the
requirements and the specification. The reviews ran beside the benches and the first
layout runs, and their findings are below.

* A. Transaction table: the two channels' keys and the replay head's key are each compared
  with the 32 stored keys side by side, and each match port then takes the result of its
  source. The head's choice no longer runs ahead of the compare.
* B. Replay queue: a park first wrote everything one cycle later from new registers
  (106 flops). Its global route overflowed 28 times (below). The narrowed form, B2, holds
  only the park bits, both channels' keys and the slot number, and writes the 64 waiting
  keys and their valid bits one cycle after the park. The arrays, the tail and the counts
  still move with the park, so the replay head is reached as before. Each channel is also
  compared with the held keys.
* C. Ingress: the skid register is loaded on every transfer behind a held request, so its
  clock gate's enable no longer waits for the consume decision.

The bench and the mutants were run after each synthesis (``signoff run --only
design,bench`` and ``--only mutants``):

.. list-table::
   :header-rows: 1

   * - RTL
     - cells from synthesis
     - bench (lookups, random, idle latency)
     - mutants
   * - release 1.0 at 1.0 GHz (``top_synth_9``)
     - 38,219
     - 2,000, 1,493, 11
     - 27 of 30, 19 of 20
   * - A, B and C at 952 ps
     - 39,439
     - 2,000, 1,532, 11
     - 27 of 30, 19 of 20
   * - A, B2 and C at 952 ps, with the case ``replay_held_park``
     - 39,207
     - 2,000, 1,493, 11
     - 27 of 30, 19 of 20

The directed case ``replay_held_park`` was added for the review's finding SG-R2: a request
parks in the cycle in which its set's entry is freed, and a request for the same page
follows on the other channel one cycle later. It passes on both designs and on release
1.0's RTL, and it fails (``unexpected snoop``) on a copy of the RTL whose channels are not
compared with the held keys. The pipeline model holds each park a cycle and gained an
order check; with the held compare taken out it gives a counterexample of 13 cycles.

Results
-------

Figures at SS from the flow's own reports, 952 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - A, B and C
     - A, B2 and C
   * - placement, ideal clocks (ps)
     - +1.4 (``top_place_21``)
     - +1.7 (``top_place_22``)
   * - clock stage, tree before repair (ps)
     - -88.9 (``top_clock_12``)
     - -153.1 (``top_clock_13``)
   * - clock stage after its repair (ps, ps)
     - -54.7, -119.1
     - -31.2, -100.4
   * - global route before repair (ps, ns)
     - -218.5, -56.0 (``top_grt_17``)
     - -201.5, -53.2 (``top_grt_18``)
   * - global route overflow
     - 28, at x 181.8 to 188.1 um and x 7.4 to 8.0 um
     - 3, at x 165.3 to 165.9 um, y 106.6 to 107.7 um

Both global routes stopped before repair, since the stage does not repair on a route with
overflow. The overflow lay in single gcell columns of the channels above and below the
replay arrays (x 159.7 to 188.4 um, y 116.7 to 144.7 um), which carry every horizontal
wire that crosses the arrays' columns, and for A, B and C also beside the passing bus's
west stage, where route pass 9 had overflowed once before.

At the clock stage of A, B2 and C the replay head no longer starts any failing path. A
session of its own on ``4_cts.odb`` (constraints read again after the parasitics) listed:

::

  -136.8 req0_data[76] -> u_ingress0.format_error_q
   -12.7 u_snoop.wanted[2] -> u_snoop.current_page[17]
    -4.6 u_ingress1.main_data[39] -> u_replay.u_bank0.u_macro/wdata_in[46]

The first is a request input behind two HB4xp67 hold buffers (245 ps) on the pin's stem,
which also feeds the skid register, whose gated clock is later than the input register's.
The global route before repair then read:

::

  -201.5 req0_data[76] -> u_ingress0.format_error_q
  -138.4 u_ingress1.main_data[35] -> u_replay.u_bank0.u_macro (wdata_in[50])
   -69.4 u_replay.slot_key[623] -> u_replay.slot_key[590] (a scan path, free in the flow)
   -49.6 u_pass_bus.stage_middle_data[125] -> u_pass_bus.stage_east_data[125]

The array path runs from a key-match input register clocked at 543.9 ps, through the
compare, the park decision and the lane select into the even array's write data, captured
at the array's clock at 400.9 ps: 143 ps of the miss is skew and the rest is depth. That is
the review's finding SG-R9: B2 left the arrays' write pins on the park decision.

Findings of the reviews
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 42

   * - Case
     - Finding
     - Severity
     - Outcome
   * - SG-R1
     - The match must see the entry chosen in the cycle before.
     - serious if the stored key is written late
     - The table writes the key of a chosen entry at the end of the cycle in which it is
       chosen, so the next cycle's compare sees it. ``dr1_same_page`` passes.
   * - SG-R2
     - No test names the cycle that needs the compare against the held parks.
     - moderate
     - Case ``replay_held_park`` and the model's order check (above).
   * - SG-R3
     - The held compare sits on the consume loop.
     - minor
     - It joins the last OR stage; the loop did not lead the failing paths at the clock
       stage.
   * - SG-R4
     - Two parks in one cycle are written channel 0 first.
     - minor
     - Unchanged from release 1.0: the younger of two requests for one set waits, so two
       parks in one cycle are never of one set except behind channel 0.
   * - SG-R5
     - The head's result might exist twice.
     - minor
     - It is computed once and read by both ports; mutants 27 of 30 and 19 of 20.
   * - SG-R6
     - The cells added are not counted.
     - minor
     - Counted in the table above.
   * - SG-R7
     - With B2 the head must never read the waiting keys or valid bits.
     - serious if it did
     - The head and the prefetch read only the arrays and the unread count and pointers.
   * - SG-R8
     - The specification and the model described the withdrawn B.
     - moderate
     - The specification was rewritten for B2; the model's held stage also delays the head,
       which B2 does not.
   * - SG-R9
     - B2 leaves the arrays' write pins on the park decision.
     - minor
     - Shown by the global route (-138.4 ps); taken up in attempt 2.

Left open
---------

* The global route overflow in the replay arrays' channels (both designs).
* The request inputs' hold buffers on the stem that the skid register shares.
* The array write path of B2.
* The route stage's repair rounds, the detailed route and the routed top's ECO were not
  reached, so the new ECO stage (markers read from the route, no edit list) is untested
  on a route.

Branch
------

The attempt's changes are kept as ``runs/pgdir_top_grade_1.patch``, written by ``git diff``
from the release line to the branch and applied with ``git apply``. It holds A, B2 and C,
the directed case, the model and the specification's paragraph, the top's SDC, synthesis
and design files at 952 ps, and the routed top's ECO stage that reads the markers left by
the stack ECO from the route and routes their nets again with the slew stage's nets, in
place of the edit list written for route pass 9 (untested on a route). It was not merged,
because its whole runs were not reached.
