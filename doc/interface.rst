Palletjack-DIR interface
========================

Palletjack-DIR is seen by the host-port cluster through two request channels, two
completion channels and a snoop channel pair on its east edge, by the memory
controllers through the passing bus, and by the chip's configuration master through the
register ring on its west edge. This guide gives every port, word format, register and
ordering rule that you need to drive the subsystem or to verify it. Bit 0 is the least
significant bit of every field.

Top-level ports
---------------

Every port except the ring is synchronous to ``clk``. Inputs are sampled, and outputs
change, at the rising edge. A valid/ready transfer takes place at an edge where both are
high. A completion holds valid and its word until it is accepted, and a requester may drop
valid while its ready is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous assertion
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - request valid
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - request ready, driven from a flop
   * - ``req0_data``, ``req1_data``
     - in
     - 96
     - request word
   * - ``cpl0_valid``, ``cpl1_valid``
     - out
     - 1
     - completion valid, driven from a flop
   * - ``cpl0_ready``, ``cpl1_ready``
     - in
     - 1
     - completion ready
   * - ``cpl0_data``, ``cpl1_data``
     - out
     - 64
     - completion word, driven from flops
   * - ``snp_valid``
     - out
     - 1
     - snoop valid, driven from a flop
   * - ``snp_data``
     - out
     - 64
     - snoop word
   * - ``snp_credit``
     - in
     - 1
     - one pulse for each snoop buffer slot that the cluster frees
   * - ``snp_rsp_valid``
     - in
     - 1
     - snoop response valid; the top accepts one in every cycle
   * - ``snp_rsp_data``
     - in
     - 32
     - snoop response word
   * - ``pass_in_valid``, ``pass_in_data``
     - in
     - 1, 528
     - memory read-return bus from the west
   * - ``pass_out_valid``, ``pass_out_data``
     - out
     - 1, 528
     - the same bus to the east, three cycles later
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - register ring input, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - register ring output, on ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains

Requests
--------

A request names a page of the pooled space, the host that asks and what it asks for.

