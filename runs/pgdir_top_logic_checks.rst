Top equivalence and RTL checks
==============================

The first whole run of the top (``top_signoff_1``) left both logic checks open. ``equiv``
compares the final netlist with the synthesized one, and ``rtl`` compares it with the RTL.
Run ``top_logic_checks`` covers the diagnosis, a change to the top's synthesis script, and
the checks repeated on unplaced netlists. The layout was not rebuilt, so both checks on a
final netlist still give the figures of ``top_signoff_1``.

Findings of the whole run
-------------------------

The checks reported::

  fail macros: 32 of 748 macro inputs differ from the synthesised netlist: u_slice_sw/scan_in[0],
    u_slice_sw/scan_in[1], u_slice_sw/scan_in[2], u_slice_sw/scan_in[3], u_slice_sw/scan_in[4] and 27 more
  fail registers: 8 of 6961 registers' next states differ from the RTL:
    u_ring_stop.u_request_fifo.read_gray[0], u_ring_stop.u_request_fifo.read_gray[1], ... and 3 more
  fail macros: 35 of 748 macro inputs differ from the RTL: u_slice_sw/rst_n, u_slice_sw/scan_in[0], ...
  note: 7 registers of the RTL have no partner: slice_rst_n[2], slice_rst_n[1],
    u_ring_stop.u_request_fifo.write_pointer[1], u_ring_stop.u_request_fifo.read_pointer[1], ...

Both checks repeated on copies of the same databases, with ``-j 2``, gave the same figures
(``equiv`` in 63 s, ``rtl`` in 177 s).

Slice scan inputs
-----------------

In the RTL, ``scan_in`` enters ``u_slice_nw`` and each slice's ``scan_out`` feeds the next
slice's ``scan_in``. After global placement the flow stitches top chain i through chain i
of every slice, with a lockup latch ahead of each slice, so every slice's ``scan_in[7:0]``
is driven differently in the final netlist. The configuration already lists the top's own
``scan_in`` and ``scan_out`` ports as inserted. Adding the slice pins was tried and
rejected by the command, because ``[[inserted]] ports`` takes only ports of the top::

  error run: [[inserted]] ports: u_slice_*/scan_in* matches no port of the final netlist

The change was taken out again, and both rows stay open as a limit of the command. Two
checks stand in for it. The slice's RTL reads no ``scan_in``, and the slice's own ``rtl``
check proves its outputs with ``scan_en`` at 0 for every value of ``scan_in``.
``scripts/scan_shift.sh --level top`` on the final netlist of ``top_route_2`` passed::

  scan_shift: 40 segments and 8 chains passed

Its negative run on a broken copy failed in exactly the four broken top segments, as it
must.

Merged registers
----------------

The missing partners were merged by Yosys during synthesis, not by the layout. The RTL
drives each slice's ``rst_n`` from its own flop (``slice_rst_n[3:0]``, all loaded from the
synchronized core reset), and each ring FIFO pointer keeps its top bit twice, in binary
(``write_pointer[1]``) and in Gray code (``write_gray[1]``, equal to it by construction).
The next states are equal, so ``opt_merge`` kept one flop of each group. The synthesized
netlist has ``slice_rst_n[0]`` alone on all four slice resets, and four of the eight
pointer top bits. A generic synthesis of the top RTL alone (``yosys`` with ``synth``
and ``opt``, no mapping) gave 6,902 flops with the merge and 6,909 with the registers
kept apart. The bench passes on the final netlist, and the comparisons below show that
nothing differs in function, so this is not a fault of the RTL and no reset or X is
involved.

The synthesized netlist of ``top_route_2``, read into an unplaced database, passes
``rtl`` on its own. The merge shows as a failure only together with the scan inputs. With
the 32 slice ``scan_in`` pins of that netlist rewired through inverters to stand for the
flow's stitching, the check gave again exactly the 8 Gray registers, the 3 slice resets
and the 7 registers without a partner of the whole run.

