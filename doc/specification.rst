Palletjack-DIR specification
============================

Palletjack-DIR is the page ownership directory of a CXL memory-pooling switch. For each
page of its half of the pooled address space it records which of 16 hosts share the
page, or which one host owns it. Before a page is given to a request that conflicts with
its present holders, the directory snoops those holders and waits for their answers. The
switch contains two of these subsystems, one for each half of the pooled space.

Requests arrive from the host-port cluster on two channels at the east edge, and each
request is answered by one completion on the channel that it came in on. Snoops and
their responses use a separate credit channel pair on the same edge. The memory
controllers' 528-bit read-return bus passes through from west to east, and the register
ring enters and leaves at the west edge. The ports, word formats, registers and ordering
rules are given in the interface guide (Palletjack-DIR interface). This specification
describes how the design meets them in ASAP7 at 1.0 GHz.

Levels and units
----------------

The subsystem is a top level that holds four hardened instances of one directory slice.
The top owns the channels, the transaction table, the replay queue, the snoop engine, the
passing bus and the ring stop. Each slice holds 256 sets of 8 ways (2,048 pages) and
carries out the lookups for the pages whose bits 1:0 select it. Trial synthesis may set
the ways parameter between 6 and 8. Throughput does not depend on it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - top level
     - ``pgdir_top``
   * - slice level
     - ``pgdir_slice``
   * - slice instances
     - ``u_slice_nw``, ``u_slice_ne`` (R0), ``u_slice_sw``, ``u_slice_se`` (MX)
   * - core clock
     - ``clk``, 1.0 ns, at both levels
   * - ring clock
     - ``ring_clk``, 4.0 ns, top only, asynchronous to ``clk``
   * - resets
     - ``rst_n`` (core) and ``ring_rst_n`` (ring), active low
   * - modes
     - ``func``, and ``shift`` with every clock at 10 ns
   * - ECO configurations
     - ``pgdir_slice-eco`` and ``pgdir_top-eco``

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Level
     - Unit
     - Contents
   * - top
     - ingress
     - input registers and format check of both channels
   * - top
     - transaction table
     - set match, entry states, free list, payload arrays, response counts
   * - top
     - replay queue
     - parking FIFO, waiting keys, head re-match
   * - top
     - dispatch
     - per-slice credits, lookup registers, response registers
   * - top
     - back-invalidation
     - snoop issue on credits, response counting, end of recall
   * - top
     - completion
     - completion scheduling onto the two channels
   * - top
     - passing bus
     - three register stages for the 528-bit bus
   * - top
     - ring stop
     - ``ring_clk`` node and the asynchronous FIFOs to and from the core
   * - top
     - register node
     - core-side register chain, top configuration and status
   * - slice
     - front end
     - input queue, credits, read and write slots, clearing after reset
   * - slice
     - tag path
     - four tag arrays, eight SEC-DED decoders, eight-way tag compare
   * - slice
     - sharer path
     - sharer array, popcounts, victim choice, LFSR
   * - slice
     - update
     - new way contents, eight encoders, write data, response
   * - slice
     - register node
     - error counters and log, LFSR seed, error injection
   * - both
     - wrappers
     - SRAMs, clock gate, synchronizer, reset synchronizer

Unit sizes
~~~~~~~~~~

The planned sizes of 24,000 cells for a slice and 16,000 for the top were estimates made
before the RTL was written. The counts below are measured from synthesis of the RTL, and
you should use them in place of the estimates. Neither level was padded or cut to meet
an estimate. At 8 ways the slice has about 37% of its estimated cells, and the top has
about 2.4 times its estimate. The largest top units are back-invalidation, which keeps
the snoop state of every entry in flops, completion and the replay queue.

The counts come from run ``unit_sizes_1`` (run record "Unit sizes and pictures"). It
synthesizes each level with the cells, clock period and mapping of the level's own
synthesis, but keeps every module whole until its cells are mapped, so that each cell
can be counted in its unit. No logic is optimized across a unit boundary, so the totals
lie 3.6% (slice) and 1.7% (top) above the flat synthesis of the same RTL, which gives
8,798 and 38,736 cells. Area is the Liberty area of the cells at SS, without arrays and
slices. Buffers and tie cells count in the unit that holds them. Cells of the level's own
module that lie in no unit are listed as glue logic.

.. list-table:: Slice at 8 ways
   :header-rows: 1
   :widths: 40 12 12 16 20

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Arrays
   * - front end
     - 654
     - 143
     - 89.3
     -
   * - tag path
     - 2,434
     - 496
     - 356.8
     - 4 of 256x64
   * - sharer path, with victim choice and LFSR
     - 1,507
     - 264
     - 208.7
     - 1 of 256x128
   * - update
     - 3,332
     - 521
     - 453.1
     -
   * - register node
     - 740
     - 118
     - 89.3
     -
   * - wrappers (four clock gates)
     - 4
     - 0
     - 1.0
     -
   * - glue logic (input and stage registers)
     - 442
     - 200
     - 70.6
     -
   * - total
     - 9,113
     - 1,742
     - 1,268.8
     - 5

.. list-table:: Top
   :header-rows: 1
   :widths: 40 12 12 16 20

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Arrays and slices
   * - ingress, both channels
     - 1,210
     - 390
     - 191.3
     -
   * - transaction table
     - 4,598
     - 546
     - 544.9
     - 2 of 32x46
   * - replay queue
     - 6,218
     - 792
     - 792.8
     - 2 of 64x64
   * - dispatch, four slices
     - 5,030
     - 912
     - 635.7
     -
   * - back-invalidation
     - 10,525
     - 1,546
     - 1,388.3
     -
   * - completion
     - 6,349
     - 676
     - 721.6
     -
   * - passing bus
     - 3,174
     - 1,587
     - 532.2
     -
   * - ring stop
     - 1,494
     - 294
     - 197.8
     -
   * - register node
     - 586
     - 91
     - 70.7
     -
   * - wrappers (reset synchronizers, clock gates, synchronizers)
     - 93
     - 28
     - 13.9
     -
   * - glue logic (chain registers, slice reset flops)
     - 116
     - 49
     - 17.8
     - 4 slices
   * - total
     - 39,393
     - 6,911
     - 5,107.0
     - 4 arrays, 4 slices

Directory state
---------------

A page selects its slice by bits 1:0 and its set by bits 9:2, and bits 29:10 are the tag
kept in the way. Each way is one 32-bit word: tag (20 bits), state (2 bits: invalid,
shared, owned and one illegal code), owner (4 bits) and six SEC-DED check bits. A
256x64 tag array holds two ways of every set, so the four tag arrays hold the eight
ways. The 256x128 sharer array holds the eight 16-bit sharer vectors of a set. It has no
spare width and therefore no check bits.

