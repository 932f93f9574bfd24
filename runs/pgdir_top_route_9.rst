Top route pass 9 (trial): the key-match loop, spare hold buffers and a late slew repair
=======================================================================================

Starting point: the top of ``top_route_8`` with its stack and threshold-voltage ECO, signed
off as ``top_signoff_10``: setup -101.6 ps at SS in func (246 endpoints, -7.5 ns), slew over
320 ps at 6 pins, hold +2.1 ps, routing, DRC and LVS clean. The figures name their runs in
``runs/runs.csv``.

What the paths showed
---------------------

Three groups of the extracted ``top_route_8`` (``6_final`` with its SPEF, 278 endpoints
within 60 ps of failing at SS):

* The loop from the ingress registers through the transaction table's and the replay
  queue's key match and the consume decision back into the ingress registers' enable
  (``u_ingress1.main_data[41]`` into ``u_ingress0.main_data[82]``, -101.6 ps; 93 endpoints
  into ``u_ingress0.main_data``, the skid clock gates' enables at -42 to -52 ps and the
  replay queue's waiting keys at -34.1 ps). ``main_data[41]`` stood at x 216 um beside the
  request pins and its first gate of the match at x 179 um: 166 ps on that arc, most of it
  wire. The consume decision came back through a BUFx24 with 67 loads at x 218 um and
  158 ps on the next arc. The loop crossed the 40 to 80 um between the pins and the match
  twice.
* Request inputs: ``req1_data[68]`` into ``u_ingress1.main_data[68]`` at -46.3 ps behind
  seven hold buffers (about 330 ps at SS), with +138.1 ps of hold at FF on the same path and
  +93.3 ps into ``skid_data[68]``. On the global route (``top_grt_11``) its hold was already
  +108.7 ps: the buffers came from the tree stage's repair on placement estimates and from
  the first route round, and no step took spare ones out; the trim only swapped buffers to
  faster ones on paths that failed setup on the global route.
* Slew: the six pins over 320 ps sit on two nets, each driven by a BUFx2 placement buffer
  with 29 fF of wire (``net6691`` over 108 um, ``net7845`` over 72 um). The global route of
  ``top_grt_11`` already read 322.2 and 287.7 ps at their loads: the settle round's setup
  repair, which sizes cells after the round's slew repair, had left them so.

Changes
-------

RTL (``pgdir_top_ingress``): the format check of the reserved bits and the opcode is made
on the word being loaded and held in ``format_error_q`` beside ``main_data``; only the
compare of the page's top bit with the half register, which software may write while a
request waits, stays after the register. The ingress's outputs are the same in every cycle,
and the bench runs pass with the same figures (2,000 lookups per 1,000 cycles, 11 cycles of
idle latency). The 86 bits of ``main_data`` that only the format check read have no loads
now, and synthesis drops them: 38,219 cells from synthesis against 38,736.

Placement (``flow/pgdir_top/place.tcl``): after the first global placement, each of the 24
ingress registers that the key match reads (ten key bits, the page's top bit and the held
format check of each channel) is set at the centre of the cells that it drives, found
through buffers and inverters, and held there. The 109 cells that feed only those registers'
data inputs are taken up, and an incremental global placement places them again from the
first placement. The key registers moved from x 175 to 219 um (18 of 20 east of 205 um) to
x 196 to 198 um. A first
trial placed the whole top again around the held registers; its west end came out otherwise
and the global route overflowed two gcells beside the passing bus's west stage (x 7.4 to
8.0 um), so the flow errors there and the trial was not carried on. An incremental
placement with every cell still placed does nothing (GPL-0156), which a second trial showed.

Route stage (``flow/pgdir_top/route.tcl``, ``hold_trim.tcl``): each round, after the trim,
removes hold buffers on paths within the 50 ps setup margin where the hold slack through the
buffer, less the buffer's own largest delay, stays at the 10 ps margin, reading the slack
again after each removal; the round's hold repair follows. On the global route of
``top_grt_11`` (a trial, not saved) it removed 17 of 91 such buffers and took
``req1_data[68]`` into ``u_ingress1.main_data[68]`` from -3.9 to +69.7 ps, the worst hold
staying at -1.1 ps. The settle round now repairs slew and capacitance once more after its
setup sizing and before its hold repair.

Results
-------

