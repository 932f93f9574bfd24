Top at 952 ps, attempt 2: less logic, ungated skid registers and parks from the allocation registers
======================================================================================================

The second attempt at the 1.05 GHz grade starts from attempt 1 (``runs/pgdir_top_grade_1.rst``)
and takes up what its global route showed: a top of 39,200 cells in a spine whose channels
beside the replay arrays overflowed, request inputs behind hold buffers that only the gated
skid register needed, and the replay arrays' write pins still on the park decision. It was
judged at the clock stage and at the global route, in four runs, and it did not get past the
global route. The branch is kept as ``runs/pgdir_top_grade_2.patch`` (last section).

Changes
-------

Area. The top's RTL carried more logic than its function needs. Each unit was synthesized
alone before and after, and the twelve bench runs were traced port by port and cycle by
cycle against attempt 1 (identical):

.. list-table::
   :header-rows: 1
   :widths: 35 50 15

   * - Unit
     - Change
     - Cells saved (whole top)
   * - back-invalidation
     - Each entry's snoop fields load on a clock gated by that entry's write, in place of one
       gate and a hold multiplexer on each of the 1,184 field flops.
     - 2,073
   * - back-invalidation
     - The picked entry's fields are read through the rotation's one-hot pick, not a binary
       32:1 multiplexer.
     - 2,035
   * - passing bus
     - The middle stage holds the inverted bits, so each stage loads the previous stage's
       inverted output and needs no inverter behind each flop.
     - 1,588
   * - completion
     - The reads of an entry's status, key and channel use decoded selects.
     - 910
   * - completion, back-invalidation
     - Each rotation keeps the last pick's index (reset to 31) instead of a 32-bit mask.
     - 705
   * - ingress
     - The skid register keeps the 53 bits in use and the result of the format check of the
       other 43.
     - 267

Together they took the synthesized top from 39,439 to 33,484 cells (``top_synth_12``).

Skid register. The request inputs of attempt 1 failed at the clock stage behind hold buffers
(``req0_data[76]`` into ``u_ingress0.format_error_q``, -136.8 ps behind two HB4xp67 of 245 ps
in all). Hold did not need them on that path: the stem also fed the skid register, whose
gated clock came later than the input register's. The skid register now loads on the input
register's own clock while it is empty and holds once it keeps a request, so no clock gate
remains in the ingress (``top_synth_13``). Its global route shows no request input among the
worst paths.

Parks from the allocation registers (B3). B2 of attempt 1 left the replay arrays' write pins
on the park decision (``top_grt_18``, -138.4 ps). B3 writes a parked request's array word,
waiting key and valid bit, and moves the tail and the unread count, one cycle after the
park. A parked request held its channel's match port, so the transaction table's allocation
registers, which load each port's key and fields every cycle, hold it in that cycle, and the
queue writes it from them: only the two park bits are new flops. The queue room still moves
in the park cycle, each channel is compared with the held parks, and a parked request reaches
the replay head one cycle later than before when it would otherwise be fetched in the cycle
after its park.

Placement. Routability-driven global placement (``top_place_25``), and later a cell density
held to 40% in the channels above and below the replay arrays (``top_place_28``), for the
overflow of every global route so far in those channels.

Bench and mutants, run after each synthesis:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells from synthesis
     - bench (lookups, random, idle latency)
     - mutants
   * - area changes on attempt 1 (``top_synth_12``)
     - 33,484
     - 2,000, 1,493, 11
     - 27 of 30, 20 of 20
   * - and the ungated skid register (``top_synth_13``)
     - 33,304
     - 2,000, 1,493, 11
     - 27 of 30, 20 of 20
   * - and B3
     - 33,251
     - 2,000, 1,532, 11
     - 27 of 30, 20 of 20

The control mutant that survived in release 1.0 and attempt 1 (``u_slice_ne.u_front.slot_free``)
is caught in these runs; the three survivors of the first draw are those of release 1.0.

Results
-------

Figures at SS from the flow's own reports, 952 ps. The clock stage's hold is the one its func
session reads before the shift session's repair.

.. list-table::
   :header-rows: 1

   * - Run
     - placement (ps)
     - clock stage (ps; ns)
     - global route before repair (ps; ns)
     - overflow
   * - area, B2 (``top_place_23``, ``top_clock_14``)
     - +3.5
     - -3.7; -0.01
     - stopped for the skid change
     -
   * - and the skid register (``top_place_24`` to ``top_grt_19``)
     - -0.1
     - -13.0; -0.01
     - -247.9; -65.6
     - 7
   * - and B3, routability-driven placement (``top_place_25`` to ``top_grt_20``)
     - -1.6
     - +0.1; 0.0
     - -282.9; -73.4
     - 1,004
   * - and B3, channel density held to 40% (``top_place_28`` to ``top_grt_22``)
     - -0.2
     - -4.1; -0.004
     - not reached (below)
     - not settled

For comparison, release 1.0's RTL at 952 ps with the same flow (runs ``top_place_26``,
``top_clock_17`` and ``top_grt_21``, 38,219 cells from synthesis) read -2.2 ps at placement,
-33.3 ps at the clock stage and -152.8 ps (-115.3 ns) on its global route before repair, with
no overflow. Its worst paths were release 1.0's: ``u_replay.head_q_valid`` into
``u_replay.slot_key`` and into the skid registers' clock gate enables. Its repair rounds
started at -142.8, -114.9 and -116.2 ps (the third gained less than 1 ps and ended them), and
the settle round left -108.4 ps (-80.2 ns) with hold +10.1 ps and no overflow, from
``u_table.head_blocked`` into ``u_replay.slot_key`` and the skid gates' enables: the head's
choice of the match source that attempt 1 takes off these paths. Release 1.0 read -66.6 ps
at the same stage at 1,000 ps (``top_grt_14``).