Two rules hold for a valid way. An owned way lists only its owner as sharer, and a valid
way has at least one sharer. The effect of each opcode on the directory, the snoops it
needs, the victim rule in a full set and the LFSR are given in the interface guide
(Palletjack-DIR interface, section Requests). A lookup always writes the whole set back
to all five arrays, so the arrays need no write mask.

A lookup that needs snoops changes the way at once. On a recall the slice writes the new
page into the victim's way in its write slot and returns the victim's sharers and tag,
and the top grants the new page only after each sharer has answered. An invalidation or
a downgrade likewise writes the final contents of the way at once. No other lookup can
see the set in the meantime, because the set stays locked in the transaction table until
the completion has been accepted.

A lookup that finds an uncorrectable error in any way of its set completes with
``ECC_ERROR`` and does not write the set. A correctable error is corrected in flight and
written back with the set. The slice counts both and keeps the last failing set and way.

Transaction table and replay
----------------------------

Each accepted request holds one of the 32 transaction entries. The entry is taken when
the request is matched, and it is freed only when its completion is accepted at the
completion port (valid and ready both high). Each entry keeps its slice and set (page
bits 9:0) in flops, and a request whose slice and set match a live entry cannot take an
entry, so at most one transaction is live in any set. This lock covers the new page, the
victim and the other pages of the set. It is the reason the slice needs no set interlock
or bypass.

The match sees all entries allocated in earlier cycles, including the one chosen in the
cycle before. Channel 1's request is also compared with channel 0's in the same cycle, and
when both are for one set, the one that has waited longer in its input register goes
first, channel 0 on a tie, and the other waits behind it. Freeing the entry at acceptance,
and not when the last snoop is answered, keeps a completion that waits for ``cplN_ready``
ahead of any later snoop for its set. Without it, a host that has not yet received its
grant can be snooped for the page, answer that it holds nothing, and become a second owner
once its grant arrives.

A request that must wait is parked in the replay queue, a 64-entry FIFO held in the two
64x64 arrays. It is parked when its set matches a live entry, or when its slice and set
equal those of a request that is already waiting, so a waiting request is not overtaken
in its set. The 10-bit slice and set key of each waiting request is kept in flops, and
each new request is compared with all 64 keys. The head of the queue is matched again in
each cycle and issues when no live entry holds its set and an entry is free. A request
for a set with no live or waiting transaction does not park, so one slow snoop holds
back only the requests of its set and those queued behind them.

The replay head, channel 0 and channel 1 take turns in rotation whenever more than one
of them wants the match port or a free entry, so no source starves while the table is
full. When the replay queue is full, a request that must wait stays at its channel's
input and its ``reqN_ready`` falls.

The payload arrays (two 32x46) keep the request fields that the completion and the
snoops need: tag, host, opcode and page bits 30:10. An entry allocated from channel 0
keeps them in array 0 at its entry number and one from channel 1 in array 1, and the
completion is sent on that channel, so each array sees at most one write and one read in
a cycle. The 5-bit entry number travels with the lookup to the slice and back, and the
payload read is started from it as the response arrives.

Snoop engine and credits
------------------------

The back-invalidation unit sends at most one 64-bit snoop per cycle, and only while it
holds a credit. Its credit count is reset to 8, the depth of the cluster's snoop buffer,
and gains one for each ``snp_credit`` pulse. Entries with snoops still to send take
turns. Each 32-bit response names its entry, and the unit counts responses per entry. A
transaction with snoops is ready to complete after its last response. Its completion
then leaves like any other and frees the entry when it is accepted.

Response counts, the sharers still to snoop and the victim tag are kept in flops, not in
a 1R1W array. Responses for one entry can arrive in consecutive cycles, and an array read
at the same edge as the previous write returns the old count, so an array-based count
would lose responses and leave the set locked.

Slice pipeline
--------------

Each slice port is registered inside the slice, and the top registers its side of each
port too, so each crossing of the boundary takes a whole cycle. The cycle table assumes
an idle slice, a free entry and a ready completion channel.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Cycle
     - Where
     - Work
   * - 0
     - top
     - request captured in the input register, with the format check of its fields
   * - 1
     - top
     - half check, set match against 32 entries, free entry chosen
   * - 2
     - top
     - entry written, lookup registered toward its slice
   * - 3
     - boundary
     - wire into the slice, captured in the slice input register
   * - 4
     - slice
     - read slot granted, address to all five arrays
   * - 5
     - slice
     - array outputs captured, ECC syndromes, sharer popcounts
   * - 6
     - slice
     - correction, eight-way tag compare
   * - 7
     - slice
     - hit, victim, new way contents, check bits
   * - 8
     - slice
     - response registered toward the top
   * - 9
     - boundary
     - wire into the top, captured in the response register. The slice writes the set.
   * - 10
     - top
     - completion formed and registered at the output, valid at the pin in cycle 11

Two paths in the slice run against the macros. The tag read runs through syndrome and
correction into the eight-way compare, and the sharer read runs through the popcounts
into victim choice. The SRAM read into the syndrome stage takes about 0.55 ns of the
0.97 ns left after uncertainty.

Read and write slots
~~~~~~~~~~~~~~~~~~~~

The tag and sharer arrays are single-port, so each lookup needs two array cycles: a read
slot in its cycle 4 and a write slot five cycles later. The front end starts reads by one
rule. With no write pending, a read can start in any cycle. While a write is pending, a
read starts only an even number of cycles after the previous read. Reads made while
writes are pending therefore share one parity, and each write falls an odd five cycles
after its read, so the rule also keeps a read out of each cycle in which a write is due
and out of the cycle after another read.

The parity rule is needed because the weaker rule (no read while a write is due, and no
read in the cycle after a read) can lock a busy slice at one lookup every three cycles.
Take an idle slice that reads in cycle 0, so its write is due in cycle 5, and a second
lookup ready to read in cycle 3, after which lookups arrive every two cycles. Under the
weaker rule cycle 4 is barred by the read in 3 and cycle 5 by the write, so the reads
fall in cycles 6, 9, 12 and so on, and four such slices give 1.33 lookups per cycle.
Under the parity rule the second lookup reads in cycle 4, and the slice then reads in
even cycles and writes in odd ones. An idle slice still reads in the cycle after capture
whatever the parity, which keeps the idle latency at 11 cycles.

Input queue and credits
~~~~~~~~~~~~~~~~~~~~~~~

The slice holds a three-entry input queue and returns one ``lkp_credit`` pulse for each
lookup that leaves it. The top sends a lookup to a slice only while it holds a credit
for that slice. The credit loop is six cycles long: the top's lookup register, the wire
into the slice input register, the read slot that frees the queue entry, the credit flop
at the slice output, the wire into the top's credit register and the update of the
count. At one lookup every two cycles the slice must have 6 / 2 = 3 credits in flight,
which sets the queue depth.

