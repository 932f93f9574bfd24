include = "signoff/pgdir_slice.limits.toml"
name = "pgdir_slice-eco"
design = "designs/pgdir_slice_eco.json"

[vars]
base = "build/pgdir_slice"

# the changed RTL is patched into build/eco/rtl by make eco-rtl
[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# the change uses only the spares beside the sharer array, so nothing of the base moves
[frozen]
start = "$base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the late change of the victim rule is made on the routed slice with its outline and pins unchanged"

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

# the changed slice's committed text views, written by make eco-views and copied into handoff/
# by make handoff-views, equal the ones just built
[[rebuilt]]
committed = "handoff/eco/pgdir_slice/pgdir_slice.lef"
built = "build/eco/views/pgdir_slice.lef"

[[rebuilt]]
committed = "handoff/eco/pgdir_slice/pgdir_slice_*.lib"
built = "build/eco/views/pgdir_slice_*.lib"

[[rebuilt]]
committed = "handoff/eco/pgdir_slice/pgdir_slice.sdc"
built = "build/eco/views/pgdir_slice.sdc"

[[rebuilt]]
committed = "handoff/eco/pgdir_slice/pgdir_slice_*.latency"
built = "build/eco/views/pgdir_slice_*.latency"

# the changed slice's port budgets, written by make budgets-eco from the views' SDCs
[[rebuilt]]
committed = "handoff/eco/pgdir_slice/pgdir_slice.budget"
built = "build/budgets/eco/pgdir_slice/pgdir_slice.budget"
