include = "signoff/pgdir_slice.limits.toml"
design = "designs/pgdir_slice.json"

[files]
synth = "build/pgdir_slice/1_synth.v"
odb = "build/pgdir_slice/6_final.odb"
gds = "build/pgdir_slice/6_final.gds"

# one SDC serves both modes; it reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/constraints/pgdir_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pgdir_slice.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# scan flops are swapped and stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"

# the slice keeps 400 ps of each cycle inside, so the top has 552 ps of the 952 ps cycle outside
[[timing.port]]
name = "*"
input_ns = [0.0, 0.552]
output_ns = [0.0, 0.552]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# in shift the top's lockup latches take half the 10 ns period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# the slice's own bench drives the register chain at clk, fast enough to saturate the ECC counters
[[extra_bench]]
top = "pgdir_slice_tb"
files = ["tb/pgdir_slice_tb.sv"]
plusargs = ["+test=counters"]
timescale = "1ns/1ps"

# the slice's committed text views, written by make views and copied into handoff/ by
# make handoff-views, equal the ones just built
[[rebuilt]]
committed = "handoff/base/pgdir_slice/pgdir_slice.lef"
built = "build/pgdir_slice/views/pgdir_slice.lef"

[[rebuilt]]
committed = "handoff/base/pgdir_slice/pgdir_slice_*.lib"
built = "build/pgdir_slice/views/pgdir_slice_*.lib"

[[rebuilt]]
committed = "handoff/base/pgdir_slice/pgdir_slice.sdc"
built = "build/pgdir_slice/views/pgdir_slice.sdc"

[[rebuilt]]
committed = "handoff/base/pgdir_slice/pgdir_slice_*.latency"
built = "build/pgdir_slice/views/pgdir_slice_*.latency"

# the slice's port budgets, written by make budgets from the views' SDCs
[[rebuilt]]
committed = "handoff/base/pgdir_slice/pgdir_slice.budget"
built = "build/budgets/base/pgdir_slice/pgdir_slice.budget"