After reset the slice clears its 256 sets in 256 write slots and only then sends its
first three credits. The top's count for each slice starts at zero.

Latency and throughput
----------------------

A lookup that needs no snoop spends three cycles in the top before the boundary, one
cycle crossing it, five in the slice, one crossing back and one forming the completion.
Its completion is therefore valid at the pin 3 + 1 + 5 + 1 + 1 = 11 cycles after the
request was at the pin. A lookup that needs a snoop (recall, invalidation or downgrade)
waits for the hosts and is outside the latency target.

Each lookup uses one read and one write slot of single-port arrays, so a slice takes at
most one lookup every two cycles, and four slices take two lookups per cycle. That
equals the two request channels at one request each per cycle. The rate is reached when
the two channels rotate through the slices over consecutive pages, because each slice
then receives one lookup every two cycles. With random pages some lookups meet a locked
set and are parked, and the slices receive uneven bursts, so the rate is lower.

At two lookups per cycle the table must hold the lookups in flight. An entry is taken in
cycle 1 and is free again after its completion is accepted at the end of cycle 11, so it
is live for 11 cycles, and 2 x 11 = 22 of the 32 entries are in use. The 10 spare
entries absorb about five cycles of extra delay per lookup (a wait for a read slot, or a
completion that waits for its channel) before the table limits the rate.

Memories
--------

The design uses 24 macros, each behind a wrapper of its type.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 20 12

   * - Contents
     - Macro
     - Size (um)
     - Count
     - Level
   * - tag, state and owner, two ways a word
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4 per slice, 16
     - slice
   * - sharer vectors
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1 per slice, 4
     - slice
   * - transaction payload
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 2
     - top
   * - replay queue
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2
     - top

The kit's behavioural models of the two register files do not have the ports of their
LEF, so the project keeps its own models of them. All four macro types have only a
typical timing view. The timer derates them by 10% at each corner, and each timing
figure on a path through a macro is an estimate.

Floorplan
---------

Slice
~~~~~

The slice outline was first derived from the planned size and then set from the first
synthesis at the same 52% utilization. Both derivations are given, and the layout uses
the second.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Quantity
     - Derivation
     - Value
   * - macro area
     - 4 x 16.72 x 42.0 + 16.72 x 84.0
     - 4,213 um2
   * - cell area
     - 24,000 cells at about 0.13 um2
     - 3,200 um2 (estimate)
   * - core area at 52% utilization
     - (3,200 + 4,213) / 0.52
     - 14,256 um2
   * - outline, first estimate
     - planned size
     - 126 x 113 um (14,238 um2)
   * - cell area from synthesis
     - 8,793 cells at eight ways, without the arrays
     - 1,171 um2
   * - core from synthesis
     - cells and macros at 52%, rounded to whole rows and sites
     - 108.324 x 98.28 um
   * - outline from synthesis
     - core plus a 1.08 um margin on each side
     - 110.484 x 100.44 um
   * - macro column height
     - 2 x 42.0
     - 84 um
   * - band along the spine edge, first estimate
     - 113 - 84
     - 29 um
   * - bay between two macro columns, first estimate
     - (126 - 3 x 16.72) / 2
     - 37.9 um
   * - pins on the spine edge
     - slice ports
     - 127

In the slice's own frame the spine edge is the south edge. The macros form a U that is
open toward it and flush with the north edge. Two tag arrays stand in a column on the
west edge (MY, pins facing east), two on the east edge (R0, pins facing west), and the
sharer array stands at the middle of the north edge (R0, pins facing west). The decoders
and the compare are placed beside the tag pins, and victim choice beside the sharer pins
in the western bay. The update logic and the port registers fill the 29 um band along
the spine edge. Each macro keeps a halo for pin access and well taps.

All slice pins lie on the south edge, in the order of the slice port table in the
interface guide (Palletjack-DIR interface, section Slice ports). The clock pin sits at
the same place on every slice.

Top
~~~

``u_slice_nw`` and ``u_slice_ne`` are placed R0 against the north edge of the die, and
``u_slice_sw`` and ``u_slice_se`` are placed MX against the south edge. Mirroring about
the x axis keeps the x position of each pin, so one pin order serves both rows and each
north slice's pins face the same pins of the south slice across the spine. The spine
holds the top's logic and its four arrays.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Quantity
     - Derivation
     - Value
   * - plain channel between two slices
     - at most 10 um
     - 8.316 um
   * - die width
     - 2 x 110.484 + 8.316 (the channel on a whole site step)
     - 229.284 um
   * - spine height
     - from the crossing tracks below, on whole 2.16 um steps
     - 60.48 um
   * - die height
     - 2 x 100.44 + 60.48
     - 261.36 um
   * - tallest top macro
     - ``fakeregfile_64x64``
     - 28 um

The spine height comes from the tracks that cross the middle of the spine from west to
east. The lookup and response buses of the two west slices cross it because the
transaction table sits at the east end, and the register and scan chains cross it twice
because they run through ``u_slice_nw``, ``u_slice_ne``, ``u_slice_se`` and
``u_slice_sw`` and back to the west.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Signals across the middle of the spine
     - Bits
   * - passing bus
     - 528
   * - lookup and response of ``u_slice_nw`` and ``u_slice_sw`` (2 x 90)
     - 180
   * - register chain from ``u_slice_nw`` to ``u_slice_ne`` and from ``u_slice_se`` to
       ``u_slice_sw`` (2 x 9)
     - 18
   * - scan chains in the same order (2 x 8), ``scan_en`` and reset to the east slices
     - 18
   * - total
     - 744

The horizontal layers of the spine are M2, M4 and M6, and M2 is left to the spine's
cells. M4 (48 nm pitch) and M6 (64 nm pitch) give 20.8 + 15.6 = 36.5 tracks per micron,
or 21.9 at 60% use, so the crossing bits need 744 / 21.9 = 34 um. At 60 um the spine has
about 2,190 M4 and M6 tracks, of which the crossing bits take 34%, and the rest serves
the spine's own logic. The first global route of the top must show no overflow at this
height before anything else is changed.

All top pins lie on the west and east edges within the spine, where M4 and M6 give about
2,190 pin positions on each edge.

.. list-table::
   :header-rows: 1
   :widths: 10 75 15

   * - Edge
     - Pins
     - Count
   * - east
     - requests (2 x 98), completions (2 x 66), snoops (66), responses (33), passing bus
       out (529)
     - 956
   * - west
     - passing bus in (529), ring (18), scan (17), clocks and resets (4)
     - 568

