# Directory top settings

set design pgdir_top
set macros {fakeregfile_32x46 fakeregfile_64x64}
set vt_list {L R SL}

# Slice abstract and its timing views, one corner to a file
set slice_views build/pgdir_slice/views
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
}
set slice_lef $slice_views/pgdir_slice.lef
set slice_libs [dict create slow $slice_views/pgdir_slice_slow.lib fast $slice_views/pgdir_slice_fast.lib]
set slice_names {u_slice_nw u_slice_ne u_slice_se u_slice_sw}

# Synthesis
set clock_period_ps 1000

# Floorplan
set spine_height 60.0
set channel_width 8.0
set macro_halo_x 2.0
set macro_halo_y 1.08
set replay_channel 12.0
set edge_pin_pitch {M4 0.096 M6 0.128}
set edge_pin_length 0.288

# Power grid
set strap_pitch_m7 5.4
set mesh_pitch 20.0

# Placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR*}
set pass_stage_width 14.0
set pass_stage_height 36.0
set scan_chains 8
set scan_last_avoid {*stage1*}
set lockup_cell DLLx1_ASAP7_75t_L

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_trunk_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance 12
set hold_margin 10

# Routing and fill
set route_hold_margin 20
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
