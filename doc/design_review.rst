Palletjack-DIR design review
============================

The plan was reviewed twice against the requirements before design work started. Each
finding was worked through as a concrete failing case, and the plan was fixed where the
table says so. The first review gave DR-1 to DR-11, and the second gave R2-1 to R2-5.
The fixes are part of the specification (Palletjack-DIR specification), and each row
names the bench run, directed case, model or run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 10 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two requests for one page, on both channels in one cycle or on one channel in
       adjacent cycles, both took entries, because the second was matched before the
       first entry was written. Both hosts became owners.
     - serious
     - The match sees all entries allocated in earlier cycles, and channel 1 is compared
       with channel 0 in the same cycle.
     - ``cases`` (``dr1_same_page``), ``pgdir_pipeline``
   * - DR-2
     - The victim page was locked only when the response reached the top. A request for
       the victim in the ten cycles before that missed and was granted without a snoop
       while the victim's sharers still held the page.
     - serious
     - Lock by slice and set (page bits 9:0), one live transaction per set, which covers
       the victim from acceptance.
     - ``cases`` (``dr2_victim_window``), ``pgdir_pipeline``
   * - DR-3
     - A second miss in a full set could evict the page that the first miss had just
       installed with one sharer, before its grant. The first host was then granted a
       page that the directory no longer listed.
     - serious
     - The set lock of DR-2 keeps a second lookup out of the set while a transaction in
       it is live.
     - ``cases`` (``dr3_full_set``), ``pgdir_pipeline``
   * - DR-4
     - A fixed even and odd read phase made an idle lookup that arrived in an odd cycle
       take 12 cycles, and left two of four slices out of phase under the rotating
       interleave (1,667 lookups per 1,000 cycles with a two-entry queue).
     - serious
     - A read may start in any cycle when the slice is idle. The slice queue has three
       entries and three credits for the six-cycle credit loop.
     - ``idle_latency``, ``workload``
   * - DR-5
     - Snoop response counts in a 1R1W array lost back-to-back responses, because a read
       at the edge of the previous write returns the old count. The transaction did not
       complete and its set stayed locked.
     - serious
     - Response counts, sharers still to snoop and the victim tag are kept in flops.
     - ``cases`` (``dr5_many_sharers``), ``snoops``
   * - DR-6
     - Around a core reset, credits returned just after reset were dropped and the top
       stopped snooping, and responses to snoops sent before the reset were counted
       against a new transaction in the same entry. With synchronous assertion, ready
       accepted requests for two or three cycles that the reset then erased.
     - serious
     - The east-edge partners reset with ``rst_n``, the credit count resets to the
       receiver's depth of 8, the reset synchronizers assert asynchronously and the
       passing bus takes no reset. Each reset's effect and minimum length are specified.
     - ``reset_core``, ``reset_both``
   * - DR-7
     - The locked cell counts are twice the estimates of the requirements, so the size
       check allows three times the estimate.
     - serious as reported
     - None. The sizes are estimates and synthesis settings alone move the count by
       half, so the locked figure is a ceiling. Each level's count is reported against
       24,000 and 16,000, and the ways parameter is set from it.
     - synthesis record in ``runs/``
   * - DR-8
     - With the table full, channel 0 took each freed entry and channel 1 starved.
     - moderate
     - The replay head, channel 0 and channel 1 take turns in rotation.
     - ``contention``
   * - DR-9
     - A set interlock in the slice without a bypass lost about 1.2% of slots with random
       pages, which is below the throughput target.
     - moderate
     - The set lock in the top removes same-set lookups from the slice. The target is
       measured on the rotating interleave over consecutive pages, and the random-page
       rate is reported for information.
     - ``workload`` (``lookups_per_kcycle`` and ``random_lookups_per_kcycle``)
   * - DR-10
     - A half-and-half split of the boundary left no room for the 30 ps skew, and the
       register chain ran from slice to slice through about 134 um of top wire with no
       register, 80 ps short.
     - moderate
     - The slice takes 400 ps on each side, and the top registers the chain between
       every two slices.
     - flat timing run, slice port budgets
   * - DR-11
     - A completion that needed no snoop had no source for its request tag and channel.
     - moderate
     - The request fields are kept in the payload arrays, one array per channel, and read
       back for the completion.
     - all bench runs (tag and host checked on each completion)
   * - R2-1
     - Host 1 is granted page P without a snoop, but its completion waits while
       ``cpl0_ready`` is low and its entry is already free. Host 2's waiting request then
       snoops host 1, which answers that it holds nothing, and both hosts end up owning P.
     - serious
     - The entry and its set lock are freed only when the completion is accepted. The
       cluster delivers a completion to its host before any later snoop.
     - ``snoops`` (grant held by ``cpl0_ready`` low), ``pgdir_messages``
   * - R2-2
     - A slice that reads in cycles 0 and 3, with lookups every two cycles after that,
       is locked at reads in 6, 9, 12 and so on. Four such slices give 1.33 lookups per
       cycle, while a workload that starts evenly spaced from idle still measures 2.0.
     - serious
     - While any write is pending, a read starts only an even number of cycles after
       the previous read. With no write pending a read may start in any cycle.
     - ``workload`` (``slice_lookups_per_kcycle``), ``pgdir_pipeline``
   * - R2-3
     - With a FIFO empty and both pointers at 5, a reset of one domain clears its
       pointer at once. The far side can see pointer 0 one edge before the clear
       arrives, take the FIFO for not empty and pass a stale byte on.
     - serious
     - Reads and writes of both FIFOs stop and the far side acknowledges through a
       synchronizer before the pointers clear. Both sides are released after both are
       clear, and the minimum reset lengths include this.
     - ``reset_ring``, ``reset_both``
   * - R2-4
     - A ring reset after two bytes of a register write have reached the core-side
       nodes leaves them waiting for the rest. They take the first bytes of the next
       frame as the missing ones, a register gets a wrong value and later frames are
       misaligned.
     - serious
     - The ring stop collects whole frames in both directions. The core-side chain
       carries a frame as six consecutive bytes with idle cycles between, a node drops a
       partial frame at an idle cycle, and both resets drop partial frames.
     - ``reset_ring``, ``registers``
   * - R2-5
     - With random pages at two per cycle and one snoop taking 300 cycles, the 64
       shared counters of page bits 7:2 park new requests for free sets. The queue fills
       after about 125 cycles and each channel stops at its next request that must
       wait.
     - serious
     - The 10-bit slice and set key of each waiting request is kept in flops, and new
       requests are compared with those keys. About 18 requests are then waiting after
       300 cycles.
     - ``backpressure`` (slow snoop with random pages)