The passing bus keeps one bit order on both edges, and its three stages stand at the west
end, the middle and the east end of the spine. Each stage's registers are placed by the
flow in bit order over the spine's height, in three columns with room for the port buffers
and hold repair between them, and stay fixed through global placement. The end stages stand
3 um in from the die edge, and no cell is placed in the strips between them and the edge,
which the pin wires need. Hold repair may use the kit's delay cells (HB2xp67 to HB4xp67),
since an HB4xp67 gives about 2.6 times the delay of a BUFx2 at FF and the input hold repair
otherwise crowds the rows beside the pins. Ingress, completion
and snoop logic lie at the east end, except the ingress registers that the transaction
table's key match reads: each channel's ten key bits, the page's top bit and the held format
check. The flow sets each of them at the centre of the cells that it drives, found through
buffers and inverters after a first global placement, and holds them there through a second
one. The loop from those registers through the key match and the consume decision back into
the input registers' enable then crosses the distance between the pins and the table once
instead of twice, and the request inputs, which have half a cycle, carry it instead. The replay arrays stand midway between the pin groups
of the two east slices, their pins facing each other across a 12 um channel for the
queue's logic, and the payload arrays stand back to back 16 um west of them, among the
transaction table's logic. Placed the other way round, each pair stood among the other
unit's logic and about 400 array nets crossed the spine between the pairs, where the
taller replay arrays leave the least room. Dispatch and response registers sit at each
slice's pin group. The ring stop and the scan ports lie at the west end.

Slices route on M1 to M6. The top routes signals on M1 to M7 and crosses the slices on
M7 only. M8 and M9 carry power alone.

Clocking
--------

``clk`` enters at the west edge on the spine's centre line. A trunk with double width and
spacing runs east along the spine and taps the clock pin of each slice through a tap net of
signal width. Because the pin
sits at the same place on all four slices, the taps of a north and south pair coincide.
The top's registers are balanced to the slices' insertion delay, so the registers on the
two sides of the boundary are clocked within 30 ps of each other. The balance aims 15 ps
ahead of the slices' registers on placement estimates, since the routed top reads its own
side later than those estimates do (-10.2 to +6.3 ps at SS in flat timing of run
``top_route_7``, against +20.2 to +32.7 ps for a balance to +9 ps in ``top_route_6``). SRAM clock pins hang
on the register tree. ``ring_clk`` has a small tree in the ring stop at the west end.

Inside the slice, ``clk`` reaches each gated register through a root buffer near the spine
edge, its clock gate, one driver for the gate and a leaf buffer for each cluster of at most
36 registers, all BUFx16f. Each gate stands beside its driver at the centre of its leaves.
The ungated registers hang on the clock pin through a driver of their own, delayed to within
12 ps of the gated branches. The five arrays have a branch of their own from the clock pin,
a buffer at the gates' centre and one beside each clock pin, and are clocked about 60 ps
ahead of the registers at SS. This adds hold margin to the paths into the arrays and takes
setup margin from them, which keep more than 260 ps at SS.

The slice's share of the subsystem's clock latency is 180 ps at SS, counted as the mean
latency of its registers from the slice's clock pin. The hand-off views give that mean at
each corner. The figures below are from run ``slice_signoff_6``, measured with extracted
parasitics and no driving cell on ``clk``. They exceed the share by 5.3 ps at SS.

.. list-table::
   :header-rows: 1

   * - corner
     - mean register latency
     - register latency range
     - array clock arrival
   * - SS
     - 185.3 ps
     - 164.3 to 229.4 ps
     - 111.5 to 123.3 ps
   * - TT
     - 143.8 ps
     - 123.6 to 183.9 ps
     - 91.9 to 103.2 ps
   * - FF
     - 120.7 ps
     - 100.8 to 158.9 ps
     - 80.5 to 91.6 ps

The top's clock stage builds the register trees of ``clk`` and ``ring_clk`` first, with
leaf clusters of at most 16 registers within 25 um and clock gates in fours within 40 um,
and hangs each register file's clock pins one level above its nearest leaf buffer. It then
builds the trunk: a repeater midway between the port and the split point, the split point
midway between the two slice pin columns, and one tap buffer for each column, on nets of
twice the signal width and spacing up to the tap buffers. The two tap nets, from each tap
buffer to its pair of slice pins, are routed at the signal width and spacing, because a
slice's clock pin is one M5 track on the slice's edge and its gcell lies under the slice's
obstruction. The register tree hangs on the split point. The tree builder builds the clock
gates' tree apart from the registers' tree, so the flow next puts delay buffers ahead of
the earlier root until the two roots' mean register latencies agree within 12 ps (one
buffer in run ``top_clock_9``, 336.6 against 351.7 ps before it). Finally the flow
compares the top's mean register latency at SS with the trunk's arrival at the slice pins
plus the slice's own latency, and inserts delay buffers ahead of the register tree or
ahead of the taps until the two agree within 12 ps.

After the detailed route, the routed top's ECO may swap a leaf buffer or a clock gate copy
for its twin of another threshold voltage, which has the same layout, to move its registers'
clock by a few picoseconds. A swap stays only where it helps setup, keeps hold at that cell's
registers, and leaves the port registers within 45 ps of the mean register latency at every
corner.

Clock gates sit behind the clock gate wrapper, and ``scan_en`` drives their test enable,
so each gated clock runs during scan shift. In ``shift`` both clocks run at 10 ns from
the tester and are timed as related clocks.

The only crossings between ``clk`` and ``ring_clk`` are the two asynchronous FIFOs of the
ring stop and the reset handshake between their sides, all through two-stage
synchronizers.

Resets
------

Each reset is synchronized in its own domain and used synchronously, because the ASAP7
scan flops have no asynchronous reset. The synchronizer is built from flops with an
asynchronous reset, so assertion takes effect at once and only release waits for the
clock. The slice's ``rst_n`` is the top's synchronized core reset, registered once more
inside the slice before it fans out. While a domain is in reset, no port accepts a
transfer for the logic behind it.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Reset
     - Effect
     - Minimum low time
   * - ``rst_n``
     - Clears the directory, the transaction table, the replay queue, the snoop credits
       (to 8), the top and slice registers and the core side of the ring stop.
     - 32 ``clk`` cycles and 8 ``ring_clk`` cycles
   * - ``ring_rst_n``
     - Clears the ring side of the ring stop. The directory and its registers keep their
       contents.
     - 8 ``ring_clk`` cycles and 32 ``clk`` cycles

A reset of either domain also clears both FIFOs of the ring stop through a handshake. A
pointer and a clear request are separate asynchronous signals, so the far side could
otherwise see a new pointer one edge before the clear, take the FIFO for not empty and
pass on a stale byte. The handshake runs in four steps:

1. The domain in reset stops its reads and writes and asks the far side to stop.
2. The far side stops and acknowledges through a synchronizer.
3. Both sides clear their pointers.
4. Both sides are released after both are clear, including each side's synchronized
   copy of the other's pointer.

