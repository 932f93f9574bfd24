run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
place_scan_enable,3_1_global,-627.0,-338133.4,-16.7,,,1436.4,scan_en timed at 1 GHz in the flow view; earlier RTL with 1707 flops
slice_place_1,2_floorplan,247.1,0.0,-19.2,,,1426.1,no placement yet; 10248 cells with taps
slice_place_1,3_1_global,234.4,0.0,-16.9,,,1429.0,timing-driven global placement; victim fenced
slice_place_1,3_place,168.6,0.0,-13.3,0,,1472.0,ideal clocks; hold before the tree; overflow from a trial global route; 10444 cells; SLVT 0%
