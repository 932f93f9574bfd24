# Top synthesis around the hardened slice

yosys -import

set design pgdir_top
source flow/$design/setup.tcl
set clock_period_ps 1000
set build build/$design
set rtl_dir $::env(TOP_RTL_DIR)
set out $::env(TOP_SYNTH_OUT)
set report_dir [file dirname $out]/reports
file mkdir $report_dir build/lib

# Unpack the slow-corner cells
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_libs {}
foreach vt {L R} {
  foreach group {AO INVBUF OA SIMPLE} {
    set packed [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
    set unpacked build/lib/[file rootname [file tail $packed]]
    if {![file exists $unpacked]} {
      exec gunzip -c $packed > $unpacked.tmp
      file rename -force $unpacked.tmp $unpacked
    }
    lappend cell_libs $unpacked
  }
  lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set map_libs [lsearch -all -inline -glob $cell_libs *_LVT_*]
set flop_lib [lsearch -inline -glob $map_libs *SEQ_LVT*]

# Read cells and arrays as black boxes
set macro_libs {}
foreach lib $cell_libs {
  read_liberty -lib -ignore_miss_func $lib
}
foreach macro $macros {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
  lappend macro_libs -liberty $platform/lib/NLDM/$macro.lib
}

# Read the slice as a black box with its own ports
read_verilog -lib $rtl_dir/pgdir_slice.v

# Read the top RTL, leaving out the slice's own modules
set rtl_files {}
foreach file [lsort [glob $rtl_dir/*.v]] {
  if {[string match pgdir_slice* [file tail $file]] || [string match pgdir_sram_* [file tail $file]]} continue
  lappend rtl_files $file
}
puts "synth: $design from [llength $rtl_files] files"
read_slang --std 1364-2005 --keep-hierarchy --top $design {*}$rtl_files
hierarchy -check -top $design

# Keep duplicated registers apart
# Yosys merges flops with equal next states, here the four slice reset flops and the binary
# and Gray top bits of each ring FIFO pointer. Split and keep them, so that each slice keeps
# its own reset flop and every register of the RTL keeps its partner in the netlist.
yosys proc
set duplicated {pgdir_top/w:slice_rst_n pgdir_ring_fifo*/w:*_pointer pgdir_ring_fifo*/w:*_gray}
simplemap {*}$duplicated %u %u {%ci1:+[Q]} {t:$dff} %i
setattr -set keep 1 {*}$duplicated %u %u {%ci1:+[Q]} {t:$_DFF_*} %i
select -assert-count 20 {t:$_DFF_*} a:keep %i
puts "synth: 20 duplicated flops kept apart"

# Generic synthesis, flattened
synth -top $design -flatten -run :fine
synth -top $design -run fine:
yosys rename -wire
opt -purge

# Map flops, avoiding the cells without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for the clock period
set constraints build/lib/abc_top.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
setundef -zero
abc -D $clock_period_ps -constr $constraints {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# Report and write
tee -o $report_dir/synth_stat.txt stat {*}$lib_args -liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$macro_libs
write_verilog -noexpr -noattr -nohex -nodec $out
puts "synth: wrote $out"
