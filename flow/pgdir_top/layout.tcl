# Top layout settings shared by every stage after synthesis

# Slice abstract and its timing views, one corner to a file
set slice_views build/pgdir_slice/views
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
}
set slice_lef $slice_views/pgdir_slice.lef
set slice_libs [dict create slow $slice_views/pgdir_slice_slow.lib fast $slice_views/pgdir_slice_fast.lib]
set slice_names {u_slice_nw u_slice_ne u_slice_se u_slice_sw}

# Array keep-outs
set macro_halo_x 2.0
set macro_halo_y 1.08

# Cells kept out of placement, repair and the clock tree
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR*}

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
