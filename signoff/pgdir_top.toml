include = "signoff/pgdir_top.limits.toml"
design = "designs/pgdir_top.json"

# where the slice's abstract and timing views are read from; -D slice_views=... for another set
[vars]
slice_views = "build/pgdir_slice/views"

[files]
synth = "build/pgdir_top/1_synth.v"
odb = "build/pgdir_top/6_final.odb"
gds = "build/pgdir_top/6_final.gds"

# one SDC serves both modes; it reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/constraints/pgdir_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pgdir_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# the hardened slice, by its abstract and its views written from the slice's layout
[[macro]]
name = "pgdir_slice"
lef = "$slice_views/pgdir_slice.lef"
gds = "build/pgdir_slice/6_final.gds"
lib = { slow = "$slice_views/pgdir_slice_slow.lib", typical = "$slice_views/pgdir_slice_typical.lib", fast = "$slice_views/pgdir_slice_fast.lib" }

# scan flops are swapped and the top's chains stitched through the slices after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the top's chains, with lockup latches, after global placement"

# one lockup latch at each slice boundary and where a chain leaves ring_clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each scan chain's data for half a cycle where it crosses a slice boundary or a clock"

# scan ports: 200 ps outside in func, where they carry no data, and 4 ns of the 10 ns shift cycle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clocks and resets are driven as the data ports are; the resets are bounded by set_max_delay
[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx4_ASAP7_75t_R"

# in shift the functional ports keep their func delays, all within the 10 ns cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# bumps on the M9 mesh, each rail on a 40 um grid; the two lines below are written by
# scripts/power_sources.tcl from the floorplan's grid
[power]
sources.VDD = [["M9", 24.000, 40.000], ["M9", 24.000, 80.000], ["M9", 24.000, 120.000], ["M9", 24.000, 160.000], ["M9", 24.000, 200.000], ["M9", 24.000, 240.000], ["M9", 64.000, 40.000], ["M9", 64.000, 80.000], ["M9", 64.000, 120.000], ["M9", 64.000, 160.000], ["M9", 64.000, 200.000], ["M9", 64.000, 240.000], ["M9", 104.000, 40.000], ["M9", 104.000, 80.000], ["M9", 104.000, 120.000], ["M9", 104.000, 160.000], ["M9", 104.000, 200.000], ["M9", 104.000, 240.000], ["M9", 144.000, 40.000], ["M9", 144.000, 80.000], ["M9", 144.000, 120.000], ["M9", 144.000, 160.000], ["M9", 144.000, 200.000], ["M9", 144.000, 240.000], ["M9", 184.000, 40.000], ["M9", 184.000, 80.000], ["M9", 184.000, 120.000], ["M9", 184.000, 160.000], ["M9", 184.000, 200.000], ["M9", 184.000, 240.000], ["M9", 224.000, 40.000], ["M9", 224.000, 80.000], ["M9", 224.000, 120.000], ["M9", 224.000, 160.000], ["M9", 224.000, 200.000], ["M9", 224.000, 240.000]]
sources.VSS = [["M9", 4.000, 20.000], ["M9", 4.000, 60.000], ["M9", 4.000, 100.000], ["M9", 4.000, 140.000], ["M9", 4.000, 180.000], ["M9", 4.000, 220.000], ["M9", 4.000, 260.000], ["M9", 44.000, 20.000], ["M9", 44.000, 60.000], ["M9", 44.000, 100.000], ["M9", 44.000, 140.000], ["M9", 44.000, 180.000], ["M9", 44.000, 220.000], ["M9", 44.000, 260.000], ["M9", 84.000, 20.000], ["M9", 84.000, 60.000], ["M9", 84.000, 100.000], ["M9", 84.000, 140.000], ["M9", 84.000, 180.000], ["M9", 84.000, 220.000], ["M9", 84.000, 260.000], ["M9", 124.000, 20.000], ["M9", 124.000, 60.000], ["M9", 124.000, 100.000], ["M9", 124.000, 140.000], ["M9", 124.000, 180.000], ["M9", 124.000, 220.000], ["M9", 124.000, 260.000], ["M9", 164.000, 20.000], ["M9", 164.000, 60.000], ["M9", 164.000, 100.000], ["M9", 164.000, 140.000], ["M9", 164.000, 180.000], ["M9", 164.000, 220.000], ["M9", 164.000, 260.000], ["M9", 204.000, 20.000], ["M9", 204.000, 60.000], ["M9", 204.000, 100.000], ["M9", 204.000, 140.000], ["M9", 204.000, 180.000], ["M9", 204.000, 220.000], ["M9", 204.000, 260.000]]