The first review also checked the following and found them sound: the 32-bit way word
(26 data bits and 6 check bits), writing whole set words without a write mask, the SRAM
read into the ECC stage (about 0.55 ns of 0.97 ns), the spine's track count, the pin
counts of the east and west edges, the split of the drop budget, and the locked periods,
uncertainties, port budgets, layers and goals.

Speed grade review
------------------

The plan of the 1.05 GHz speed grade (release 1.1) was reviewed once against the
requirements, the plan and the records of release 1.0, and the plan was fixed where the
table says so. Each RTL change made for the grade is reviewed on its own before it is
merged, and its findings are kept in the run record of its attempt.

.. list-table::
   :header-rows: 1
   :widths: 7 33 10 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - A shorter clock trunk does not reach the worst path of release 1.0
       (``u_replay.head_q_valid`` into ``u_replay.slot_key``, launched at 481.5 ps and
       captured at 388.9 ps at SS with 28.4 ps of common-path credit). About 284 ps of the
       tree is shared, so the 64 ps of skew lies in the branches below the split, and a
       lower trunk also moves the slices' registers against the boundary limit.
     - serious
     - The grade works on the launch-to-capture skew and the depth of the replay head and
       key-match paths, judged at the clock stage, and keeps the boundary within 30 ps.
     - clock stage records of the grade's attempts; flat timing at 952 ps (not yet run)
   * - SG-2
     - The locked bench runs ``ring_clk`` at four core periods. At 952 ps it runs the ring
       at 3.808 ns, 4.8% faster than a 4.0 ns SDC, and sign-off runs each clock at its
       stated period within 1%, so the top cannot pass.
     - serious
     - The SDC and the design files time ``ring_clk`` at 3,808 ps in func. The ring ports
       keep their 1.6 ns budget.
     - bench runs of the grade's attempts at 952 ps; a whole top run at 952 ps (not yet run)
   * - SG-3
     - Setting 952 ps in the slice's flow lays the released slice out again and moves the
       late change onto a new base, whose hold at FF (+4.9 ps) must then be shown again in
       four contexts, though the slice meets 952 ps with about 80 ps to spare.
     - moderate
     - The slice's flow stages keep reading the 1,000 ps clock of release 1.0, and
       sign-off, the views and the top read 952 ps. The slice keeps 400 ps inside its pins
       at either period. A rebuild from a clean build folder gave the release's slice and
       changed slice views byte for byte.
     - ``slice_signoff_11``, ``slice_eco_6``
   * - SG-4
     - No cycle or mutant is left to spend: idle latency is 11 of 11 cycles, throughput
       2,000 of 1,995, the credit loop six cycles against a three-entry queue, and the top's
       mutants 27 of 30 against 26. A register in the key-match loop halves a channel's
       rate, and duplicated compare logic leaves survivors that the locked bench cannot
       answer.
     - serious
     - Changes cut logic depth within the cycle and add no register on the lookup path, the
       consume loop or the credit loop. Each RTL change runs the bench and the mutants
       right after its synthesis.
     - ``signoff run --only bench,mutants`` of each attempt (run records); ``idle_latency``
       and ``workload``
   * - SG-5
     - The period goal reads the SDC's first clock, so a pending row for it passes once the
       SDC says 952 ps and a miss then stands under setup. The changed design needs rows of
       its own, and attempts made on the main line could leave it unsigned at 1.0 GHz too.
     - serious
     - A period row for each of the four configurations, removed once its SDC says 952 ps.
       Attempts are made on branches and merged only when whole runs at both levels show
       nothing open but the grade.
     - ``signoff lock``; the slices' whole runs at 952 ps

