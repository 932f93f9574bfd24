# Directory slice settings

set design pgdir_slice
set macros {fakeram_256x64 fakeram_256x128}
set vt_list {L R SL}

# Synthesis
set top_parameters {WAYS 8}
set clock_period_ps 1000
set keep_modules {pgdir_slice_victim}

# Floorplan
set core_utilization 0.52
set core_aspect [expr {126.0 / 113.0}]
set core_margin 1.08
set macro_halo_x 4.0
set macro_halo_y 2.0
set tag_gap 2.16
set pin_layer M5
set pin_pitch 0.576
set pin_group_gap 4.0

# Placement
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR*}
set victim_cells {u_victim.*}
set victim_box_width 6.0
set victim_box_height 12.0
set spare_box_width 8.0
set spare_box_height 12.0
set scan_chains 8
set scan_last_avoid {*stage1*}
set spare_gates {
  NAND2x1_ASAP7_75t_L 60
  NOR2x1_ASAP7_75t_L 60
  INVx1_ASAP7_75t_L 50
  AOI22x1_ASAP7_75t_L 40
  OAI22x1_ASAP7_75t_L 40
  XOR2x1_ASAP7_75t_L 20
  BUFx2_ASAP7_75t_L 30
}
set spare_flops {SDFHx1_ASAP7_75t_L 8}

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_driver_buffer BUFx16f_ASAP7_75t_L
set clock_leaf_buffer BUFx16f_ASAP7_75t_L
set clock_array_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 36
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance 12
set hold_margin 5

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set routing_adjustment 0.25
set route_hold_margin 20
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