The pictures show the placement by unit of ``top_place_28``
(``runs/pgdir_top_grade_2_units.png``) and the congestion map of the global route of
``top_grt_19`` (``runs/pgdir_top_grade_2_congestion.png``, worst 102.9% in six bins), whose
dark columns above and below the replay arrays are the overflow.

The clock stage of the B3 run met 952 ps on placement estimates with no failing endpoint, the
only run at 952 ps to do so. Its global route, however, overflowed in 1,004 places around
the replay arrays (x 160 to 190 um), most of them on M6, and read -282.9 ps there from the
input registers into the waiting count. Why the routability-driven placement overflowed so
much more was not analysed, and it is not carried on.

The run with the channels held to 40% (``top_place_28``) placed no cell in the channels at
all, apart from the tap columns left out of the blockages (picture
``runs/pgdir_top_grade_2_units.png``), and still met the clock stage within 4.1 ps. A first
start of it (``top_place_27``) stopped in placement (DPL-0033), since the placement check
counted the 58 taps and end caps under the blockages as out of rows. With the channels empty,
its global route still did not settle: after its 30 congestion iterations the router took the
trunk rule off ``clk_trunk_split15173`` and began again, then off ``clk_trunk_115172``, and it
was still iterating 40 minutes after the route began when this record was written. The
channels' overflow is therefore not made by the cells placed in them but by the wires that
cross the replay arrays' columns. Release 1.0's RTL routes them at 952 ps without overflow,
so this attempt's changes add crossing wires there: the table's allocation registers now
drive the arrays' write pins from the west of the arrays, and the table compares three
keys instead of two. A first reading of the nets named in the seven overflowing gcells of ``top_grt_19``, by the
registers and ports that each net joins, found 140 nets: 49 join registers of the passing
bus, 15 the replay queue's, 3 the table's and 63 only cells that flat synthesis left
unnamed (6 names were not found in the database). The passing bus's 528 wires from its
middle stage to its east stage cross the replay arrays' columns, so the channels carry them
beside the queue's own nets, and the next attempt should weigh that crossing (its layers
over the arrays, or the arrays' place) against the units' nets before it moves anything.

Findings of the reviews
-----------------------

The area changes and B3 were each reviewed by a reviewer who had no part in them and read
only the requirements and the specification. The reviews ran beside the benches and the
first layout runs. The skid register's change was not reviewed on its own: its contents are
read only while its valid bit is set, as for change C of attempt 1, which the first review
found sound.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 42

   * - Case
     - Finding
     - Severity
     - Outcome
   * - SG-A1
     - If an entry's hosts still to snoop were rewritten on each send, per-entry gates without
       hold multiplexers would also reload kind and tag from another entry's response.
     - serious if so
     - The per-entry fields load only on that entry's response write; the hosts still to
       snoop of the entry being sent are kept in the send register. ``snoops`` passes.
   * - SG-A2
     - The per-entry gates must open in scan shift and must not leave stale fields after a
       reset.
     - moderate
     - Each gate is the clock-gate wrapper with ``scan_en`` on its test enable. The fields
       take no reset, as before, and a field is read only for an entry that a response has
       written since reset.
   * - SG-A3
     - The top stays over its estimate after the change.
     - moderate
     - The size check's limit is met; the counts are in the tables above.
   * - SG-A4
     - The skid register's format result must cover opcode 3, and the half compare must stay
       after the input register.
     - minor
     - Both hold: the check on the input word includes opcode 3, and the half is compared
       after the input register.
   * - SG-A5
     - An odd number of inversions stays at one end of the passing bus.
     - minor
     - The east stage's output still needs one inverter a bit; the saving in the table is
       the whole top's count from synthesis, and the placed count was not taken.
   * - SG-R10
     - B3: the fetch must not follow the waiting count.
     - serious if it did
     - The fetch and the head follow the unread count and the pointers only.
   * - SG-R11
     - B3: a slot's valid bit must stay set until its request moves into the head.
     - moderate if not
     - It is cleared when the request moves into the head.
   * - SG-R12
     - B3 needs the allocation registers to load every cycle and a channel to park only when
       it holds its port, with its format and half checks passed.
     - serious if not
     - Both hold in the table: the allocation registers have no load enable, and a park
       needs the channel on its port and no format error.
   * - SG-R13
     - The head is reached one cycle later whenever the parked request would otherwise be
       fetched in the cycle after its park.
     - minor
     - The specification says so.

Left open
---------

* The overflow in the channels beside the replay arrays, which every run of both attempts
  showed and release 1.0's RTL does not.
* The route stage's repair rounds, the detailed route and the routed top's ECO were not
  reached by this attempt, so the ECO stage that reads its markers from the route is still
  untested on a route.
* The grid change of ``runs/pgdir_top_grid_1.rst`` is not in these runs.

Branch
------

``runs/pgdir_top_grade_2.patch`` is written by ``git diff`` from the release line to the
branch of this attempt, as run in ``top_place_28``, with the specification's notes on the
per-entry snoop gates and the passing bus's inverted middle stage. It was not merged, because its whole
runs were not reached.