Ring stop reset review
----------------------

The mend of the ring stop's reset handshake was reviewed once against the requirements and
the specification, with simulations of the ring stop from every power-up value of both
handshakes and with traffic under single and repeated resets. The first version of the mend
(DONE leaves while its own reset is held) passed near the nominal clock ratio and was fixed
where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 7 33 10 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-1
     - With both clocks at 10 ns, the two handshakes keep stepping round their phases after
       both resets (release 1.0 as well): a side in CLEAR under reset leaves on the far
       side's brief RUN, and each side's RUN takes the other out of CLEAR. The step from
       DONE to RUN under reset can start the same round from a second reset of the core
       while the ring is held.
     - moderate
     - CLEAR leaves only once the side's own reset has ended.
     - ring stop bench run ``ring_stop_equal`` and its mutant ``clear_wait``; Murphi runs
       ``pgdir_ring_reset_shift`` and ``pgdir_ring_reset_clear_wait``
   * - RS-2
     - With both clocks at 10 ns, a ring reset asserted a few cycles before a core reset's
       release takes the core's CLEAR from before the release as its stop acknowledgment,
       clears its write pointer while the core runs, and one byte of a held request reaches
       the core-side chain.
     - minor
     - None in this release: the byte is a partial frame, which the register nodes drop,
       for a request that the interface guide lets the ring stop drop during a reset. It
       does not occur at the nominal clock ratio. The specification states it.
     - not covered by a test
   * - RS-3
     - The interface guide said that the ring stop takes frames from the second ``ring_clk``
       edge after ``ring_rst_n`` rises; a frame whose first byte comes at that edge is lost.
     - minor
     - The interface guide names the third edge.
     - ring stop bench (accesses at the third edge)
   * - RS-4
     - The specification said that request frames for this ring stop are dropped during a
       core reset; the ring side holds one and carries it out after the reset.
     - minor
     - The specification follows the interface guide: dropped or held.
     - documents only

The review found the mend sound near the nominal ratio: from all 16,384 power-up values of
the handshakes and their synchronizers, with random pointers and a random metastability
window, no frame left with no input and every side ran after the resets, at 4:1 and with
either clock 5% off, and every phase step changes one bit.