The phase registers take no reset, so at power-up the two sides can stand in any pair of
phases. A side whose own reset is asserted leaves the done phase for the run phase and from
there asks for a stop again, and it holds the clear phase until its reset ends. When both
resets are asserted from power-up at their minimum lengths, both sides therefore pass
through the stop and clear steps before either is released, whatever their power-up
phases and pointers.

The minimum length covers this handshake. With two-stage synchronizers, the stop request
into ``ring_clk`` takes up to three ``ring_clk`` edges (12 ns), the acknowledgment into
``clk`` up to three ``clk`` edges (3 ns), the stop and the clear one ``clk`` edge each
(2 ns), and the ring side's copy of the cleared core pointers up to three more
``ring_clk`` edges (12 ns). That is about 29 ns in the worst case, against the 32 ns of 8
``ring_clk`` or 32 ``clk`` cycles. A ring reset alone takes the same path with the roles
exchanged and is shorter. The reset must meet both counts. At the nominal periods they
are the same 32 ns, and when both clocks run at 10 ns in ``shift`` the 32 ``clk`` cycles
cover the handshake too. With both clocks at one rate, a ring reset asserted within a few
cycles of a core reset's release can let one byte of a request frame onto the core-side
chain, which the register nodes drop as a partial frame.
The reset distribution inside the core (the synchronizer, the slice's register and the
first synchronous edge) needs about four ``clk`` edges.

After ``rst_n`` is released, ``req0_ready`` and ``req1_ready`` stay low until every slice
has cleared its arrays. The interface guide gives the edge at which they rise
(Palletjack-DIR interface, section Resets).

The ring stop collects each frame whole, in both directions, before it passes it on. The
core-side chain carries a frame as six bytes on consecutive cycles with idle cycles
between frames, and a register node drops a partial frame when it sees an idle cycle.
After either reset the ring stop drops each frame in progress, and the configuration
master must send the request again. A write that reached its node before the reset has
taken effect although its response is lost. During a core reset the ring side keeps
forwarding frames for other ring stops, and a request frame for this one is either dropped
or held and carried out after the reset, as the interface guide gives it (Palletjack-DIR
interface, section Resets).

The partners on the east edge are in the core reset domain and reset with ``rst_n``, so
the request, completion, snoop and response channels start empty together and the
cluster's snoop buffer matches the credit count of 8. The passing-bus stages take no
reset, so the bus keeps running through a core reset.

Scan
----

Each slice has eight scan chains and the top has eight of its own. Top chain i continues
through chain i of ``u_slice_nw``, ``u_slice_ne``, ``u_slice_se`` and ``u_slice_sw`` to
``scan_out[i]``. A lockup latch is placed at each boundary between the top and a slice,
and at each change between ``clk`` and ``ring_clk`` flops in a top chain. Scan shift runs
at 10 ns (100 MHz).

Power
-----

Each slice has M1 and M2 rails, M5 and M6 straps, and its supply pins on M6. The M5
straps cross the macros and reach their M4 supply pins. The top adds M7 straps over the
whole die, joined to the slices' M6 pins at every crossing, and an M8 and M9 mesh fed from
bumps on M9, with each rail on a 40 um grid.

The static drop limit of 2% per rail is shared between the levels, because their drops
add along the path from bump to cell. The slice takes 0.5%, since its grid is short and
dense, and the top takes 1.5%, since it carries the current of all four slices across
the mesh. The analysis uses the following macro powers.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Macro
     - Power
     - Count
     - Total
   * - ``fakeram_256x64``
     - 3 mW
     - 16
     - 48 mW (12 mW per slice)
   * - ``fakeram_256x128``
     - 5 mW
     - 4
     - 20 mW (5 mW per slice)
   * - ``fakeregfile_32x46``
     - 2 mW
     - 2
     - 4 mW
   * - ``fakeregfile_64x64``
     - 2 mW
     - 2
     - 4 mW

The sign-off power of the routed top is 183 mW at TT (run ``top_signoff_1``), so each rail
carries 261 mA at 0.7 V and the top's 1.5% is 10.5 mV. The slices draw 135 mW of it through
their M6 pins, and the four register files draw 30 mW, their Liberty power plus the 2 mW
above, through M4 pins only 0.096 um wide. Sign-off takes 0.401 ohm per square for M7, M8
and M9 alike, and 8.2 ohm per V6 or V7 cut and 6.3 ohm per V8 cut.

Top grid
~~~~~~~~

The grid is built by ``flow/pgdir_top/pdn.tcl``. The mesh and the bump grid are centred on
the die, with a VDD strap of M8 and of M9 on its centre lines.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 56

   * - Layer
     - Width
     - Pitch per net
     - Reason
   * - M1, M2 rails
     - 0.018 um
     - 0.54 um
     - Follow the cell rows. They join M7 by a via stack at every crossing, at most three
       cuts wide, so that the stack's M3 to M5 pads close five M3 tracks across the rail
       and not fourteen. The narrower stacks raised the worst drop to 10.4 mV (1.49%, run
       ``top_signoff_6``); the figures below are from the seven-cut stacks. Where the
       detailed route leaves a signal shape against a stack, an ECO on the routed top
       removes that stack (13 of 8,486 in run ``top_route_8``, 12 in ``top_route_9``), and the rail is fed by its
       other stacks.
   * - M7 straps
     - 0.544 um
     - 5.4 um
     - Widest M7 in the kit's width table. The pitch is below the width of the smallest
       register file, so straps of both nets cross every array, and it leaves about three
       quarters of the M7 tracks to the signals that cross the slices.
   * - M8 straps
     - 2.0 um
     - 6.4 um
     - Widest M8 the kit allows. The rails alternate every 3.2 um, which leaves 1.2 um
       between straps against the 1.0 um that wide M8 needs. M8 takes no bumps, so its pitch
       is free of the bump grid.
   * - M9 straps
     - 2.0 um
     - 8.0 um
     - Widest M9 the kit allows. The pitch is a fifth of the bump pitch, so each pad lies
       over two straps of its own net.
   * - register files, M5
     - 0.216 um
     - 1.08 um
     - Shorten the path along the arrays' M4 pins to a via. Only inside each array's halo.
   * - register files, M6
     - 0.288 um
     - 2.7 um
     - Join the M5 straps to M7 across each array. Only inside each array's halo.

Every crossing of two straps of one net carries a via array. M6 to M7 (slice pins and
register files) has cuts at a 0.078 um pitch, 28 cuts at a 0.544 by 0.288 um crossing. M7
to M8 uses the kit's 0.078 um pitch, 182 cuts at a crossing. M8 to M9 has cuts at a 0.114
um pitch, because the kit's rule array is too dense there, 306 cuts at a crossing.

