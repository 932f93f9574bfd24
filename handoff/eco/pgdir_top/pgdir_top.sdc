# Directory top constraints (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "pgdir_top.sdc: unknown mode $mode"
}

# Clocks. In shift the tester drives both from one 10 ns source, so they are related there.
if {$mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 1000
  set ring_period 4000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Hold scan_en at 0 in func and at 1 in shift, as the tester drives it. The flow (FLOW_STAGE
# set) leaves it free instead, so that one session repairs both the capture and the shift paths.
if {![info exists ::env(FLOW_STAGE)]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Derates: 5% on cells, nets and the slices, 10% on the arrays that have only a typical view
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]

# Drivers and loads of the partners
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Request channels
set request_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]
set_input_delay {*}$core_outside -max 500 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 500 [get_ports {req0_ready req1_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {req0_ready req1_ready}]

# Completion channels
set completion_outputs [get_ports {cpl0_valid cpl0_data[*] cpl1_valid cpl1_data[*]}]
set_output_delay {*}$core_outside -max 500 $completion_outputs
set_output_delay {*}$core_outside -min 0 $completion_outputs
set_input_delay {*}$core_outside -max 500 [get_ports {cpl0_ready cpl1_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {cpl0_ready cpl1_ready}]

# Snoops, credits and snoop responses
set snoop_inputs [get_ports {snp_credit snp_rsp_valid snp_rsp_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {snp_valid snp_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {snp_valid snp_data[*]}]
set_input_delay {*}$core_outside -max 450 $snoop_inputs
set_input_delay {*}$core_outside -min 0 $snoop_inputs

# Passing bus
set_input_delay {*}$core_outside -max 400 [get_ports {pass_in_valid pass_in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {pass_in_valid pass_in_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports {pass_out_valid pass_out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pass_out_valid pass_out_data[*]}]

# Register ring
set_input_delay {*}$ring_outside -max 1600 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 1600 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports. The tester shifts at 10 ns and leaves 4 ns outside on each side. In func the ports
# carry no data, and 200 ps outside keeps their paths timed within the cycle.
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 200
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# The tester never switches scan_en at speed, and sign-off holds it by case analysis. Where the
# flow leaves it free, bound its paths by the 10 ns shift period, so that repair does not build
# a 1 GHz tree for its 7,000 loads.
if {[info exists ::env(FLOW_STAGE)]} {
  set_max_delay 10000 -from [get_ports scan_en]
}

# Asynchronous resets. Each pin reaches only the clear pins of its own reset synchronizer, so
# bound it by one period of that clock and leave out removal, which the synchronizer retimes.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk. In func the clocks are asynchronous, and the ring stop
# crosses only through two-stage synchronizers and its frame FIFOs, whose entries are read after
# the Gray-coded pointer has passed a synchronizer. Hold is left out, and each data path is bounded
# by one core period, which keeps the bits of a pointer within one destination cycle.
if {$mode eq "func"} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