.. list-table:: Request word (``req0_data``, ``req1_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``tag``
     - returned unchanged in the completion
   * - 19:16
     - ``host``
     - requesting host, 0 to 15
   * - 21:20
     - ``opcode``
     - 0 ``ACQ_SHARED``, 1 ``ACQ_OWNED``, 2 ``RELEASE``, 3 reserved
   * - 31:22
     - reserved
     - must be zero
   * - 62:32
     - ``page``
     - page number; bits 1:0 select the slice, 9:2 the set, 29:10 form the stored tag
       and bit 30 selects the half of the pooled space
   * - 95:63
     - reserved
     - must be zero

A request fails the format check when its opcode is 3, when any reserved bit is set, or
when page bit 30 differs from ``CONTROL.HALF``. It then completes with status
``FORMAT_ERROR``, changes no directory state and increments ``FORMAT_ERRORS``. It takes no
entry and is not sent to a slice, so it does not step the LFSR, and its completion is not
ordered with the requests of its set.

.. list-table:: Effect of a well-formed request
   :header-rows: 1

   * - Opcode
     - Directory before
     - Snoops
     - Directory after
     - Status
   * - ``ACQ_SHARED``
     - page absent, a way free
     - none
     - shared, sharers {host}
     - ``GRANT_SHARED``
   * - ``ACQ_SHARED``
     - page absent, set full
     - recall of the victim
     - victim removed; page shared, sharers {host}
     - ``GRANT_SHARED``
   * - ``ACQ_SHARED``
     - shared
     - none
     - sharers gain host
     - ``GRANT_SHARED``
   * - ``ACQ_SHARED``
     - owned by host
     - none
     - shared, sharers {host}
     - ``GRANT_SHARED``
   * - ``ACQ_SHARED``
     - owned by another host
     - downgrade to the owner
     - shared, sharers {owner, host}
     - ``GRANT_SHARED``
   * - ``ACQ_OWNED``
     - page absent, a way free
     - none
     - owned by host
     - ``GRANT_OWNED``
   * - ``ACQ_OWNED``
     - page absent, set full
     - recall of the victim
     - victim removed; page owned by host
     - ``GRANT_OWNED``
   * - ``ACQ_OWNED``
     - shared or owned, host the only sharer
     - none
     - owned by host
     - ``GRANT_OWNED``
   * - ``ACQ_OWNED``
     - shared or owned, other sharers
     - invalidate to every other sharer
     - owned by host
     - ``GRANT_OWNED``
   * - ``RELEASE``
     - host among the sharers
     - none
     - host removed; the way is invalid when no sharer is left
     - ``RELEASED``
   * - ``RELEASE``
     - page absent, or host not a sharer
     - none
     - unchanged
     - ``NOT_HELD``

A set holds up to eight pages. On a miss the new page takes the lowest-numbered invalid
way. In a full set the victim is the way with the fewest sharers. Ties are broken by the
slice's 16-bit LFSR, which steps once per lookup: the victim is the first tied way at or
after way ``LFSR[2:0]``, counting upwards with wrap-around. The victim's page is
recalled with an invalidate snoop to each of its sharers, the requesting host included
if it is one.

The late change of the victim rule gives a changed design, in which a full set's ways that
list the requesting host among their sharers are passed over unless every way lists it.
The fewest sharers and the LFSR then decide among the remaining ways as above, so the
victim can have more sharers than a way that was passed over. An owned way lists only its
owner, so an owner's other pages in the set are passed over as well. The requesting host is
snooped in a recall of the changed design only when every way lists it.

.. list-table:: Victim of a miss (``ACQ_SHARED`` or ``ACQ_OWNED``)
   :header-rows: 1
   :widths: 34 33 33

   * - Set
     - Base design
     - Changed design
   * - A way is invalid
     - The lowest invalid way, with no recall
     - The same
   * - Full, no way or every way lists the host
     - The first way with the fewest sharers at or after ``LFSR[2:0]``
     - The same
   * - Full, some ways list the host
     - The first way with the fewest sharers at or after ``LFSR[2:0]``
     - The first way with the fewest sharers at or after ``LFSR[2:0]``, counting only the
       ways that do not list the host

A hit or a ``RELEASE`` chooses no victim, and the LFSR steps once per lookup in both
designs.

A lookup that finds an uncorrectable ECC error in any way of its set completes with
``ECC_ERROR`` and changes nothing. A correctable error is corrected and written back
with the set.

Completions
-----------

Every accepted request gets exactly one completion, on the channel that it came in on.

.. list-table:: Completion word (``cpl0_data``, ``cpl1_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``tag``
     - the request's tag
   * - 19:16
     - ``host``
     - the request's host
   * - 21:20
     - ``opcode``
     - the request's opcode
   * - 23:22
     - reserved
     - zero
   * - 26:24
     - ``status``
     - see the next table
   * - 31:27
     - reserved
     - zero
   * - 62:32
     - ``page``
     - the request's page field as received
   * - 63
     - reserved
     - zero

.. list-table:: Completion status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``GRANT_SHARED``
     - the host is a sharer of the page
   * - 1
     - ``GRANT_OWNED``
     - the host is the only holder of the page
   * - 2
     - ``RELEASED``
     - the host no longer holds the page
   * - 3
     - ``NOT_HELD``
     - a release from a host that held nothing
   * - 4
     - ``FORMAT_ERROR``
     - the request failed the format check
   * - 5
     - ``ECC_ERROR``
     - an uncorrectable error in the page's set

A completion holds its transaction entry and its set until it is accepted at the
completion port. The cluster must deliver every completion to its host before it
delivers any snoop that the subsystem sends later, so that a host is never snooped for a
page before it has been granted it.

A host that sends ``ACQ_SHARED`` for a page that it owns gives up writing the page when it
sends the request, as it does with ``RELEASE``. Its completion can reach it after another
host has been granted a shared copy, and while the request is pending the host must answer
a ``DOWNGRADE`` snoop for the page.

Snoops
------

A snoop asks one host to give up or downgrade its copy of a page. The subsystem sends a
snoop only while it holds a credit. Its credit count is 8 after ``rst_n``. Each ``clk``
cycle with ``snp_credit`` high is one pulse. The count gains a pulse two cycles after it is
on ``snp_credit`` and gives up a credit in the cycle in which ``snp_valid`` shows the snoop,
and a pulse that would take it above 15 is lost. ``STATUS`` shows this count. Every snoop
gets one response.

.. list-table:: Snoop word (``snp_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``host``
     - host to snoop
   * - 5:4
     - ``kind``
     - 0 ``INVALIDATE``, 1 ``DOWNGRADE`` (keep a shared copy)
   * - 10:6
     - ``entry``
     - transaction entry, returned in the response
   * - 15:11
     - reserved
     - zero
   * - 46:16
     - ``page``
     - page to snoop (the victim's page in a recall)
   * - 63:47
     - reserved
     - zero

.. list-table:: Snoop response word (``snp_rsp_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``entry``
     - the snoop's entry
   * - 8:5
     - ``host``
     - the answering host, not checked
   * - 31:9
     - reserved
     - ignored

Responses may arrive in any order and in consecutive cycles. A snoop is outstanding from
the cycle before ``snp_valid`` shows it until its response. A response for an entry that
has no snoop outstanding is dropped and counted in ``SNOOP_ERRORS``. A transaction
with snoops completes after its last response.

Ordering
--------

.. list-table:: Where requests meet
   :header-rows: 1

   * - Requests that meet on
     - Outcome
   * - one set (page bits 9:0), one channel
     - carried out one at a time in the order accepted
   * - one set, both channels
     - carried out one at a time; the order between the channels is free, but neither
       channel is overtaken without limit while both channels' completions are accepted.
       Of two requests for one set that meet in the
       same cycle, the one that has waited longer in its channel's input register goes
       first, and channel 0 on a tie. A request accepted while that register is full
       waits in a one-entry buffer in front of it and counts from its move into the
       register. Until a request is matched, later requests of the other channel for its
       set can park ahead of it in the replay queue, so up to 66 of them can go first
   * - one page
     - as for one set
   * - different sets
     - independent; their completions may return in any order
   * - a full transaction table (32 entries)
     - the replay head, channel 0 and channel 1 take the free entries in rotation
   * - a full replay queue (64 requests)
     - a request that must wait stays at its channel's input and ``reqN_ready`` falls;
       when both channels wait for a slot, they take freed slots in turn

Each transaction takes effect on the directory in its slice, and its completion returns
before any later transaction of its set starts. A testbench can therefore apply
transactions of one set to its model in the order of their completions. A request for a
set with a live transaction, or for a set for which an earlier request is still waiting,
waits in the replay queue and is never overtaken in its set.

Passing bus
-----------

``pass_out_valid`` is ``pass_in_valid`` delayed by exactly three cycles. Each stage loads
its data only when the stage before it holds a valid word, so ``pass_out_data`` is the
data of the most recent valid word that has passed all three stages, and holds between
words. The stages take no reset, so the bus runs through a core reset. Until the first
valid word has left, ``pass_out_data`` is unknown.

Register ring
-------------

The ring carries one frame at a time: the configuration master sends a request frame and
waits for its response frame before it sends the next one. A frame is six bytes on six
consecutive ``ring_clk`` cycles with ``ring_in_valid`` high, and at least one cycle with
valid low separates two frames. A cycle with valid low in the middle of a frame ends it,
and the partial frame is dropped. A burst of more than six bytes breaks the frame rule,
and what the ring stop does with it is not specified.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Bits
     - Field
     - Meaning
   * - 0
     - 7
     - ``response``
     - 0 in a request, 1 in a response
   * - 0
     - 6
     - ``write``
     - 1 write, 0 read
   * - 0
     - 5:3
     - ``node``
     - register node along this subsystem's chain: 0 top, 1 ``u_slice_nw``,
       2 ``u_slice_ne``, 3 ``u_slice_se``, 4 ``u_slice_sw``
   * - 0
     - 2
     - ``ack``
     - set in the response when a node carried out the access
   * - 0
     - 1:0
     - ``hop``
     - ring stops still to pass before the addressed one
   * - 1
     - 7:0
     - ``address``
     - register byte address
   * - 2 to 5
     - 7:0
     - ``data``
     - 32-bit data, least significant byte first

A ring stop forwards a request frame whose ``hop`` is not zero with ``hop`` decremented,
and forwards every response frame unchanged, one ``ring_clk`` cycle later. It takes a
request frame whose ``hop`` is zero into the core clock domain and sends it down the
register chain. Each node decrements ``node`` in a request that it passes on. The node
that receives ``node`` equal to zero carries out the access, sets ``response`` and sets
``ack`` when the address is mapped. A read returns the register in ``data``, and a write
returns the data written. A frame that no node took comes back with ``response`` set,
``ack`` clear, ``node`` five less than sent and its other fields as sent. Reads of unmapped
addresses return zero.

The core-side chain carries each frame as six bytes on consecutive ``clk`` cycles. The
ring stop collects a whole frame before it sends it down the chain, and a whole response
before it sends it on the ring, so a reset of either domain never leaves a partial frame
behind. A reset of either domain drops any frame in progress in the subsystem, and the
master must send that request again. ``ring_clk`` may stop between frames. The directory
keeps serving requests, and both clocks must run during a reset.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - read
     - 0x50440100
     - identifies the top register node
   * - 0x04
     - ``CONTROL``
     - read, write
     - 0
     - bit 0 ``HALF``: the half of the pooled space that this subsystem serves. Write
       ``HALF`` only after a core reset and before the first request.
   * - 0x08
     - ``FORMAT_ERRORS``
     - read, write clears
     - 0
     - bits 15:0: format-error completions, saturating
   * - 0x0C
     - ``SNOOP_ERRORS``
     - read, write clears
     - 0
     - bits 15:0: snoop responses that matched no outstanding snoop, saturating
   * - 0x10
     - ``STATUS``
     - read
     - see meaning
     - bits 5:0 transaction entries in use, bits 14:8 requests in the replay queue,
       bits 19:16 snoop credits held, as counted in section Snoops (0x00080000 when idle
       after reset)

Slice registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - read
     - 0x50440200
     - identifies a slice register node
   * - 0x04
     - ``LFSR``
     - read, write
     - 0xACE1
     - bits 15:0: a write loads the victim LFSR (zero loads as 1); a read returns its
       present value
   * - 0x08
     - ``ECC_CORRECTED``
     - read, write clears
     - 0
     - bits 15:0: lookups with at least one corrected way, saturating
   * - 0x0C
     - ``ECC_UNCORRECTED``
     - read, write clears
     - 0
     - bits 15:0: lookups with an uncorrectable way, saturating
   * - 0x10
     - ``ECC_LOG``
     - read, write clears
     - 0
     - last failing lookup: bits 7:0 set, bits 10:8 lowest failing way, bit 15
       uncorrectable, bit 16 valid
   * - 0x14
     - ``ECC_INJECT``
     - read, write
     - 0
     - bit 0 ``ARM``, bit 1 ``DOUBLE``, bits 6:2 first bit, bits 11:7 second bit, bits
       14:12 way. While ``ARM`` is set, the next lookup that writes its set stores the
       chosen way's 32-bit word with the first bit inverted, and the second as well when
       ``DOUBLE`` is set. ``ARM`` then clears.

The bit numbers of ``ECC_INJECT`` count within the stored way word: bits 19:0 tag, 21:20
state, 25:22 owner, 30:26 Hamming check bits and 31 the overall even parity. When both bit
numbers are equal, that bit is inverted once. A lookup that fails with ``ECC_ERROR`` writes
nothing, so it leaves ``ARM`` set.

The LFSR is a Fibonacci register with taps 16, 14, 13 and 11 that shifts right: the new bit 15 is
the exclusive OR of bits 0, 2, 3 and 5. Every lookup that the slice reads, whatever its outcome,
uses the LFSR's present value and then steps it once. Node 1 serves the slice of page bits 1:0
equal to 0, node 2 the slice of 1, node 3 of 2 and node 4 of 3. When one lookup finds both
correctable and uncorrectable ways, ``ECC_LOG`` holds the lowest uncorrectable way. Writes to
read-only registers are acknowledged and change nothing.

Bits that a table does not name read as zero, and writes to them are ignored. Only the
addresses in the tables are mapped. Any other address, an unaligned one included, is
unmapped.

Resets
------

``rst_n`` and ``ring_rst_n`` assert asynchronously and are released synchronously in
their own domains. While ``rst_n`` is low and until every slice has cleared its arrays
after it, ``req0_ready`` and ``req1_ready`` are low and no completion or snoop is valid.
The slices clear their 256 sets after the release, and ``req0_ready`` and ``req1_ready``
rise at the 265th ``clk`` edge after ``rst_n`` rises. ``snp_credit`` and ``snp_rsp_valid``
are ignored while ``rst_n`` is low, and must stay low from its release until the ready
signals rise. The passing bus is not reset.

A request frame for this ring stop that arrives during a core reset is either dropped without
a response or held and carried out after the reset ends; the master must accept both. The ring
stop takes a frame whose first byte is sampled at the third ``ring_clk`` edge after
``ring_rst_n`` rises, or later. A core reset alone clears the directory, the transaction
table, the replay queue, the snoop credits (to 8), the top and slice registers and the core
side of the ring stop.
Frames in progress in the subsystem are dropped, and the ring side keeps forwarding
frames for other ring stops. A ring reset alone clears the ring side of the ring stop
and drops any frame in progress. The directory and its registers keep their contents.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Reset
     - Minimum low time, with both clocks running
   * - ``rst_n``
     - 32 ``clk`` cycles and 8 ``ring_clk`` cycles
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles and 32 ``clk`` cycles

The east-edge partners are reset with ``rst_n``, so every east-edge channel starts empty.

Slice ports
-----------

The slice ``pgdir_slice`` is instantiated four times in the top. All its ports are on
the edge that faces the spine, in the order below, and all are synchronous to ``clk``.
Every input is registered inside the slice and every output comes from a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``lkp_valid``
     - in
     - 1
     - lookup valid; the top sends one only while it holds a credit
   * - ``lkp_data``
     - in
     - 39
     - lookup word
   * - ``lkp_credit``
     - out
     - 1
     - one pulse for each lookup taken from the slice's three-entry queue
   * - ``rsp_valid``
     - out
     - 1
     - response valid
   * - ``rsp_data``
     - out
     - 48
     - response word
   * - ``reg_in_valid``, ``reg_in_data``
     - in
     - 1, 8
     - register chain input
   * - ``reg_out_valid``, ``reg_out_data``
     - out
     - 1, 8
     - register chain output
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset

.. list-table:: Lookup word (``lkp_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - set (page bits 9:2)
   * - 27:8
     - tag (page bits 29:10)
   * - 31:28
     - host
   * - 33:32
     - opcode
   * - 38:34
     - transaction entry

.. list-table:: Response word (``rsp_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``entry``
     - the lookup's entry
   * - 7:5
     - ``status``
     - completion status (codes 0, 1, 2, 3 and 5)
   * - 9:8
     - ``new_state``
     - 0 invalid, 1 shared, 2 owned: the page's way after the lookup
   * - 11:10
     - ``snoop``
     - 0 none, 1 invalidate other sharers, 2 downgrade the owner, 3 recall the victim
   * - 27:12
     - ``sharers``
     - hosts to snoop
   * - 47:28
     - ``snoop_tag``
     - tag of the page to snoop: the victim's in a recall, else the request's

After its reset and the clearing of its arrays the slice sends three ``lkp_credit``
pulses, and the top's credit count for it starts at zero. The slice answers every
lookup with exactly one response, in the order in which it received the lookups. It never holds two lookups of one set, because the
top's set lock allows one live transaction per set.