Each stage's figures on SS, from the flow's own reports (``runs/runs.csv``):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``top_route_8``
     - this trial
   * - cells from synthesis
     - 38,744 (``top_signoff_10`` counts 38,736)
     - 38,219 (``top_synth_9``)
   * - placement, setup on placement estimates, ideal clocks (ps)
     - -14.0 (``top_place_17``)
     - +1.4 (``top_place_20``)
   * - clock stage after its repair (ps)
     - -0.1 (``top_clock_9``)
     - -28.1 (``top_clock_11``)
   * - global route before repair (ps, ns)
     - -235.3, -116.7 (``top_grt_11``)
     - -132.8, -63.5, no overflow (``top_grt_13``)
   * - start of route round 1 (ps)
     - -192.9
     - -124.7
   * - start of route round 2 (ps)
     - -115.9
     - -49.4
   * - global route after its rounds (ps, ns)
     - -77.9, -9.0, hold -1.1 (``top_grt_11``)
     - -66.6, -14.1, hold +1.8 (``top_grt_14``)

The first run of the route stage (``top_grt_13``) stopped in its second round with EST-0104:
the removal of spare hold buffers ran right after the trim's swaps, before the parasitics were
read again, which the trim's own comment warns of. The removal now reads them before and after
it; a test on ``top_grt_11``'s database with one swap ahead of it removed 16 buffers and the
setup repair then ran. In ``top_grt_14`` the removal took out no buffer in round 1 and 5 of 161
candidates in round 2. Round 3 started worse than round 2 (-74.0 against -49.4 ps), which ended
the rounds; the settle round took it to -66.6 ps.

On the global route the ingress key registers no longer start the worst paths. Those start at
the replay queue's head register (``u_replay.head_q_valid`` at x 170.5 um, 537 endpoints into
``u_replay.slot_key``, the skid clock gates' enables at -29 to -44 ps): the head's valid selects
each match port's source, then the key match, the grants and the park decision write the
waiting keys. On the worst path (``head_q_valid`` into ``u_replay.slot_key[186]``, -66.6 ps) the
launch clock arrives at 481.5 ps and the capture clock at 388.9 ps at SS, so 64 ps of the miss is
skew after the 28.4 ps of common-path credit. That path is no loop, so the routed top's clock cell
swaps could take part of it back, and they did.

Detailed route and ECO
----------------------

The detailed route (``top_route_9``) ran its eight bounded iterations at 32,961, 9,871, 9,155,
837, 169, 51, 23 and 16 violations (``top_route_8``: 31,270 at the first and 13 at the last), in
38 minutes at 12 threads and 22.2 GB. The stack ECO removed 12 stacks at 12 markers, all M3
shapes of signal nets against VDD or VSS. It left four markers that are one place: an M4
end-of-line spacing between ``u_pass_bus.stage_west_data[452]`` and ``net14915`` at x 12.42 um,
y 150.77 um, beside the first VSS strap's stacks near the west pins. No step here can move a
signal wire on the routed top, so this place stays a router violation.

The extracted top read -62.1 ps before the ECO (833 register data pins, -19.5 ns;
``top_route_8``: -142.5 ps). The data cells' swaps took it to -30.4 ps, and 42 of 67 clock cell
swaps for skew took it to -14.6 ps (35 register data pins, -0.36 ns), with hold at +1.9 ps
(``top_repair_16``). No clock cell was swapped for the port registers, which lay within
46.6 ps of the mean. Seven pins were over the slew limit before the ECO and two after it.

Sign-off
--------