``flow/pgdir_top/synth.tcl`` now keeps these registers apart. After the hierarchy check it
runs ``proc``, splits the flops behind ``slice_rst_n`` and the FIFOs' ``*_pointer`` and
``*_gray`` into single bits with ``simplemap``, marks them ``keep``, and asserts that
exactly 20 flops are marked. Each slice now has its own reset flop, as the RTL intends,
and every register of the RTL has a partner of the same name. The mapped cell count moved
from 39,205 to 38,744 (5,733.0 to 5,693.0 um2), which is ABC's own variation on a slightly
different input, since the flop count rises by 7.

Results
-------

All runs are ``signoff run --only rtl`` (``equiv`` where stated) with the top's
configuration, the netlist paths pointed at the files named.

.. list-table::
   :header-rows: 1

   * - netlist
     - slice scan_in
     - registers
     - macro inputs
   * - final, ``top_route_2`` (whole run)
     - stitched by the flow
     - 8 of 6,961 differ
     - 35 of 748 differ
   * - synthesized, before the change
     - as in the RTL
     - 6,906 of 6,906 proved
     - 748 of 748 proved
   * - synthesized, before the change
     - rewired through inverters
     - 8 of 6,961 differ
     - 35 of 748 differ
   * - synthesized, after the change
     - as in the RTL
     - 6,966 of 6,966 proved
     - 748 of 748 proved
   * - synthesized, after the change
     - rewired through inverters
     - 4 of 6,966 undecided
     - 32 of 748 differ

With the rewired inputs the four undecided registers (``u_regs.snoop_errors[0]`` and
``u_snoop.current_page[28:26]``) are reported as undecided "with differences elsewhere",
and the check counts them against the item while another point differs. The same netlist
without the rewiring proves them.

What was not run
----------------

The changed synthesis has not been placed and routed, so ``equiv`` and ``rtl`` on a final
netlist with the change, and the bench on that netlist, remain to be run. Until the command
can name a hardened block's input pins as inserted, the 32 slice ``scan_in`` pins will
fail both checks, and ``rtl`` may list undecided registers with them.

The slice scan inputs held in functional mode
---------------------------------------------

``[[inserted]]`` takes only the top's ports under ``ports``, but its ``hold`` takes input
ports and instance pins alike (``signoff help logic``, equiv and rtl). The whole runs of the
final top of ``top_repair_20`` (``top_signoff_14`` and ``top_eco_signoff_10``) still failed
both checks on the 32 slice ``scan_in`` pins, with ``u_regs.snoop_errors[0]`` and
``u_snoop.current_page[27:26]`` undecided in ``rtl``.

Both configurations of the top now hold ``u_slice_*/scan_in*`` at 0 beside ``scan_en``.
This states functional mode for the stitched pins and no more: the flow drives them from the
top's chains and lockup latches, the RTL from the previous slice's ``scan_out``, and with
``scan_en`` at 0 the slice reads no ``scan_in``. The slice's own ``equiv`` and ``rtl`` checks
show the last point, since they compare the slice with its ``scan_in`` ports free and
``scan_en`` at 0 and pass (``slice_signoff_10``, ``slice_eco_5``). The scan paths themselves
are not compared; ``scripts/scan_shift.sh`` tests them on the final netlists.

On the same final top, ``signoff run --only equiv,rtl`` (``top_logic_try_1``) gave::

  PASS  equiv        6 of 6 items passed, 33 s
        note: compared only with scan_en = 0, u_slice_*/scan_in* = 0
  PASS  rtl          6 of 6 items passed, 56 s
        note: compared only with scan_en = 0, u_slice_*/scan_in* = 0

The three undecided registers were proved once the pins were held: as the earlier table
shows, they were undecided only while another point differed. The two ``tool:`` rows of each
design were taken out of ``signoff/pending``, and the whole runs that followed are in
``runs/runs.csv``.
