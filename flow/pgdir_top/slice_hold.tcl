# Hold margin on the top's registers that capture the slices' outputs. The top times each slice
# through its timing model, which reads the slice's clock-to-output larger than flat timing does:
# the routed top read these paths at hold +5 ps or more, and flat timing at -8.3 ps at FF (run
# top_signoff_2, u_slice_sw's response data into the dispatch registers). Within a repair session
# the clock pins of these registers take extra hold uncertainty, which the constraints leave out.
proc top_slice_capture_margin {extra} {
  set outputs {}
  foreach slice {u_slice_nw u_slice_ne u_slice_sw u_slice_se} {
    foreach pin [get_pins $slice/*] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
  }
  set clock_pins {}
  foreach path [find_timing_paths -through $outputs -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell eq ""} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      dict set clock_pins [get_full_name $clock_pin] 1
    }
  }
  set pins [get_pins [dict keys $clock_pins]]
  set_clock_uncertainty -hold [expr {8 + $extra}] $pins
  puts "slice hold: [llength $pins] registers capture slice outputs; $extra ps of extra hold uncertainty on their clock pins"
  return $pins
}