The bumps form a staggered array. Each rail has a bump every 40 um in x and y, and the two
rails are offset by 20 um in both, so the grid is centred on the die with 36 VDD and 35 VSS
bumps. A pad is 16 um square. It covers the two M9 straps of its net at 4 um either side of
its centre, and it leaves 4 um in x and in y (5.7 um corner to corner) to the nearest pad of
the other rail. Sign-off feeds each pad over the area of those two straps under it, as 16
squares of 2 um, which ``scripts/power_sources.tcl`` writes into the [power] sources of
``signoff/pgdir_top.toml`` from the floorplan's grid. You must run it again whenever the
die, the bump grid or the M9 straps change.

The expected drop of each layer below was worked by hand at the payload register files,
the place of the highest current density, and for the rails at a pair of clock buffers.
The measured figures are from run ``top_power_grid_1`` (run record "Top power grid"), an
``analyze_power_grid`` estimate of this grid rebuilt on the routed database of run
``top_route_2``, at the sign-off power and resistances and with these sources. Each is the
fall of the worst drop when that layer and every layer above it are made lossless, so the
rows add up to the total. They are estimates until sign-off runs on a top routed with this
grid.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layer
     - Expected
     - VDD
     - VSS
   * - M9
     - 2.4 mV
     - 1.98 mV
     - 1.30 mV
   * - V8
     - 0.04 mV
     - 0.06 mV
     - 0.42 mV
   * - M8
     - 2.0 mV
     - 0.11 mV
     - 0.82 mV
   * - V7
     - 0.08 mV
     - 0.16 mV
     - 0.03 mV
   * - M7
     - 1.2 mV
     - 0.40 mV
     - 0.09 mV
   * - V6
     - 0.26 mV
     - 0.36 mV
     - 0.10 mV
   * - register file grid and upper via stacks (M4 to M6)
     - 3.9 mV
     - 1.64 mV
     - 1.29 mV
   * - lower via stacks (V2, M3, V3)
     - 0.09 mV
     - 0.18 mV
     - 0.40 mV
   * - rails (M1, V1, M2)
     - 1.7 to 4.4 mV
     - 2.69 mV
     - 3.69 mV
   * - total, worst instance
     - 9.9 mV at a register file
     - 7.58 mV (1.08%)
     - 8.14 mV (1.16%)

The worst instance on both rails is a payload register file. The hand figures for M8, M7
and the register file grid are single-path bounds and read high, since neighbouring straps
share the current. The rails' figure is the pair of BUFx8 clock buffers that share one rail
midway between two via stacks, 46 uA, with M1 and M2 sharing the current (1.7 mV) or M1
alone (4.4 mV). Note that the solver feeds each supply pin shape of a macro at its centre.
A slice's current therefore runs along its M6 pins to the nearest M7 strap of the net, up to
2.7 um, which gives a slice about 4.5 mV on VDD, and a register file's current runs along
its M4 pins to the nearest M5 strap.

Timing targets and port budgets
-------------------------------

Setup is timed at SS, 0.63 V and 100 C with 5% OCV and 30 ps uncertainty, with scan
flops and clock gates in place. Hold is timed at SS and FF with 8 ps uncertainty. At most
32% of the cells at each level are SLVT. Cells are chosen LVT first, then RVT and SLVT.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Budget
     - Target
     - Level
   * - cells
     - 24,000 estimated, 8,798 from synthesis (section Unit sizes), 48,000 at most
     - slice
   * - cells
     - 16,000 estimated, 38,736 from synthesis (section Unit sizes), 38,219 after the
       format check moved (run ``top_synth_9``), 32,000 at most
     - top
   * - utilization
     - 52% at the first floorplan
     - slice
   * - static drop
     - 0.5% slice, 1.5% top
     - both
   * - latency of a lookup with no snoop
     - 11 cycles at most, pin to pin, idle subsystem
     - top
   * - throughput under the rotating interleave
     - 1,995 lookups per 1,000 cycles at least
     - top

The top's external delays are listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 15 20 20

   * - Interface
     - Edge
     - Clock
     - Budget
   * - requests (``req0_*``, ``req1_*``)
     - east
     - ``clk``
     - 500 ps
   * - completions (``cpl0_*``, ``cpl1_*``)
     - east
     - ``clk``
     - 500 ps
   * - snoops and responses (``snp_*``)
     - east
     - ``clk``
     - 450 ps
   * - passing bus in (``pass_in_*``)
     - west
     - ``clk``
     - 400 ps
   * - passing bus out (``pass_out_*``)
     - east
     - ``clk``
     - 400 ps
   * - register ring (``ring_in_*``, ``ring_out_*``)
     - west
     - ``ring_clk``
     - 1.6 ns
   * - scan (``scan_in``, ``scan_out``)
     - west
     - both, in ``shift``
     - 5 ns

At the slice boundary, the path inside the slice from an input pin to its first register,
and from its last register to an output pin, must fit in 400 ps. The slice's
constraints express this as an external delay of the core period less 400 ps on each
port (600 ps at 1,000 ps, 552 ps at 952 ps). At 1,000 ps the top keeps
1,000 - 400 - 30 - 30 = 540 ps for its register and the wire to the slice pin, after the
30 ps setup uncertainty and the 30 ps boundary skew, and 492 ps at 952 ps. The register chain is registered in
the top between every two slices, so no path runs from one slice straight into another.

Speed grade
-----------

Release 1.1 adds a faster grade of the same function: the core clock ``clk`` at 952 ps
(1.05 GHz) in ``func``, at both levels and for the changed design too. The ring clock is
timed at 3,808 ps, four core periods, because the partners on the west edge clock it at
four core periods, and sign-off runs each clock at its stated period. Everything else
stays as above: scan shift at 10 ns, the uncertainties and derates, the corners, the
port budgets in picoseconds, the latency and throughput targets, the outlines, pins,
layers, the SLVT share and the drop budget. The grade gives the 1.0 GHz part the margin
of the 48 ps by which the period shrinks.

The slice meets the grade on its release 1.0 layout. Its flow stages still read the
1,000 ps clock, so a rebuild gives that layout byte for byte, and sign-off, the views and
the top read 952 ps. The worst setup path of the base slice is a port path whose budget
moves with the period (+131.5 ps at both periods), and the changed slice keeps +94.9 ps
inside (runs ``slice_signoff_11`` and ``slice_eco_6``).

The top does not yet meet the grade. Its worst paths at 1.0 GHz were the replay head's
choice of the match source into the waiting keys and the key-match loop from the input
registers through the set match and the consume decision back into their enable, in a
spine whose global route runs at 80 to 100%. The attempts at the grade, with their
changes and figures, are recorded in ``runs/`` (records ``pgdir_top_grade_*``), and
release 1.0 stays signed off at 1.0 GHz under its own limits.

Late change
-----------

After the first sign-off the victim rule changes. In this section the base design is the
frozen RTL and the changed design is that RTL with the late change. In the changed design,
a way of a full set whose sharer vector lists the requesting host is taken as that
request's victim only when every way of the set lists the host. The order of the rule is
otherwise kept:

