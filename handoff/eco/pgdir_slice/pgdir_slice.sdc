# Directory slice constraints (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "pgdir_slice.sdc: unknown mode $mode"
}

# Core clock. The layout of release 1.0 was built with a 1,000 ps clock and is kept for the
# 1.05 GHz grade, which it meets with about 80 ps to spare, so the flow's stages still read
# that period and only sign-off and the top read 952 ps.
if {[info exists ::env(FLOW_STAGE)]} {
  set core_period 1000
} else {
  set core_period 952
}
if {$mode eq "shift"} {
  set period 10000
} else {
  set period $core_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en at 0 in func and at 1 in shift, as the tester drives it. The flow (FLOW_STAGE
# set) leaves it free instead, so that one session repairs both the capture and the shift paths.
if {![info exists ::env(FLOW_STAGE)]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Derate cells and nets by 5%, and the arrays, which have a typical view only, by 10%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Drivers and loads of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The slice keeps 400 ps of the core cycle inside its pins, and the top the rest
set port_budget [expr {$core_period - 400}]

# Lookup channel and credits
set_input_delay {*}$outside -max $port_budget [get_ports {lkp_valid lkp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {lkp_valid lkp_data[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports lkp_credit]
set_output_delay {*}$outside -min 0 [get_ports lkp_credit]

# Response channel
set_output_delay {*}$outside -max $port_budget [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_data[*]}]

# Register chain
set_input_delay {*}$outside -max $port_budget [get_ports {reg_in_valid reg_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_in_valid reg_in_data[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {reg_out_valid reg_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_out_valid reg_out_data[*]}]

# Reset, synchronized in the top
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports. In shift the top passes each chain through a lockup latch that is open while clk
# is low, so half the shift period is left outside the slice on each side.
if {$mode eq "shift"} {
  set scan_budget 5000
} else {
  set scan_budget $port_budget
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# In the flow scan_en is free, but it only changes between cycles of the 10 ns shift clock, so
# give it ten core cycles and keep its hold check at the launch edge.
if {[info exists ::env(FLOW_STAGE)]} {
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
}