Whole runs of both designs on this top (``top_signoff_11`` and ``top_eco_signoff_7``,
recorded with ``--record`` in the branch's ``runs/signoff.csv``), with the pending rows for
setup, slew and routing written from the figures above::

  SIGNOFF FAIL pgdir_top (not signed off): 23 passed; failed: drc, levels; open: equiv, rtl, routing, slack, electrical; not applicable: frozen, antenna, faults, record
  SIGNOFF FAIL pgdir_top-eco (not signed off): 24 passed; failed: drc; open: equiv, rtl, routing, slack, electrical; not applicable: frozen, antenna, faults, record

* drc: ``M4.S.2`` (minimum M4 spacing, 40 nm) at two points at x 12.42 and 12.45 um, y 150.78 um:
  the same place as the routing violation, which had no pending row of its own at drc.
* levels: the slice's recorded verdict (``slice_signoff_8``) is older than
  ``rtl/pgdir_top_ingress.v``, a file that the slice's configuration also reads, so the slice
  needs a whole run again before the top's levels check passes. The slice itself is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_10`` (``top_route_8``)
     - ``top_signoff_11`` (``top_route_9``)
   * - setup at SS, func (ps)
     - -101.6
     - -14.6
   * - failing endpoints, total (ns)
     - 246, -7.5
     - 57, -0.36
   * - hold (ps)
     - +2.1
     - +1.9
   * - router violations
     - 0
     - 4 markers at one place (M4 end-of-line spacing, two signal nets)
   * - DRC in the 125 sampled windows
     - 0
     - 2 (M4.S.2 at that place)
   * - LVS
     - clean
     - clean
   * - slew over 320 ps (pins, worst ps)
     - 6 at SS, 335
     - 2 at SS, 452.9; 1 at TT and FF
   * - port registers from the mean at SS (ps)
     - 46.5
     - 33.3
   * - mean register clock latency at SS (ps)
     - 423.1
     - 446.4
   * - static drop (%)
     - 1.47 (VSS)
     - 1.37 (VSS; VDD 1.11)
   * - power (mW)
     - 184.6
     - 184.7
   * - cells from synthesis (sign-off's count)
     - 38,736
     - 38,211
   * - mutants, coverage
     - 27 of 30, 19 of 20; pass
     - 27 of 30, 19 of 20; pass

Flat timing of both designs (``scripts/flat_timing.sh``) meets hold at every instance in both
modes at SS and FF and keeps the boundary clock at +3.7 to +12.3 ps from the slices'
registers at SS, and fails setup only inside the top, at -14.6 ps. The scan shift simulation
passes its 48 segments on the final netlists of both designs. The array paths of the top
read +515.4 ps (read setup), -3.5 ps (write setup, ``u_replay.u_bank1`` write data), +153.0 ps
(read hold) and +13.5 ps (write hold).

Wire ECO and clock walk
-----------------------

Two scripted steps were added to the ECO on the routed database (``make top-repair``), and the
pass was then merged.

Wire edit (``flow/pgdir_top/wire_eco.py`` with its list ``flow/pgdir_top/wire_edits.txt``), after
the stack ECO: the router ended ``net14915``'s M4 wire at x 12.396 um on the track at y 150.78 um,
26 nm from the line end of ``u_pass_bus.stage_west_data[452]`` on the same track (M4 end-to-end
spacing 40 nm, end-of-line keep-out 48 nm). The wire's via up to M5, its M5 jog and the start of
its M6 wire step one M5 track west, to x 12.348 um, where M5 is free between y 150.78 and
151.12 um and the VSS stack pads at x 12.045 to 12.255 um stay 75 nm away (six points move;
the gap becomes 74 nm). The stage fails if the net holds another number of points at that
place, so a changed detailed route stops it, and it checks that the wire's own entries differ
from the route's only in the moved coordinate. With a wrong count in the list it stopped as
intended ("has 6 points ... the list says 5"). Its first version wrote the net's two M2 patch
rectangles at the die's origin, since it read them through a call that gives a shape by
another index; the whole sign-off runs of that build were stopped when LVS reported two M2
shapes at (0, 0) missing from the GDS, and were not recorded. The stage now reads each patch
from the wire's entries.

Clock walk (``flow/pgdir_top/repair_route.tcl``), after the leaf skew swaps: on the extracted
top every one of the 57 failing endpoints was launched by ``u_replay.head_q_valid``, clocked
through the register tree at 441 ps while the replay slot gates that clock its captures read
376 ps, and every data cell on its worst path was already of the fastest flavour. Each round
takes the worst path and tries the clock cells of its launch branch that the capture branch
does not share with their faster twin, then those of the capture branch with their slower twin,
at any level of the tree. A move stays if the worst setup slack gets better, or stays and the
total gets better, while hold at both corners keeps a floor of +1.0 ps and the port registers
below the cell stay within 45 ps of the mean clock arrival. After the walk the data cells' swap
runs once more on the paths that became the worst.

Results on SS, from the stage's log (run ``top_repair_18``):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Total (ps)
     - Failing register data pins
     - Hold (ps)
   * - extracted, before the ECO
     - -62.1
     - -19,470.7
     - 833
     - +3.6
   * - data cells' swaps
     - -30.4
     - -1,330.3
     - 129
     - +3.7
   * - leaf skew swaps (42 of 67 kept)
     - -14.6
     - -361.2
     - 35
     - +1.9
   * - clock walk (12 cells)
     - +0.1
     - 0.0
     - 0
     - +1.2
   * - data cells' swaps again, twins restored
     - +1.7
     - 0.0
     - 0
     - +1.2

The walk sped up the launch branch at ``clkbuf_4_15__f_clk_regs``, ``clkbuf_3_7_0_clk_regs``
and ``clkbuf_regs_0_`` (L to SL; 421 port registers below the last, which stayed within the
limit), and slowed the capture branch at six leaf buffers of the gates' tree, the two array
clock buffers ``clkbuf_array_214511`` and ``clkbuf_array_014509``, and the slot gate
``u_replay.u_slot_gate.u_icg_17`` (L to R). In all 635 cells took another flavour (545 before
the walk), no cell moved, and the wiring kept its 3,458,050 entries.

Sign-off after the wire edit and the clock walk
-----------------------------------------------

Both slices were signed off again in the same build folder (``slice_signoff_10``: SIGNOFF PASS
pgdir_slice, 29 passed; ``slice_eco_5``: SIGNOFF PASS pgdir_slice-eco, 30 passed), and then both
top designs (recorded)::

  SIGNOFF OPEN pgdir_top (not signed off): 27 passed; open: equiv, rtl, electrical; not applicable: frozen, antenna, faults, record
  SIGNOFF OPEN pgdir_top-eco (not signed off): 27 passed; open: equiv, rtl, electrical; not applicable: frozen, antenna, faults, record

(runs ``top_signoff_13`` and ``top_eco_signoff_9``). A first pair of runs of this build
(``top_signoff_12``, ``top_eco_signoff_8``) failed levels, since the build folder held no run
of the slice's own, and counted no slice power; they are recorded as they ended.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_11``
     - ``top_signoff_13``
   * - setup at SS, func (ps)
     - -14.6
     - +1.7
   * - failing endpoints
     - 57
     - 0
   * - hold at FF (ps)
     - +1.9
     - +1.2
   * - router violations, DRC, LVS
     - one place; 2 DRC markers; clean
     - clean; clean; clean
   * - slew over 320 ps (pins, worst ps)
     - 2 at SS, 452.9
     - 2 at SS, 452.9
   * - port registers from the mean at SS (ps)
     - 33.3
     - 34.2 (37.2 at FF)
   * - static drop (%)
     - 1.37 (VSS)
     - 1.30 (VSS; VDD 1.11)
   * - power (mW)
     - 184.7
     - 184.7

The open items are the two netlist comparisons (``tool:`` rows) and slew. Flat timing
(``scripts/flat_timing.sh``) passes in both modes at SS and FF for both designs, with +1.7 ps
of setup inside the top at SS, and the boundary clock at +0.1 to +12.4 ps at SS. The scan shift
simulation passes its 48 segments in both designs. The top array paths read +510.2 ps (read
setup), +1.7 ps (write setup, ``u_replay.u_bank1`` write data), +151.1 ps (read hold) and
+13.5 ps (write hold).

Status
------

Merged. Against ``top_route_8`` this pass closes setup and routing and takes the port skew and
the static drop down. Its margins are thin: +1.7 ps of setup at SS and +1.2 ps of hold at FF
rest on the ECO's flavour swaps, and any new route needs the wire edit list written again. The
slew misses remain: the settle round's late slew repair reads placement estimates and does not
see the two BUFx2 placement buffers that drive about 100 um of wire each.

Two trials on the slew did not reach it. A stage after the route stage that routed the placed
top afresh (``top_slew_1``) read hold -46.7 ps on its new route, where the route stage's own
incremental route had ended at +1.8 ps, so the detailed route would have followed other
guides; it was dropped. Sizing drivers inside the settle round on the parasitics that the
round reads (``top_grt_15``, branch ``slew``) sized one inverter and saw net11493 under its
280 ps threshold: the net reads 462.3 ps only on the global route that ends the round. The
next step is a slew repair after that route, on its own parasitics, with a second incremental
route for the nets that it changes.

A sizing pass after the round's last route (``top_grt_16``) sized seven drivers, among them
``place11769`` (310.0 to 233.5 ps), but no size of ``place11493``'s flavour met the 240 ps
target on that route with hold kept (which of the two bars stopped each size was not logged).
A stage after the route stage that reads
the route stage's global route back from the database and repairs on it (``top_slew_3``, branch
``slew``) buffered net11493 and two other nets with six buffers, and left no data pin over
320 ps on the global route; its first run stopped its incremental route on GRT-0116
(``top_slew_2``), and the second allowed congestion and wrote no congestion report. Its
detailed route (``top_route_10``) ended at 36 violations. The stack ECO cleared 25 of them, and
11 markers at six places were left: an M2 end-of-line spacing and four shorts between signal
nets, on M2, M3 and M4, at x 11.8 to 14.7 um beside the first VSS strap near the west pins,
and one recheck region at x 211.5 um. Route pass 7 (an M2 short) and route pass 9 (an M4
end-of-line spacing) left their signal-to-signal violations in the same strip, so the strip
beside the first VSS strap and its stacks, where the west input pins and their buffers crowd,
is the cause to fix next; one wire edit a route does not scale to six. This route was not taken
further.