#. The lowest invalid way is taken, with no recall. The new rule does not apply.
#. In a full set, the ways that list the requesting host are passed over, unless every
   way lists it.
#. Among the ways that remain, the way with the fewest sharers is taken, and ties are
   broken by the LFSR as in the base design.

An owned way lists only its owner, so a requester that owns another page of the set has
that way passed over. The victim can therefore have more sharers than a way that was passed
over. When every way lists the host, nothing is passed over, the choice is the base
design's, and the host is among the snooped sharers of the recall. Only misses of
``ACQ_SHARED`` and ``ACQ_OWNED`` in a full set choose a victim, so a hit, a ``RELEASE``, a
format error and an ECC error behave alike in both designs. The interface guide states the
rule at the ports (Palletjack-DIR interface, section Requests).

The change is made as an ECO on the routed slice, with outline and pins unchanged, and is
closed in all four placed contexts and flat. The frozen RTL and scripts stay as they are.
``make eco-rtl`` copies the RTL to ``build/eco/rtl`` and applies the patch in ``eco/``,
``make eco-synth`` synthesizes the copy as the reference netlist of the ECO, and the ECO
stage script makes the same change on the routed base database from the spare cells. The
changed design has its own sign-off configuration, ``pgdir_slice-eco``, with the slice's
limits and a frozen table that keeps the pins, their order, the outline and the placement
of the base.

Each way is tested against the host in cycle 6, where the sharer vectors and the decoded
host (the inputs of the cycle-7 host register) are already present, so the test adds no
cycle and stays off the victim stage's path. Eight flops on the free-running clock hold the
excluded flag of each way into cycle 7. There each order bit of a pair of ways (w, o) is
ORed with the flag of way o, and the diagonal of way w, a constant 1 in the base design,
becomes the inverse of way w's own flag. An excluded way then never beats another way and
is never among the fewest, and the victim logic itself is unchanged.

The test of one way takes 8 AND-OR cells of two terms each and 7 two-input gates. The host
is one-hot, so at most one pair term of a way is high, and an OR of two such terms can be
made from an XOR cell. The test of all ways and the flags take 19 more gates and the 56
order bits one NAND2 each, about 210 gates and 8 flops in all. The spares are placed beside
the sharer array's pins, tied off and fixed, and the victim logic is kept there.

.. list-table:: Spare cells beside the sharer array
   :header-rows: 1

   * - Cell
     - Placed
     - Used by the change
   * - ``NAND2x1``
     - 60
     - 58
   * - ``NOR2x1``
     - 60
     - 41
   * - ``INVx1``
     - 50
     - 19
   * - ``AOI22x1``
     - 40
     - 32
   * - ``OAI22x1``
     - 40
     - 40
   * - ``XOR2x1``
     - 20
     - 20
   * - ``BUFx2``
     - 30
     - 0
   * - ``SDFHx1``
     - 8
     - 8

Note that the ECO moves and removes no cell of the base. The 56 inverters that drove the
order bits into the victim logic and the 8 tie cells of the diagonals therefore stay in
place without loads.

The changed design is verified by the same testbench, built with ``VICTIM_SKIPS_REQUESTER``
defined, which makes its model of the directory apply the changed rule. The directed cases
of the changed rule are written by the reference model with the rule enabled.

.. list-table:: Cases of the changed rule
   :header-rows: 1
   :widths: 26 50 24

   * - Case
     - What it drives
     - Base design
   * - ``requester_fewest``
     - The host alone in the fewest-sharer way, and in two ways, on both opcodes
     - fails
   * - ``requester_owner``
     - The owner of one and then two ways of the set misses again
     - fails
   * - ``requester_ties``
     - The host in the tied way at the LFSR start, with wrap-around, and in every tied way
     - fails
   * - ``victim_ties_changed``
     - ``victim_ties`` under the changed rule, which alters its recall by a sharer
     - fails
   * - ``requester_every_way``
     - The host listed in every way, with one fewest way and with all ways tied
     - passes
   * - ``requester_free_way``
     - The host listed in some ways of a set with an invalid way
     - passes

The last two cases cover the branches in which the rule keeps the base design's choice, so
they pass on both designs by definition. The base design's case ``victim_ties`` fails on
the changed design at its one recall by a sharer of the tied way, so the changed design
runs ``victim_ties_changed`` in its place. Every other case passes on both designs.

Verification
------------

The reference model and this specification come before the RTL. The protocol of the
table, the replay queue and the snoops is model-checked in Murphi before its RTL is
written, in two models that ``make model`` runs outside CI.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Model
     - Contents
   * - ``pgdir_messages``
     - Requests, completions held by ``cplN_ready``, snoops, responses and credits as
       messages. A message that a state does not expect is an error.
   * - ``pgdir_pipeline``
     - The top and slice pipeline cycle by cycle, with the table, the waiting keys, the
       replay queue, the read and write slots and only the stalls stated here.

Both models check single ownership, the sharer rules, order within a set and freedom
from deadlock, at the smallest size at which requests collide. The message model has
three hosts with one request outstanding each, two pages in one set of one way, two table
entries, one replay position and two snoop credits. The pipeline model has one slice with
two sets, two table entries, one replay position, the three-entry slice queue and
credits, and one snoop credit. At that size the slice never runs out of credits, the
table is never full while a set is free, two slices never answer in one cycle and a
transaction sends one snoop, so ``make model`` also checks the pipeline model at four
other sizes. Each changes only the constants named below, and a cover in the model shows
that the size reaches its case. The one-credit size is needed to catch a dispatch that
sends without a credit, because two table entries never use up three credits.

.. list-table:: Model runs (``make model`` with ``MODEL_THREADS=2``, run record "Tests for the surviving mutants")
   :header-rows: 1
   :widths: 30 40 15 15

   * - Run
     - Size
     - States
     - Time
   * - ``pgdir_messages``
     - as above
     - 1,406,894
     - 61 s
   * - ``pgdir_pipeline``
     - as above
     - 744,856
     - 102 s
   * - ``pgdir_pipeline_two_slices``
     - two slices of one set (``SLICE_COUNT`` 2, ``SET_COUNT`` 1)
     - 1,033,104
     - 145 s
   * - ``pgdir_pipeline_one_credit``
     - one slice credit (``SLICE_CREDITS`` 1)
     - 564,344
     - 75 s
   * - ``pgdir_pipeline_one_entry``
     - one table entry (``ENTRY_COUNT`` 1)
     - 62,280
     - 5 s
   * - ``pgdir_pipeline_two_snoops``
     - two snoops per transaction (``SNOOP_COUNT`` 2)
     - 1,342,232
     - 247 s

