# Cells per unit

yosys -import

set design $::env(DESIGN)
source flow/$design/setup.tcl
set out_dir build/figures/$design
file mkdir $out_dir build/lib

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

# Read cells and arrays as black boxes
foreach lib $cell_libs {
  read_liberty -lib -ignore_miss_func $lib
}
foreach macro $macros {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

# Read the RTL as the level's own synthesis does
if {$design eq "pgdir_top"} {
  read_verilog -lib rtl/pgdir_slice.v
  set rtl_files {}
  foreach file [lsort [glob rtl/*.v]] {
    if {[string match rtl/pgdir_slice* $file] || [string match rtl/pgdir_sram_* $file]} continue
    lappend rtl_files $file
  }
  set parameter_args {}
  set clock_period_ps 1000
} else {
  set rtl_files [exec python3 scripts/design_files.py designs/$design.json]
  set parameter_args {}
  dict for {name value} $top_parameters {
    lappend parameter_args -G $name=$value
  }
}
puts "unit_cells: $design from [llength $rtl_files] files"
read_slang --std 1364-2005 --keep-hierarchy --top $design {*}$parameter_args {*}$rtl_files
hierarchy -check -top $design

# Keep the top's duplicated flops apart, as its own synthesis does
if {$design eq "pgdir_top"} {
  yosys proc
  set duplicated {pgdir_top/w:slice_rst_n pgdir_ring_fifo*/w:*_pointer pgdir_ring_fifo*/w:*_gray}
  simplemap {*}$duplicated %u %u {%ci1:+[Q]} {t:$dff} %i
  setattr -set keep 1 {*}$duplicated %u %u {%ci1:+[Q]} {t:$_DFF_*} %i
}

# Keep every module whole through mapping
# Each module is then optimized on its own, so the total differs a little from the flat
# synthesis of the flow. The counts are meant for sizing the units, not for the ceiling.
setattr -mod -set keep_hierarchy 1 A:blackbox %n
synth -top $design -run :fine
synth -top $design -run fine:
yosys rename -wire
opt -purge

# Map flops and logic with the flow's cells and period
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
set constraints $out_dir/abc.constr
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

# Flatten, so that every cell name starts with its instance path
setattr -mod -unset keep_hierarchy A:blackbox %n
flatten
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped
tee -q -o $out_dir/cell_names.txt select -list $design/c:*
tee -o $out_dir/stat_all.txt stat {*}$lib_args -liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Units as instance name patterns, wrappers first so that their cells leave the owner.
# Flattening names a cell of an instance either u_tag.name or $flatten\u_tag.name.
if {$design eq "pgdir_top"} {
  set units {
    wrappers          {*u_core_reset.* *u_ring_reset.* *u_gate_* *_gate.* *_sync.*}
    ingress           {*u_ingress0.* *u_ingress1.*}
    table             {*u_table.*}
    replay            {*u_replay.*}
    dispatch          {*g_dispatch*}
    back-invalidation {*u_snoop.*}
    completion        {*u_completion.*}
    passing-bus       {*u_pass_bus.*}
    ring-stop         {*u_ring_stop.*}
    register-node     {*u_reg_node.* *u_regs.*}
  }
} else {
  set units {
    wrappers      {*u_gate_*}
    front-end     {*u_front.*}
    tag-path      {*u_tag.* *u_sram.*}
    sharer-path   {*u_sharer.* *u_sharer_array.* *u_victim.* *u_lfsr.*}
    update        {*u_update.*}
    register-node {*u_reg_node.* *u_regs.*}
  }
}

# Count and sum each unit, leaving the rest as the level's own glue logic. The arrays and
# slices have no area in the cell libraries, so the area is that of the cells alone.
set stat_libs [concat $lib_args -liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
select -set taken {}
set table [open $out_dir/unit_cells.txt w]
puts $table [format "%-18s %7s %7s %10s %7s" unit cells flops "area(um2)" macros]
set total_cells 0
foreach {unit patterns} [concat $units [list glue {*}]] {
  set expression {}
  foreach pattern $patterns {
    lappend expression $design/c:$pattern
    if {[llength $expression] > 1} {
      lappend expression %u
    }
  }
  select -set unit {*}$expression @taken %d
  select -set taken @taken @unit %u
  tee -q -o $out_dir/unit_$unit.txt stat {*}$stat_libs @unit
  set file [open $out_dir/unit_$unit.txt]
  set text [read $file]
  close $file

  # Read the cell count, the flops, the blocks and the area
  set cells 0
  set flops 0
  set blocks 0
  set area 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
      set cells $count
    } elseif {[regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count type]} {
      if {[string match fake* $type] || $type eq "pgdir_slice"} {
        incr blocks $count
      } elseif {[string match DFF* $type]} {
        incr flops $count
      }
    } elseif {[regexp {Chip area for .*: ([\d.]+)} $line -> chip_area]} {
      set area $chip_area
    }
  }
  if {$cells == 0} {
    error "unit_cells: no cell of $design matches unit $unit"
  }
  incr total_cells $cells
  puts $table [format "%-18s %7d %7d %10.1f %7d" $unit [expr {$cells - $blocks}] $flops $area $blocks]
}
close $table
puts [exec cat $out_dir/unit_cells.txt]

# Check that the units add up to the whole design
set file [open $out_dir/stat_all.txt]
regexp {\n\s+(\d+)\s+\S+\s+cells\n} [read $file] -> design_cells
close $file
if {$total_cells != $design_cells} {
  error "unit_cells: units hold $total_cells cells of $design_cells"
}
puts "unit_cells: $total_cells cells in [expr {[llength $units] / 2 + 1}] groups, wrote $out_dir/unit_cells.txt"
