# Top flow additions

source flow/lib/common.tcl
source flow/pgdir_top/layout.tcl

# Read the slice timing views, one file for each corner
proc top_read_slice_libs {} {
  global slice_libs
  dict for {corner lib} $slice_libs {
    if {![file exists $lib]} {
      error "flow: slice view $lib is missing"
    }
    read_liberty -corner $corner $lib
  }
}

# Load a top stage database with its libraries and constraints
proc top_load {stage} {
  global build
  flow_read_libraries
  top_read_slice_libs
  read_db $build/$stage.odb
  flow_read_constraints
}
