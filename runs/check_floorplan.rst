Floorplan check on a damaged database
=====================================

``scripts/check_floorplan.tcl`` was run on a copy of the placed slice in which tag array 0
had been turned to R0, ``rst_n`` had been moved to the north edge and the SI pin of one flop
in chain 3 had been disconnected (``CHECK_DB=build/flow/bad_place.odb``). It exited with 1::

  check_floorplan: FAIL tag array 0 is R0, not MY
  check_floorplan: FAIL tag array 0 is not flush with the west core edge
  check_floorplan: FAIL 1541 cells inside the keep-out of g_tag_array\[0\].u_sram.u_macro
  check_floorplan: FAIL port rst_n is not on the south edge
  check_floorplan: FAIL port rst_n is out of interface order
  check_floorplan: FAIL chain 3 does not reach scan_out[3]
  check_floorplan: FAIL 168 scan flops on no chain
  check_floorplan: 7 faults

The design check (``flow/lib/check_design.tcl``) failed on the same copy::

  check: FAIL check_setup: Warning: There is 1 unconstrained endpoint.
  check: FAIL placement: DPL-0033

On the placed slice both pass::

  check_floorplan: placed utilization 53.4% (cells 1472 um2, macros 4213 um2, core 10646 um2)
  check_floorplan: 1737 flops on 8 chains
  check_floorplan: passed
  check: pgdir_slice 3_place mode func passed

The damaged copy was made by a scratch script in ``build/flow`` and is not kept.