The sizes are checked one at a time and never together, and none reaches the design's own
sizes, so these cases rest on the testbench:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Left out of the models
     - Bench runs that cover it
   * - several slices answering while the table is full or snoops are waiting
     - ``workload`` (four slices in rotation) and ``contention``
   * - a slice out of its three credits, with more lookups waiting for it
     - ``contention`` (one slice hammered from both channels) and the one-slice part of
       ``workload``
   * - a full table of 32 entries while other sets are free, and a full replay queue
     - ``backpressure`` (a full table under random pages with both channels loaded, and
       64 requests parked behind a slow snoop) and ``contention`` (both channels waiting
       for slots in a full replay queue)
   * - more than two snoops per transaction, and several snoop credits in the pipeline
     - ``snoops`` (15 sharers answered in consecutive cycles, snoops held to the eight
       credits) and the ``dr5_many_sharers`` case

Neither model covers the register ring, the passing bus, format and ECC errors or the
real field widths.

The models found three rules that this specification now states, and each is a
testbench case:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Counterexample
     - Rule
   * - An owner asks for a shared copy. Its completion is accepted but not yet delivered
       when another host is granted a shared copy, so two hosts disagree on ownership.
     - The owner gives up writing when it sends ``ACQ_SHARED``, as with ``RELEASE``
       (snoops run).
   * - With the replay queue full, every freed slot goes to channel 0, and a channel-1
       request for the same set is overtaken without limit.
     - Freed slots go to the two channels in turn (backpressure run).
   * - Both channels match one set in the same cycle and channel 0 always wins, so a
       stream on channel 0 starves channel 1.
     - The request that has waited longer goes first, channel 0 on a tie (contention
       run).

A third model, ``pgdir_ring_reset``, steps the reset handshake and the FIFO pointers of
the ring stop edge by edge in both clocks. It starts from every power-up value of both
handshakes, of the four Gray pointers and of their synchronizers, holds both resets from
time zero and releases each at any edge after its minimum in the Resets table. It checks
that no reader takes a frame that nobody sent, that no pointer other than zero is cleared
while the far side runs, and that both sides run from the end of the later reset on. It
leaves out traffic, the full flag, the FIFO entries and a reset asserted again after its
release. The run ``pgdir_ring_reset`` has three to five ``clk`` edges per ``ring_clk``
edge and ``pgdir_ring_reset_shift`` at most two edges of one clock between edges of the
other. Two runs must fail: ``pgdir_ring_reset_done_wait`` lets DONE wait for the far side
while its own reset is held, and a reader then takes a frame that nobody sent, and
``pgdir_ring_reset_clear_wait`` lets CLEAR leave on a far side in RUN while its own reset
is held, and at the shift ratio the two sides then keep stepping round the phases.

The self-checking testbench drives the top and keeps its own model of the directory. It
accepts any victim that the rule allows among tied ways and learns the choice from the
recall snoops, and it checks tag, host and status on every completion. Each run reports
its progress as it goes and prints its figures as ``FIGURE name value``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - ``workload``
     - The two channels rotating through the slices over consecutive pages for at least
       4,000 steady cycles (``lookups_per_kcycle``, held to the throughput target). Then
       one slice with reads starting in cycles 0 and 3 and then every two cycles
       (``slice_lookups_per_kcycle``, at least 499), and random pages
       (``random_lookups_per_kcycle``, for information). Its activity is used for power.
   * - ``idle_latency``
     - Isolated lookups of each kind that needs no snoop, arriving in even and odd cycles
       (``idle_latency_cycles``, the longest, held to the latency target).
   * - ``contention``
     - Same-set streams on both channels, and a full table with both channels loaded, in
       which both channels and the replay head must make progress.
   * - ``snoops``
     - Recalls, invalidations and downgrades with responses in any order and in
       consecutive cycles, a transaction with 15 sharers, and grants held by
       ``cplN_ready`` low while later requests for the page wait.
   * - ``backpressure``
     - ``cplN_ready`` and ``snp_credit`` withheld, a full replay queue, and one snoop held
       for 300 cycles under random pages. ``STATUS`` read during that snoop must show at
       most 32 waiting requests, and other sets must keep completing.
   * - ``ecc``
     - Single and double errors injected in each way, the counters, the log, the
       write-back and ``ECC_ERROR``.
   * - ``format``
     - Each reserved bit, opcode 3 and the wrong half, with ``FORMAT_ERRORS``.
   * - ``registers``
     - Each register of each node, unmapped addresses, frames for other ring stops and
       frames cut short.
   * - ``reset_core``
     - ``rst_n`` alone at its minimum length in mid-traffic, with snoops and credits in
       flight, and a request, a credit and a frame in the first cycle after it.
   * - ``reset_ring``
     - ``ring_rst_n`` alone at its minimum length, at each byte of a frame and in each
       cycle of a FIFO transfer, and a frame in the first cycle after it.
   * - ``reset_both``
     - Both resets together and overlapping, at their minimum lengths, from random flop
       contents and at random points in traffic.
   * - ``cases``
     - The directed cases written by the reference model (``dr1_same_page``,
       ``dr2_victim_window``, ``dr3_full_set``, ``dr5_many_sharers``) and the model
       counterexamples.

The sign-off command runs the testbench on RTL and netlists, with mutants from the first
landing whose testbench passes and coverage from RTL freeze. A surviving mutant is
answered by a better test. The project's scripts add a scan shift simulation through
each of the eight chains from ``scan_in`` to ``scan_out``, a short four-state simulation in
Icarus in which no control output is unknown after reset, and a flat timing run across
both levels with each level's extracted parasitics. Note that the passing-bus stages take
no reset, so the four-state simulation must drive ``pass_in_valid`` for at least three
cycles before it checks ``pass_out_valid``.

RTL freeze
----------

The RTL in ``rtl/`` and the array models in ``macros/`` are frozen at commit ``f3e2b7e``,
the last commit that changed them. Coverage over the benches is 99.8% of lines and 99.1%
of branches at the top and 100% and 99.3% in the slice, against bars of 90%, and CI runs
coverage at both levels. After the freeze, an RTL change needs a reason from a sign-off
report, a review finding or a failing test, and its commit names that reason. The late
change of the victim rule is made as an ECO on the routed slice and leaves the frozen RTL
as it is.

One change followed the freeze. The sign-off of the top (run ``top_signoff_10``) failed
setup at -101.6 ps on the loop from the ingress register through the transaction table's key
match and consume decision back into the ingress register's enable. The ingress now makes the
format check of the reserved bits and the opcode on the word being loaded, and holds it in a
register beside ``main_data`` (commit c0a4986, record "Top route pass 9"). Only the compare of
the page's top bit with the half register stays after the register. The ingress's outputs are
unchanged in every cycle, and the 86 bits of ``main_data`` that only the check read are gone
from the netlist.
