# Block synthesis

yosys -import

set design $::env(DESIGN)
source flow/$design/setup.tcl
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) {
    lassign [split $setting =] name value
    dict set top_parameters $name $value
  }
}
set out $::env(SYNTH_OUT)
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
      exec gunzip -c $packed > $unpacked.[pid]
      file rename -force $unpacked.[pid] $unpacked
    }
    lappend cell_libs $unpacked
  }
  lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set map_libs [lsearch -all -inline -glob $cell_libs *_LVT_*]
set flop_lib [lsearch -inline -glob $map_libs *SEQ_LVT*]

# Read cells and macros as black boxes
set macro_libs {}
foreach lib $cell_libs {
  read_liberty -lib -ignore_miss_func $lib
}
foreach macro $macros {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
  lappend macro_libs -liberty $platform/lib/NLDM/$macro.lib
}

# Read the RTL with the top's parameters
set parameter_args {}
dict for {name value} $top_parameters {
  lappend parameter_args -G $name=$value
}
puts "synth: $design with $top_parameters"
read_slang --std 1364-2005 --keep-hierarchy --top $design {*}$parameter_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Keep the listed modules whole until mapping, so their cells keep the instance name
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 $module*
}

# Generic synthesis, flattened apart from kept modules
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
set constraints [file dirname $out]/abc.constr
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

# Name kept cells by their instance, then flatten
foreach module $keep_modules {
  yosys rename -enumerate -pattern cell_% $module*/t:*
  setattr -mod -unset keep_hierarchy $module*
}
flatten
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# Report and write
tee -o $report_dir/synth_stat.txt stat {*}$lib_args -liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$macro_libs
write_verilog -noexpr -noattr -nohex -nodec $out
puts "synth: wrote $out"
