run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
place_scan_enable,3_1_global,-627.0,-338133.4,-16.7,,,1436.4,scan_en timed at 1 GHz in the flow view; earlier RTL with 1707 flops
slice_place_1,2_floorplan,247.1,0.0,-19.2,,,1426.1,no placement yet; 10248 cells with taps
slice_place_1,3_1_global,234.4,0.0,-16.9,,,1429.0,timing-driven global placement; victim fenced
slice_place_1,3_place,168.6,0.0,-13.3,0,,1472.0,ideal clocks; hold before the tree; overflow from a trial global route; 10444 cells; SLVT 0%
top_place_1,3_1_global,-1890.4,-3927832.0,-17.6,,,5786.0,scan_en timed at 1 GHz in the flow view; slice stand-in views from its floorplan; stopped in setup repair
top_place_2,3_1_global,-607.7,-617836.2,-16.4,,,5778.1,scan_en bounded by the shift period in the flow view
top_place_2,3_place,-190.8,,,,,,setup repair reached this and the stage then stopped on report_cell_usage before writing its database
top_place_3,3_place,-209.5,-125607.2,-11.8,,,5928.3,no derates (the SDC had none and the flow stopped adding them); superseded
top_place_3,4_groute,-264.6,-244978.9,-11.2,0,,5928.3,first global route; stock layer adjustments; no derates; superseded
slice_clock_1,4_1_tree,171.6,0.0,-73.2,,,1497.7,tree without gate balancing; register latency 247 to 321 ps at SS; hold repair stopped at 2120 buffers (RSZ-0060)
slice_clock_2,4_cts,153.5,0.0,4.4,,,1662.6,gates balanced within 12 ps with 5 delay buffers; 2255 hold buffers; 12846 cells
slice_route_1,5_1_grt,143.2,0.0,5.1,0,,1664.7,global route M2 to M6; placement from slice_place_1
slice_route_1,5_route,,,,0,2,,2 M4 spacing markers at the abutting tag arrays after 64 iterations; fill stopped (DPL-0050)
slice_route_2,5_1_grt,129.9,0.0,5.0,0,,1660.9,tag arrays 2.16 um apart; 12824 cells
slice_route_2,6_final,175.1,0.0,-4.9,0,0,1660.9,"OpenRCX parasitics; area without fill as at 5_1_grt; signoff timing: setup +178.4 ps, hold -4.9 ps (12 endpoints), 13 spare tie nets unannotated"
slice_route_3,5_1_grt,130.1,0.0,14.2,0,,1692.9,hold margin 15 ps at global route; 13260 cells
slice_route_3,6_final,147.1,0.0,0.9,0,0,1692.9,"signoff timing: setup +149.3 ps, hold +0.9 ps; 13 spare tie nets unannotated (name clash)"
top_place_4,3_1_global,-46.7,-20446.6,-19.0,,,5829.9,derates in the SDC; slice views from the placed slice without its own derates; changed table and snoop RTL
top_place_4,3_place,1.4,0.0,-12.7,,,5953.8,ideal clocks; 42612 cells; SLVT 0.5%
top_place_4,4_groute,-105.9,-52406.9,-11.7,0,,5953.8,first global route at the stock adjustment; zero overflow after 20 extra iterations
top_place_5,3_1_global,-58.1,-40926.1,-14.1,,,5835.9,partial blockage along the spine centre line for the clock trunk; stopped in check_placement (DPL-0004 on 32 end caps under it)
slice_route_4,5_1_grt,129.6,0.0,18.3,0,,1755.4,hold margin 20 ps at global route; spare tie nets renamed; 14117 cells
slice_route_4,6_final,135.6,0.0,8.5,0,0,1713.0,whole signoff run: timing layout and decks pass; gatesim rtl record fail; IR 0.433%; clock slew 39.8 ps; port skew 15.9 ps
top_place_6,3_1_global,-58.9,-19606.0,-15.1,,,5828.0,clock tap columns only; slice views from the placed slice as the slice flow writes them (its derates kept)
top_place_6,3_place,4.9,0.0,-11.2,,,5958.0,ideal clocks; 42619 cells; SLVT 1.2%
top_place_6,4_groute,,,,,,,layer adjustment 0.25 as in the slice; FastRoute stopped in its overflow iterations with GRT-0229 (edge usage 65535)
top_place_6,4_groute,-165.4,-65215.6,-46.0,0,,5958.0,timed with the routed slice's views that replaced the placed ones during the run; not comparable with 3_place
slice_signoff_2,6_final,135.6,0.0,8.5,0,0,1713.0,rebuilt from synthesis with the same figures; recorded in runs/signoff.csv; bench coverage mutants now fail on the top's set ordering (contention and backpressure runs)
top_place_7,3_1_global,-60.8,-22484.4,-45.3,,,5828.3,slice views from the routed slice as the slice flow writes them (its derates kept); copied before the run
top_place_7,3_place,-15.9,-92.0,-46.0,,,5954.2,ideal clocks; hold is at the slice outputs whose views carry the slice's clock insertion; 42611 cells; SLVT 5.9%
top_place_7,4_groute,-165.9,-106386.3,-45.9,0,,5954.2,"zero overflow after 19 extra iterations; worst path into the west replay array's inputs, which faced away from its logic"
top_place_8,3_1_global,-64.4,-40925.0,-46.0,,,5829.9,replay arrays facing each other across a 12 um channel; otherwise as top_place_7
top_place_8,3_place,2.8,0.0,-46.1,,,5958.9,ideal clocks; hold at the slice outputs before the tree; 42762 cells; SLVT 2.8%
top_place_8,4_groute,-82.0,-52107.7,-46.0,0,,5958.9,zero overflow after 7 extra iterations; 549597 um of wire; early sign-off PARTIAL with lock placement exceptions constrained sdc passed
top_place_9,3_1_global,-99.4,-83267.9,-46.2,,,5861.8,as top_place_8 on the RTL with older-first same-set order and alternating replay slots; 39205 cells from synthesis
top_place_9,3_place,3.3,0.0,-46.1,,,5986.1,ideal clocks; hold at the slice outputs before the tree; 43085 cells; SLVT 1.0%
top_place_9,4_groute,-63.7,-36422.7,-46.0,0,,5986.1,zero overflow after 7 extra iterations; 547297 um of wire; early sign-off PARTIAL with lock placement exceptions constrained sdc passed; the register files' supply pins did not reach the grid (PSM-0069)
top_place_10,3_place,3.3,0.0,-46.1,,,5986.1,as top_place_9 with the register files joined to the grid by M6 straps and M7 at 5.4 um; placement unchanged; both nets pass check_power_grid
top_place_10,4_groute,-79.3,-32218.1,-46.0,0,,5986.1,zero overflow after 5 extra iterations; 546747 um of wire; early sign-off PARTIAL with lock placement exceptions constrained sdc passed
slice_signoff_3,6_final,137.3,0.0,1.5,0,0,1723.0,rebuilt on the RTL with tied victim-order bits; whole signoff run: 25 checks pass; power and ir first failed on a bench order check in the workload run; after the bench fix ir drop VSS 0.501% against 0.5%
slice_signoff_4,6_final,139.3,0.0,6.5,0,0,1723.0,"M5 straps at 2.7 um pitch instead of 5.4; ir drop 0.190%; whole signoff run: SIGNOFF PASS pgdir_slice, 28 passed"
top_place_11,3_place,2.1,0.0,-48.5,,,5986.0,as top_place_10 with slice views written without the slice's derate; 43086 cells; SLVT 0.9%
top_clock_1,4_1_tree,-244.3,-107618.4,-169.4,,,6097.2,stock obstruction handling put every H-tree buffer on the die's east edge; register latency 629 ps at SS; leaf nets up to 134 um; stopped
top_clock_2,4_1_tree,-125.1,-15298.9,-59.6,,,6087.3,tree built without obstruction handling; register latency 306 ps before balancing; top registers 500.8 ps and slice registers 492.7 ps at SS after 4 delay buffers
top_clock_2,4_cts,-60.8,-123.3,8.1,,,6432.9,after setup and hold repair at both corners; 48373 cells; misses on ingress inputs behind hold buffers and on two clock gate enables
top_route_1,5_1_grt,-54.5,-344.5,11.5,0,,6744.4,global route at the stock adjustment; 52563 cells after repair; 4190 more hold buffers
top_route_1,5_route,,,,,,,detailed route on 8 threads stopped in its third iteration (88334 then 58584 violations)
top_route_2,5_route,,,,,43201,,"detailed route bounded at -droute_end_iter 4 on 12 threads: 88334 58584 59670 45804 43201 violations; 107.6 minutes; markers at the west edge, the east edge and beside the east register files"
top_route_2,6_final,-114.6,-46359.6,-13.2,,40538,6744.4,extracted; six clock nets renamed; GDS merged with the slice's
top_signoff_1,6_final,-114.6,,-291.6,,40538,6690.4,whole signoff run: 10 passed; open equiv rtl routing ir drc lvs slack clocks electrical (structure and crossings pass after listing reserved bits and crossings); IR drop 14.24%; scan shift 40 segments pass; flat timing fails
slice_signoff_5,6_final,139.3,0.0,6.5,0,0,1727.9,whole signoff run at the default folder on the GDS of slice_signoff_4 with views written without the derate: SIGNOFF PASS pgdir_slice 27 passed
slice_clock_1,4_1_tree,169.2,0.0,-30.0,,,1495.2,own tree: BUFx16f root; driver and leaves of up to 32 registers per gate; arrays on their own branch after balancing; 5 balance buffers; mean register latency 200.8 ps at SS from placement
slice_clock_1,4_cts,169.2,0.0,5.0,,,1562.8,928 hold buffers; 11438 cells
slice_clock_1,5_1_grt,140.8,0.0,19.4,0,,1665.1,1403 more hold buffers; 12841 cells
slice_clock_1,6_final,156.4,0.0,6.2,0,0,1622.7,signoff run: clocks fail (slew 82.7 ps at TT on 11 pins under two leaves straddling the sharer array) and record; latency 178.9/138.5/116.3 ps SS/TT/FF; 2331 hold buffers
slice_clock_2,4_1_tree,159.6,0.0,-34.2,,,1495.8,clusters of up to 36 at 85% fill refined to the nearest centre with room; mean register latency 201.0 ps at SS from placement
slice_clock_2,4_cts,159.6,0.0,4.6,,,1569.4,11522 cells
slice_clock_2,5_1_grt,126.8,0.0,13.1,0,,1705.8,1871 more hold buffers; 13393 cells
slice_clock_2,6_final,136.8,0.0,1.1,0,0,1705.8,not judged: flow hold +1.1 ps at FF (scan_in[0] into lkp_data_q[4]); latency 181.4/140.7/118.5 ps SS/TT/FF; 2881 hold buffers; area as at 5_1_grt
slice_clock_3,4_1_tree,158.7,0.0,-34.4,,,1495.8,gates' root beside the ungated driver; mean register latency 200.5 ps at SS from placement
slice_clock_3,4_cts,158.7,0.0,4.5,,,1566.5,970 hold buffers; 11482 cells
slice_clock_3,5_1_grt,126.3,0.0,15.0,0,,1710.4,1973 more hold buffers; 13455 cells
slice_signoff_6,6_final,131.5,0.0,7.4,0,0,1668.0,whole signoff run of slice_clock_3 with --record at the default folder: SIGNOFF PASS pgdir_slice 28 passed; latency 185.3/143.8/120.7 ps SS/TT/FF; clock slew 39.4 ps; port skew 14.3 ps; 2943 hold buffers
top_place_12,3_place,1.4,0.0,-13.6,,,5937.7,pass-bus stage regions 11.7 x 58.3 um sized from their cells at 50%; synthesis keeps the duplicated reset and Gray flops; slice views of slice_signoff_6; 42520 cells; SLVT 4.8%
top_clock_3,4_1_tree,-633.6,-128426.1,-67.1,,,6138.1,7 clock gates copied into 352 of at most 16 registers; tree on the port nets only; two BUFx24 trunk repeaters; register latency 340.8 ps at SS before balancing and 394.3 after 2 delay buffers against 387.2 for the slices' registers; ring_clk 106.3 to 392.5 ps after 16 delay buffers
top_clock_3,4_cts,-71.5,-289.6,7.3,,,6569.1,after repair at both corners; 49066 cells; 5920 hold buffers against 4687 in top_clock_2 (2867 within 20 um of the west edge); gated registers now clocked a gate delay after the ungated ones; not routed
top_clock_3,4_shift,,,10.0,,,6575.7,"shift-mode session after the func repair: worst hold -44.3 ps at 42 endpoints on the ring stop's clk and ring_clk paths before repair, +10.0 after 91 hold buffers; 49157 cells"
top_power_grid_1,6_final,,,,,,,static drop estimate with analyze_power_grid on a copy of top_route_2 rebuilt with the new grid (M8 2.0 um at 6.4 um; M9 2.0 um at 8 um; 16 um pads on a 40 um grid per rail; register-file M5 0.216 um at 1.08 um): VDD 1.08% and VSS 1.16% against 14.24% and 12.52% on the old grid; not a sign-off run
top_place_13a,4_groute,,,,2302,,5879.4,passing-bus stage registers placed by script in bit order and held fixed through global placement; old array order; global route at 0.25 with 15 extra iterations; 1279 of 1561 overflowing gcells at x 140 to 150 um around the east replay array; 595968 um
top_place_13,3_place,-0.7,-0.8,-12.6,,,5862.1,as top_place_13a with the replay and payload array pairs swapped; 42730 cells; SLVT 0.4%
top_place_13,4_groute,-107.5,-81035.9,-11.6,0,,5862.1,global route at 0.25 on placement: no overflow; 560591 um; 58 s on 6 threads; ideal clocks
slice_eco_1,eco,,,,,,,victim-rule ECO on the slice_signoff_6 base stopped in the netlist edit: no spare INVx1 left (85 true sharer bits had their inverter behind a hold buffer)
slice_eco_2,6_final,133.9,0.0,4.9,,0,1668.0,victim-rule ECO on slice_signoff_6 with inverters found through buffers: 210 spare gates and 8 spare flops; 494 nets routed to 0 violations in 23.9 min on 3 threads; 822 nets rerouted; whole signoff run: SIGNOFF PASS pgdir_slice-eco 29 passed; IR 0.275%; 33.75 mW
top_clock_4,4_1_tree,-199.1,-60305.7,-66.0,,,6070.2,top_place_13 placement; enable nets of the 345 gate copies repaired before the tree (one enable fed 128 copies: 753 ps of slew and -633.6 ps in top_clock_3); register latency 395.2 ps at SS after 2 delay buffers against 386.7 ps for the slices' registers; 43472 cells
top_clock_4a,4_cts,-41.5,-183.2,5.1,,,6493.8,"as top_clock_4 with hold repair on BUFx2 only: 5694 BUFx2_R hold buffers, 3004 of all hold buffers within 20 um of the west edge; its global route at 0.25 overflowed at both edges (4959 after 3 iterations) and did not converge in 50 min (stopped)"
top_clock_4,4_cts,-1.1,-2.4,7.3,,,6352.5,HB2xp67 to HB4xp67 freed for the resizer before any repair: 2732 HB4xp67_R hold buffers; 46168 cells against 49186; global route at 0.25 of this database shows 185 overflow after 3 iterations (diagnostic run on 4 threads)
slice_signoff_7,6_final,131.5,0.0,7.4,,0,,whole signoff run of the slice_signoff_6 layout at commit f5a005e with the slice bench under [[extra_bench]]: SIGNOFF PASS pgdir_slice 29 passed (819 s at -j 4)
top_place_14,3_place,2.0,0.0,-9.6,,,5934.1,as top_place_13 with cells kept off 2.5 um strips beside the west and east edge pins and the stages' columns moved in by 3 um; 42787 cells
top_place_14,4_groute,-76.3,-41395.9,-8.1,0,,5934.1,global route at 0.25 on placement: no overflow; ideal clocks
top_clock_4b,4_cts,1.9,0.0,8.1,,,6410.3,"clock stage of top_place_14; 46143 cells; shift session leaves hold at +10.0; global route at 0.25 with 3 extra iterations (diagnostic, 4 threads): 153 overflow, 83 gcells at x 215 to 220 um where the east stage's first column stood over the east slices' clock tap; none at the west edge"
top_place_15,3_place,-14.0,-14.3,-9.9,,,5947.0,as top_place_14 with the east stage moved 1.5 um clear of the east slices' clock tap (columns at x 207.41 to 215.95 um); 42910 cells; SLVT 5.2%
top_place_15,4_groute,-131.2,-77742.3,-8.9,0,,5947.0,global route at 0.25 on placement: no overflow; 572615 um; ideal clocks
top_clock_5,4_cts,-6.6,-53.8,8.8,,,6436.9,"clock stage of top_place_15; 46355 cells; SLVT 5.9%; shift session: hold -46.4 at 33 endpoints before, +3.7 after 58 buffers; global route at 0.25 with 3 extra iterations (diagnostic, 4 threads): 39 overflow on 36 scattered gcells"
top_grt_3,5_1_grt,-222.7,-124370.6,-53.6,0,,6445.4,global route of top_clock_5 with the two clock tap nets routed without the trunk rule: 0 overflow after 27 of 30 extra iterations; 636164 um; global-route parasitics; no timing repair (the repair on these parasitics moved the spine's cells 37232 um in all and the incremental route did not converge)
top_route_3,5_route,,,,,37,,detailed route of top_grt_3 bounded at iterations 0 to 7 (32134 8223 6816 656 135 52 37 37 violations); 536290 um; the ninth iteration (stubborn tiles) grew to 46 GB at 12 threads and was killed in two earlier runs
top_repair_3,5_3_repair,-274.0,-153635.0,-46.2,,,6445.4,extracted top_route_3 before repair (1324 setup endpoints); the setup repair stopped with RSZ-0074 (rebuffering builds trees from the incremental global route whose guides miss a pin); no database written
top_clock_6,4_cts,-0.3,-0.8,6.2,,,6455.5,"clock stage of top_place_15 with leaf clusters of 16 registers within 25 um and clock gates clustered in fours within 40 um (was 30 within 50 um and gates within 221 um); 46308 cells; 2448 func hold buffers; shift session: hold -58.2 before, +6.2 after; register mean 395.5 ps against the slices' 386.5 ps; 7 threads"
top_grt_4,5_1_route_before_repair,-105.4,-72960.6,-26.2,0,,6455.5,global route of top_clock_6 with only the trunk's three nets keeping a non-default rule: 0 overflow after 12 of 30 extra iterations; 632125 um; global-route parasitics before repair (top_grt_3 read -222.7 and -53.6 here); the repair with the global route as the resizer's source had not ended its first 1500 moves after 40 minutes and was stopped
top_grt_5,5_1_grt,-91.9,-38721.0,-6.8,0,,6524.0,"the route of top_grt_4 repaired on its own parasitics read back as fixed (setup +20.1 and hold +10.0 with changed nets estimated from placement; 361 resized cells, 31 buffers, 6 clones, 4 hold buffers) and the changed nets routed incrementally; 46934 cells; the worst path is cpl0_ready behind a 141 ps HB4xp67 input hold buffer; 7 threads"
top_route_4,5_route,,,,,56,,detailed route of top_grt_5 bounded at iterations 0 to 7 (34198 9052 7651 931 177 81 62 56 violations); 547235 um; 12 threads; peak 22.7 GB
top_repair_4,5_3_repair,-124.8,-106715.4,-7.0,,,6524.0,extracted top_route_4 before repair (1423 setup endpoints); the setup repair without rebuffering and cloning stopped at once with RSZ-0074 on net _13633_ (the routed database's guides miss a pin); no database written
top_repair_5,5_3_repair,-124.8,-106715.4,-7.0,,,6524.0,"as top_repair_4 with a fresh global route before the repair and every move allowed; stopped with RSZ-0074 on net7956 (found route to 1 pins, expected 5) during the setup repair; no database written"
top_repair_6,5_3_repaired,-17.6,-135.5,5.3,,,6536.0,as top_repair_5 with setup repaired by sizing alone: 801 resized cells took setup from -124.8 to -17.6 (25 endpoints) and 8 buffers hold from -7.0 to +5.3 on extracted wires with changed nets estimated from placement; 672 cells and 1766 nets to route again; the detailed route then reported pins not visited on many nets (the fresh global route's guides did not match the routed wires) and crashed after checkConnectivity break on net clk; no database written
top_repair_7,5_3_repaired,-58.9,-9846.6,5.3,,,6539.0,repair stage with the database's own guides and setup repaired by sizing alone (no RSZ-0074): setup -124.8 to -58.9 and hold -7.0 to +5.3 (9 buffers) on extracted wires with changed nets estimated from placement; 1378 cells and 3112 nets to route again; the detailed route reported 11196 pins not visited and crashed after checkConnectivity break on net snp_data[14]; no database written; the final database is taken from top_route_4
top_signoff_2,6_final,-136.6,,-11.5,,56,6470.0,make signoff from a clean checkout at commit 96697bd (scripts/signoff.sh of 9572b62): every stage repeated top_place_15 to top_route_4 exactly; whole run SIGNOFF FAIL pgdir_top 19 passed; drop 1.12%/1.18% and clock checks now pass; V6.S.1-2-3 47309 markers in the grid's M2-to-M7 stacks; 56 n-wells with no tap; 105 pins over 320 ps slew; hold -7.0 ps func FF and -11.5 ps shift FF
top_grt_6,5_1_grt,-43.4,-15807.0,9.4,,,,analysis on the top_grt_5 database: 170 of 3110 hold buffers on setup-violating paths (169 HB4xp67); the hold trim took the global route from -91.9 to -65.6 ps (TNS -38721 to -30991); two further repair rounds from the last round's global route reached -55.2 and -43.4 ps
top_grt_7,5_1_grt,-60.7,-29520.5,9.2,0,,6530.6,commit 68c9f62 from the clock stage of the clean build: four repair rounds from each round's global route with the hold trim (rounds start at -97.1 -92.8 -59.1 -54.6 ps); 46985 cells
top_route_5,6_final,-104.0,-79235.7,3.0,,22,,"detailed route of top_grt_7 bounded at iterations 0 to 7 (34327 8830 8171 611 101 30 22 22 violations); extracted final database; whole signoff run (top_signoff_3, not recorded): 20 passed, setup -104.05 ps at 1272 endpoints, func hold met, shift hold -17.5 ps, 111 pins over 320 ps slew"
top_route_5b,5_route,,,,,16,,"detailed_route again on the top_route_5 database with its wires kept, bounded at four iterations, 4 threads, 19.7 GB: 22 to 16 violations in the first iteration, 16 after the fourth; about 30 minutes; not in the flow"
top_place_16,3_place,-14.0,-14.3,-9.9,,,5947.0,commit c95c8f4 from its floorplan: the grid's M2-to-M7 stacks at a 78 nm V6 cut pitch; placement figures as top_place_15
top_clock_7,4_cts,,,1.8,,,6458.9,clock stage of top_place_16 with the trunk rule at double spacing and minimum width; shift session with 30 ps hold uncertainty on the clk and ring_clk crossings: hold -80.2 ps before its repair and +1.8 ps after; 46341 cells; register mean 395.5 ps against the slices' 386.5 ps
top_grt_8,5_1_grt,-122.7,-12313.0,-0.7,0,,6594.3,"global route of top_clock_7: repair_design with 30% slew and 20% capacitance margins (90 violations, 74 buffers); slice capture registers with 20 ps extra hold uncertainty; rounds start at -125.2 -64.4 -56.7 -42.9 ps; the last round's hold repair stacked four hold buffers on req1_data[51]; 47547 cells; 632032 um"
top_route_6,6_final,-158.9,-58081.5,4.5,,170,,detailed route of top_grt_8 bounded at iterations 0 to 7 (37781 12200 11606 1662 504 260 212 170 violations); placement blockages removed before fill; extracted final database
top_repair_8,5_3_repair,-120.4,-57446.3,4.5,,,,hold-trim ECO on the extracted top_route_6 database: 32 hold buffers swapped and 56 nets to route again; the detailed route read 1177660 violations at 30% of its first iteration and was stopped; no database written
slice_signoff_8,6_final,131.5,0.0,7.4,,0,1668.0,whole signoff run of the slice built by make signoff from a clean checkout at commit 96697bd (the layout of slice_signoff_6; hand-off views equal byte for byte) run again once the budgets existed: SIGNOFF PASS pgdir_slice 29 passed; drop 0.274%; clock slew 39.4 ps; recorded
slice_eco_3,6_final,133.9,0.0,4.9,,0,,"whole signoff run of the ECO slice built by the same make signoff, run again once the budgets existed: SIGNOFF PASS pgdir_slice-eco 30 passed; drop 0.275%; recorded"
top_eco_signoff_1,6_final,-136.6,,-11.5,,56,,"whole run of pgdir_top-eco in the same make signoff: the same misses as top_signoff_2, and frozen stopped with 'frozen.start is the final layout itself'"
top_signoff_4,6_final,-173.1,-58500,4.5,,163,6540.3,"whole signoff run of top_route_6 (commit c95c8f4): 20 passed; hold met in both modes at every corner; drop 1.15%; DRC clean in 125 of 621 windows; 163 router violations (138 M3 shorts to VDD or VSS at the grid's M2-to-M7 stacks); 4 LVS shorts; 25 pins over 320 ps slew at SS; ir, clocks and drc failed only on stale pending rows"
top_eco_signoff_2,6_final,-173.1,-58500,4.5,,163,,whole run of pgdir_top-eco on top_route_6 with the slice of slice_eco_3: 23 passed; frozen refused a copy of the base database as well ('frozen.start is the final layout itself')
top_signoff_5,6_final,-173.1,-58500,4.5,,163,6540.3,whole signoff run of top_route_6 with the pending list brought up to date: SIGNOFF OPEN pgdir_top 23 passed; open equiv rtl routing lvs slack electrical; recorded
top_eco_signoff_3,6_final,-173.1,-58500,4.5,,163,,"whole run of pgdir_top-eco on top_route_6 with the slice of slice_eco_3, no frozen section: SIGNOFF OPEN pgdir_top-eco 23 passed; same open items; recorded"
top_repair_9,6_final,-50.4,-6246.7,2.5,,,,threshold-voltage ECO (flow/pgdir_top/repair_route.tcl of this pass) on the routed top of top_route_6: 1270 cells swapped to faster twins of one layout on its extracted wires and applied without the timer; no cell moved and no wire changed; sign-off timing checks of the result read setup -50.4 ps (495 of 14678 endpoints; -6.6 ns) and hold +4.5 ps in both modes; slew 25 pins as before
top_grt_9,5_1_grt,-71.4,-8124.5,1.2,0,,6644.6,global route of top_clock_7 with the route stage of commit c70a1eb (50 ps setup margin and a settle round): rounds start at -125.2 -69.2 -76.2 ps and end at the third; the settle round took -76.2 to -71.4 ps; 47864 cells; a probe of the route stage; not routed further
top_place_17,3_place,-14.0,-14.3,-9.9,,,5947.0,floorplan and placement of commit c70a1eb (grid stacks at most three cuts wide): placement figures as top_place_16
top_clock_8,4_cts,-0.4,-0.5,9.7,,,6436.9,clock stage of top_place_17 with the balance aimed 15 ps ahead of the slices' registers: one delay buffer; registers 371.1 ps against 386.5 ps at SS; shift session 143 hold buffers and hold +5.1 ps
top_grt_10,5_1_grt,-105.8,-22474.2,-1.8,0,,6588.9,global route of top_clock_8: rounds start at -149.7 and -191.5 ps and end at the second; the settle round took -191.5 to -105.8 ps; worst paths req1_data[42] into u_ingress1.main_data[42] and cpl0_ready into completion channel 0's skid words; 47417 cells
top_route_7,5_route,,,,,16,,detailed route of top_grt_10 bounded at iterations 0 to 7 (29636 8893 7973 476 47 17 16 16 violations); 31 minutes at 12 threads; peak 21.5 GB; 14 of the 16 are M3 shapes against VDD or VSS on the stacks' rows; one an M5 short to VDD; one an M2 short between signal nets
top_route_7b,5_route,,,,,16,,detailed route of the top_route_7 database again with its wires kept (8 threads): its first iteration ended at the same 16 violations and the run was stopped
top_repair_10,5_3_repaired,-94.3,-50523.6,2.1,,,,threshold-voltage ECO on the extracted top_route_7 (commit 4a85247): setup -140.5 ps (1367 endpoints; -82.2 ns) and hold -1.1 ps before; 497 resizer swaps (7 given their own twin); 6 slew drivers to SL (18 to 13 pins over 320 ps); 1 cell slowed for hold; 504 swaps applied with no cell moved and 3292241 wire entries as routed
top_signoff_6,6_final,-94.3,-53320,5.8,,16,6534.9,whole signoff run of the top of top_route_7 with its ECO (recorded): SIGNOFF FAIL pgdir_top 23 passed; drc failed on 2 M5.AUX.3 markers at the router's M5 short (not yet on the pending list); open equiv rtl routing lvs slack electrical; drop 1.49%; slew 13 pins at SS (worst 344.0 ps); 2 LVS shorts; register latency 409.4 ps
top_eco_signoff_4,6_final,-94.3,-53320,5.8,,16,,whole run of pgdir_top-eco on the top of top_route_7 with the slice of slice_eco_3 (recorded): SIGNOFF FAIL pgdir_top-eco 23 passed; the same misses as top_signoff_6
top_signoff_7,6_final,-94.3,-53320,5.8,,16,6534.9,whole signoff run of the top of top_route_7 with the pending list brought up to date (recorded): SIGNOFF OPEN pgdir_top 23 passed; open equiv rtl (both tool rows) routing drc lvs slack electrical; drop 1.49%
top_eco_signoff_5,6_final,-94.3,-53320,5.8,,16,,whole run of pgdir_top-eco on the top of top_route_7 with the slice of slice_eco_3 (recorded): SIGNOFF OPEN pgdir_top-eco 23 passed; the same open items
top_clock_9,4_cts,-0.1,-0.2,7.0,,,6459.1,clock stage of top_place_17 (commit a436014) with the clock gates' tree balanced against the registers' tree at their roots: one delay buffer ahead of the gates' root (336.6 against 351.7 ps at SS; 361.3 against 348.7 after); one delay buffer to the slices; registers 382.1 ps against 371.6 ps at SS; shift session 103 hold buffers
top_grt_11,5_1_grt,-77.9,-8976.7,-1.1,0,,6631.5,global route of top_clock_9: rounds start at -192.9 -115.9 -111.8 and -97.0 ps; the settle round took -79.5 to -77.9 ps; no overflow (M4 55.9% the fullest layer); 47789 cells
top_route_8,5_route,,,,,13,,detailed route of top_grt_11 bounded at iterations 0 to 7 (31270 9501 8089 682 58 13 13 violations); 32 minutes at 12 threads; peak 22.2 GB; all 13 are M3 shapes against VDD or VSS at grid stacks; no signal-to-signal short
top_repair_11,5_3_repaired,-119.0,-11163.1,-0.7,,,,threshold-voltage ECO of commit 4a85247 on the extracted top_route_8: setup -142.5 ps (975 register data pins; -33.2 ns) before; 922 swaps; hold -0.7 ps at FF left (u_ingress1.main_data[56] into u_ingress1.skid_data[9] through one HB4xp67_R; no cell on it had setup room)
top_signoff_8,6_final,-119.0,-11370,-0.7,,13,6577.5,whole signoff run of top_repair_11 (not recorded) during a rebuild of its own GDS and SPEF: its LVS DRC and power figures read half-written files and are not used; clocks failed port_skew at SS 52.7 ps (77 of 1753 port registers over 50 ps; u_ingress1.skid_data[81] at 475.4 against the mean 422.8 ps)
top_repair_12,5_3_repaired,-119.0,-11163.1,-0.7,,,,stack ECO (new) on top_route_8: 13 of the 8486 M2-to-M7 stacks removed at the router's 13 markers; then the threshold-voltage ECO as top_repair_11
top_repair_13,5_3_repaired,-101.6,-7220.2,1.4,,,,"stack ECO and threshold-voltage ECO with clock-cell swaps (new) on top_route_8: 53 of 148 clock cell swaps kept for skew (-119.0 to -101.6 ps; 441 to 211 register data pins); port registers judged against their own mean; 2 clock gate copies swapped for hold (-0.5 to +1.4 ps); a first trial of these swaps read -1000.9 ps after an undone swap until a later full query and stopped on a stale path object, so each undo is now timed at once and checked"
top_signoff_9,6_final,-101.6,-7464,1.4,,0,6577.5,whole signoff run of top_repair_13 (not recorded): SIGNOFF FAIL pgdir_top 22 passed; nothing fails under the pending rows routing lvs and drc (no router violation or LVS short; DRC clean in the 125 sampled windows); IR passes; clocks fail port_skew 52.2 ps at SS and 50.2 ps at TT (u_ingress1.skid_data[81] at 475.4 against the mean 423.2 ps); rebuilt fails on the committed views of top_route_7; slew 6 pins at SS (worst 335 ps); setup -101.6 ps (246 endpoints)
top_repair_14,5_3_repaired,-101.6,-7220.0,2.1,,,,stack ECO and threshold-voltage ECO of the committed flow on top_route_8: port registers judged against the mean of all registers (52.7 to 47.9 ps at most by 15 clock cell swaps); 52 of 148 clock cell swaps kept for skew; hold checked at each moved cell's registers; 989 swaps applied with no cell moved and 3370427 wire entries as routed
top_repair_15,5_3_repaired,-84.0,-36753.4,-4.9,,,,trial of the clock-cell swaps on top_route_7's database with its 15 stacks at router markers removed (one M2 short between two signal nets stays there): setup -140.5 to -94.3 ps by the threshold-voltage swaps and to -84.0 ps by 105 clock cell swaps; hold -4.9 ps after the hold loop undid 200 slowed cells in turn; not carried on
top_signoff_10,6_final,-101.6,-7474,2.1,,0,6577.5,whole signoff run of the top of top_route_8 with its stack and threshold-voltage ECO (top_repair_14; recorded): SIGNOFF OPEN pgdir_top 26 passed; open equiv rtl (both tool rows) slack electrical; routing lvs drc clocks ir pass; drop 1.47% (VSS 10.3 mV); port registers 46.5 ps from the mean at SS; slew 6 pins at SS (worst 335 ps); register latency 423.1 ps
top_eco_signoff_6,6_final,-101.6,-7474,2.1,,0,,whole run of pgdir_top-eco on the top of top_route_8 with the slice of slice_eco_3 (recorded): SIGNOFF OPEN pgdir_top-eco 26 passed; the same open items as top_signoff_10
top_repro_1,6_final,-101.6,-7220.0,2.1,,13,,clean checkout of commit ed01219 with an empty build folder: slice then top (1 h 54 min from synthesis to views) beside the changed slice; final DEF netlist ECO swaps removed stacks router markers and hand-off LEF Liberty and SDC equal those of top_route_8 and top_repair_14 byte for byte (SPEF differs in its date line only); no sign-off run on it
top_synth_9,1_synth,,,,,,5645.7,synthesis of the ingress with its format check held beside main_data (new format_error_q): 38219 cells against 38744; the 86 main_data bits that only the format check read are dropped; bench 16 of 16 runs pass on the RTL with 2000 lookups per 1000 cycles and 11 cycles idle latency
top_place_18,3_place,-0.3,-0.5,-7.7,,,5915.2,placement of top_synth_9 with the 24 key-match ingress registers set at the centre of their loads after a first global placement and the whole top placed again around them: key registers from x 175 to 219 um (18 of 20 east of 205 um) to x 196 to 198 um
top_clock_10,4_cts,-11.1,-25.4,9.2,,,6403.3,clock stage of top_place_18: no delay buffer ahead of the roots; one to the slices; 14 ahead of the ring_clk tree
top_grt_12,5_1_route_before_repair,-126.0,-81636.9,-17.9,7,,6416.6,global route of top_clock_10 before repair (top_grt_11: -235.3 ps and -116.7 ns): overflow 1 at each of two gcells at x 7.4 to 8.0 um beside the passing bus's west stage; the stage stops on overflow; not carried on
top_place_19,3_place,1.5,0.0,-10.2,,,5899.3,as top_place_18 but the second placement incremental: with every cell placed the placer skips it (GPL-0156) and the held registers' load logic stays at the pins; stopped in the clock stage
top_place_20,3_place,1.4,0.0,-9.9,,,5899.0,as top_place_19 with the 109 cells that feed only the held registers' data inputs taken up before the incremental placement
top_clock_11,4_cts,-28.1,-48.4,5.8,,,6376.8,clock stage of top_place_20: root means 349.0 and 337.8 ps (no delay buffer); one delay buffer to the slices (registers 370.5 against 371.5 ps at SS); 15 ahead of the ring_clk tree; shift session 124 hold buffers
top_grt_13,5_1_grt,,,,0,,,global route of top_clock_11: before repair -132.8 ps and -63.5 ns with no overflow; rounds start at -124.7 and -49.4 ps (top_grt_11: -192.9 and -115.9); stopped in round 2 by EST-0104 when the new hold buffer removal ran after the trim's swaps without reading the parasitics again
top_grt_14,5_1_grt,-66.6,-14117.3,1.8,0,,6583.3,global route of top_clock_11 with the removal read after fresh parasitics: rounds start at -124.7 -49.4 and -74.0 ps (round 3 ends the rounds); spare hold buffers removed 0 in round 1 and 5 of 161 in round 2; settle -74.0 to -66.6 ps (top_grt_11: -77.9 ps and -9.0 ns); the worst paths now start at u_replay.head_q_valid (537 endpoints into u_replay.slot_key) and no longer at the ingress key registers; 47290 cells
top_route_9,5_route,,,,,16,,detailed route of top_grt_14 bounded at iterations 0 to 7 (32961 9871 9155 837 169 51 23 16 violations); 38 minutes at 12 threads; peak 22.2 GB; 12 are M3 shapes against VDD or VSS at grid stacks and 4 are one M4 end-of-line spacing between u_pass_bus.stage_west_data[452] and net14915 at x 12.42 um y 150.77 um
top_repair_16,5_3_repaired,-14.6,-361.2,1.9,,,,stack ECO and threshold-voltage ECO of the flow of commit 3839e1f on the extracted top_route_9: 12 of the M2-to-M7 stacks removed and 4 markers left (the M4 end-of-line spacing between two signal nets); extracted setup -62.1 ps (833 register data pins; -19.5 ns) before; -30.4 ps after the data cells' swaps; 42 of 67 clock cell swaps kept for skew; 545 swaps; slew 7 pins over before and 2 after
top_signoff_11,6_final,-14.6,-361,1.9,,2,6529.3,whole signoff run of the top of top_route_9 with its stack and threshold-voltage ECO (top_repair_16; recorded on branch loop-place): SIGNOFF FAIL pgdir_top 23 passed; failed drc (M4.S.2 at x 12.42 and 12.45 um y 150.78 um) and levels (the slice's verdict older than rtl/pgdir_top_ingress.v); open equiv rtl routing slack electrical; lvs ir clocks pass; drop 1.37% (VSS); port registers 33.3 ps from the mean at SS; slew 2 pins at SS (worst 452.9 ps) and 1 at TT and FF; register latency 446.4 ps; power 184.7 mW
top_eco_signoff_7,6_final,-14.6,-361,1.9,,2,,whole run of pgdir_top-eco on the top of top_route_9 with the slice of slice_eco_3 (recorded on branch loop-place): SIGNOFF FAIL pgdir_top-eco 24 passed; failed drc (the same place); open equiv rtl routing slack electrical
slice_signoff_9,6_final,,,,,,,whole signoff run of the base slice on branch loop-place (recorded there) after rtl/pgdir_top_ingress.v changed: SIGNOFF PASS pgdir_slice 29 passed; the slice's layout is that of slice_signoff_8
slice_eco_4,6_final,,,,,,,whole signoff run of the changed slice on branch loop-place (recorded there) after rtl/pgdir_top_ingress.v changed: SIGNOFF PASS pgdir_slice-eco 30 passed; the slice's layout is that of slice_eco_3
top_repair_17,5_3_repaired,-14.6,-361.2,1.9,,,,"stack ECO then the new wire ECO (flow/pgdir_top/wire_eco.py) then the threshold-voltage ECO on top_route_9: the wire edit moved net14915's line end one M5 track west off the M4 end-of-line spacing; its first version wrote the net's two M2 patches at the die's origin, which the whole sign-off runs of this build found at LVS (gds/wires: two M2 shapes at 0 0 missing from the GDS); those runs were stopped and not recorded"
top_slew_1,5_1_slew,-44.0,,-46.7,0,,,trial stage after the route stage: a fresh global route of top_grt_14's placement read setup -44.0 ps and hold -46.7 ps (the route stage's own incremental route had ended at -66.6 and +1.8 ps); 3 pins over 320 ps and 12 over 290 ps on it; one driver sized; place11493 under 290 ps on that route; the stage was dropped
top_repair_18,5_3_repaired,1.7,0.0,1.2,,,12236.1,"stack ECO, the fixed wire ECO and the threshold-voltage ECO with the new clock walk (commit 4925e07) on top_route_9: -62.1 ps before; -30.4 after the data cells' swaps; -14.6 after 42 leaf skew swaps; +0.1 after 12 clock cells of the worst paths' branches; +1.7 after the data cells' swaps again; hold +1.2 ps; 635 swaps; no cell moved; 3458050 wire entries as routed"
top_signoff_12,6_final,1.7,0,1.2,,0,6529.3,whole signoff run of top_repair_18 (recorded on branch walk): SIGNOFF FAIL pgdir_top 26 passed; failed levels because the build folder held no run of the slice's own (copied from another build folder) so power also counted no slice (49.8 mW); routing drc lvs and slack pass; open equiv rtl electrical
top_eco_signoff_8,6_final,1.7,0,1.2,,0,,whole run of pgdir_top-eco on the top of top_repair_18 (recorded on branch walk): SIGNOFF FAIL pgdir_top-eco 26 passed; failed levels as top_signoff_12; open equiv rtl electrical
slice_signoff_10,6_final,,,,,,,whole signoff run of the base slice in the build folder of the top of top_repair_18 (recorded): SIGNOFF PASS pgdir_slice 29 passed; the slice's layout is that of slice_signoff_8
slice_eco_5,6_final,,,,,,,whole signoff run of the changed slice in the same build folder (recorded): SIGNOFF PASS pgdir_slice-eco 30 passed; the slice's layout is that of slice_eco_3
top_signoff_13,6_final,1.7,0,1.2,,0,6529.3,"whole signoff run of the top of top_route_9 with the ECO of top_repair_18 (recorded): SIGNOFF OPEN pgdir_top 27 passed; open equiv rtl (tool rows) and electrical (2 slew pins at SS, worst 452.9 ps); setup +1.7 ps at SS and hold +1.2 ps at FF in both modes; routing drc lvs clean; IR 1.30% VSS 1.11% VDD; port skew 37.2 ps; power 184.7 mW; mutants 27 of 30 and 19 of 20"
top_eco_signoff_9,6_final,1.7,0,1.2,,0,,whole run of pgdir_top-eco on the top of top_repair_18 with the slice of slice_eco_5 (recorded): SIGNOFF OPEN pgdir_top-eco 27 passed; the same open items as top_signoff_13; power 184.75 mW
top_grt_15,5_1_grt,-66.6,-14117.3,1.8,0,,6583.4,trial of the route stage on branch slew (not merged): the settle round sized up each buffer or inverter that drove a pin over 280 ps on the parasitics it reads there; it sized one (_36178_ INVx2 to INVx6: 332.1 to 237.6 ps) and saw net11493 under the threshold; the global route that ends the round read 462.3 ps at _36020_/A again (setup -66.6 ps and hold +1.8 ps as top_grt_14); the detailed route was stopped
top_grt_16,5_1_grt,-66.6,-14117.3,1.8,0,,6583.7,route stage of branch slew with a sizing pass after the settle round's last route (commit e431f3e): 7 BUFx2 or INVx2 drivers sized up (place11769 to BUFx5: 310.0 to 233.5 ps); place11493 left at 462.3 ps: no size of its flavour met the 240 ps target with hold kept on that route
top_slew_2,5_1_slew,,,,,,,new stage reading the route stage's global route back from the database: repair_design on those parasitics inserted 6 buffers in 3 nets; the incremental global route then stopped with GRT-0116 (congestion); no database written
top_slew_3,5_1_slew,-66.6,-14117.3,1.8,,,6584.3,"as top_slew_2 with the incremental route allowed congestion: no congestion report written; _36020_/A under 288 ps on the global route (462.3 before); 3 pins over 320 ps left, all clock buffer inputs of the leaf level (325.6 ps at most) that the extracted top has not read over the limit"
top_route_10,5_route,,,,,36,,"detailed route of top_slew_3 bounded at iterations 0 to 7 (32706 10255 9165 1012 298 73 41 36 violations): the stack ECO clears 25 stacks at 25 markers and leaves 11 markers at 6 places: an M2 end-of-line spacing and 4 shorts between signal nets (M2 M3 M4) at x 11.8 to 14.7 um beside the first VSS strap near the west pins, and a recheck region at x 211.5 um; not taken further this session"
top_slew_4,5_2_slew,,,,0,0,,"slew ECO stage (flow/pgdir_top/slew_eco.tcl) on the routed top of top_route_9 after its stack ECO and wire edit: 7 data pins over 320 ps at SS in 6 nets on the extracted route before the repair stage's swaps (worst 477.0 ps at _36020_/A); 6 BUFx4 SL repeaters in 5 nets at most 0.7 um from their guide places; _17122_ (65.3 um) given no repeater but its wire taken up and routed again; the first route attempt stopped on DRT-1231 at u_snoop.snoop_tag[627] pin SE of the untouched net272, which was routed again too; the second read 288 19 13 and 0 violations in iterations 0 to 3 (12 min 10 s at 8 threads; peak 22.1 GB); no antenna violation"
top_repair_19,5_3_repaired,,,,,,,"make of commit b71e3b9 on top_route_9: the slew stage repeated top_slew_4's report line for line; the repair stage's clock walk stopped at -0.4 ps and its closing message read a lapsed path object: the timer aborted (sta::Path::prevArc); no database written"
top_repair_20,5_3_repaired,1.3,0.0,1.2,,,,"make of commit ffa6359 on top_route_9: slew stage as top_slew_4 (same report); extracted setup -61.7 ps before the swaps; -30.0 after the data cells' swaps; -14.2 after 41 leaf skew swaps; -0.4 after 10 clock cells of the walk; +1.3 after the second swaps; hold +1.2 ps; slew 2 pins over 320 ps before the SL twins and none after; 669 swaps; the flow's read of 6_final: worst slew 313.9 ps at place9436/A (4 pins over 300 ps)"
top_signoff_14,6_final,1.3,0,1.2,,0,6529.9,"whole signoff run of top_repair_20 (recorded): SIGNOFF OPEN pgdir_top 28 passed; open equiv and rtl (the tool rows, the 32 slice scan_in pins; rtl also 3 registers undecided); electrical passes (13 of 13); slack routing drc lvs ir gatesim mutants levels pass; power 184.685 mW"
top_eco_signoff_10,6_final,1.3,0,1.2,,0,,"whole run of pgdir_top-eco on the top of top_repair_20 with the slice of slice_eco_5 (recorded): SIGNOFF OPEN pgdir_top-eco 28 passed; open equiv and rtl as top_signoff_14"
top_logic_try_1,6_final,,,,,,,"signoff run --only equiv,rtl of pgdir_top on top_repair_20 with the [[inserted]] entry holding u_slice_*/scan_in* at 0 beside scan_en: equiv 6 of 6 in 33 s and rtl 6 of 6 in 56 s, both passing with nothing undecided; the command noted that nothing failed under the two pending rows"
top_signoff_15,6_final,1.3,0,1.2,,0,6529.9,"whole signoff run of top_repair_20 (recorded) with the slices' scan_in pins held at 0 in the [[inserted]] entry and signoff/pending empty: SIGNOFF PASS pgdir_top 30 passed; setup +1.3 ps at SS and hold +1.2 ps at FF in both modes; worst slew 313.9 ps at SS (place9436/A); IR 1.37% VSS 1.11% VDD; port skew 37.2 ps; register latency 408.1 ps (clk) and 446.4 ps (ring_clk) at SS; power 184.7 mW; mutants 27 of 30 and 19 of 20; coverage 99.8% and 99.1%"
slice_eco_release_1,6_final,,,,,,,"signoff run --release of the changed slice in the build folder of top_repair_20 (its layout that of slice_eco_3): SIGNOFF PASS pgdir_slice-eco 31 passed; a first start with --record beside --release stopped with SIGNOFF ERROR (releases compare figures with the record)"
top_eco_release_1,6_final,1.3,0,1.2,,0,,"signoff run --release of pgdir_top-eco on top_repair_20: SIGNOFF FAIL on rtl (1723 of 6798 registers differ; 174 registers of the RTL without partner): the build folder's copy of the changed RTL (build/eco/rtl) dated from before the ingress change of commit c0a4986, since the changed top had been built with make -o on the changed slice's files; the pending row pgdir_top-eco:rtl had covered the same failure in top_eco_signoff_10 (1734 registers differ), and top_eco_signoff_8 and top_eco_signoff_9 read the same copy in this build folder; make eco-rtl then copied the RTL again, changing only pgdir_top_ingress.v"
slice_eco_release_2,6_final,,,,,,,"signoff run --release of the changed slice after make eco-rtl copied the changed RTL again (only pgdir_top_ingress.v changed in the copy): SIGNOFF PASS pgdir_slice-eco 31 passed"
top_eco_release_2,6_final,1.3,0,1.2,,0,,"signoff run --release of pgdir_top-eco on the fresh copy of the changed RTL, started beside slice_eco_release_2: equiv and rtl pass (6 of 6 each); SIGNOFF FAIL on levels (no run of the slice's own had judged its GDS) and record (power 49.753 mW against 184.75 recorded): it read no slice verdict and no slice power, since slice_eco_release_2, started ten seconds before it and run beside it, had emptied the slice's report folder"
top_eco_release_3,6_final,1.3,0,1.2,,0,,"signoff run --release of pgdir_top-eco on top_repair_20 with the changed slice of slice_eco_release_2, run alone: SIGNOFF PASS pgdir_top-eco 31 passed; equiv and rtl pass with the slices' scan_in pins held at 0; power and the other recorded figures within the record"
make_signoff_2,6_final,1.3,0,1.2,,0,6529.9,"make signoff from a clean clone of commit b71e3b9 with an empty build folder (ffa6359 and 5e8b5e7 reached the checkout before the steps that read them): 14 passed 0 failed in 4 h 18 min; all four whole runs SIGNOFF PASS with the recorded figures unchanged; route pass 9 repeated with a byte-equal marker report; the slew stage's report the 669 swaps and the top's hand-off views byte for byte as in top_repair_20; flat timing per instance as recorded (runs/make_signoff_2.rst)"
slice_build_952,6_final,,,,,0,,"make gds views and make eco eco-views with DESIGN=pgdir_slice from an empty build folder after the SDC change (flow stages at 1000 ps and sign-off at 952 ps): the slice DEF and the LEF netlist Liberty and latency views of both slices byte for byte those of release 1.0; GDS written with zero time stamps"
slice_signoff_11a,6_final,131.5,0,7.4,,0,,"whole signoff run of the slice at 952 ps: SIGNOFF FAIL pgdir_slice 28 passed; failed goals only (nothing failed under the pending row of the period goal); not recorded"
slice_signoff_11,6_final,131.5,0,7.4,,0,1668.0,"whole signoff run of the slice at 952 ps with the slice period rows removed (recorded): SIGNOFF PASS pgdir_slice 29 passed; worst setup a port path lkp_data[19] into lkp_data_q[19]; drop 0.288%; power 34.54 mW"
slice_eco_6,6_final,94.9,0,4.9,,0,1668.0,"whole signoff run of the changed slice at 952 ps (recorded): SIGNOFF PASS pgdir_slice-eco 30 passed; worst setup u_tag.way_hit[6] into u_update.p8_new_data[17]; drop 0.289%; power 34.56 mW"
