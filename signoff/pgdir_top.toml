include = "signoff/pgdir_top.limits.toml"
design = "designs/pgdir_top.json"

# the top holds about 50,000 cells and four slices, so every tool gets three times its time-out
patience = 3

# where the slice's abstract and timing views are read from; -D slice_views=... for another set
[vars]
slice_views = "build/pgdir_slice/views"

[files]
synth = "build/pgdir_top/ring_eco/1_synth.v"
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

# the top's committed text views, written by make top-views and copied into handoff/ by make
# handoff-views, equal the ones just built
[[rebuilt]]
committed = "handoff/base/pgdir_top/pgdir_top.lef"
built = "build/pgdir_top/views/pgdir_top.lef"

[[rebuilt]]
committed = "handoff/base/pgdir_top/pgdir_top_*.lib"
built = "build/pgdir_top/views/pgdir_top_*.lib"

[[rebuilt]]
committed = "handoff/base/pgdir_top/pgdir_top.sdc"
built = "build/pgdir_top/views/pgdir_top.sdc"

[[rebuilt]]
committed = "handoff/base/pgdir_top/pgdir_top_*.latency"
built = "build/pgdir_top/views/pgdir_top_*.latency"

# the top's port budgets, written by make budgets from the views' SDCs
[[rebuilt]]
committed = "handoff/base/pgdir_top/pgdir_top.budget"
built = "build/budgets/base/pgdir_top/pgdir_top.budget"

# scan flops are swapped and the top's chains stitched through the slices after global placement.
# The flow drives each slice's scan_in pins from the top's chains and lockup latches, where the
# RTL chains the slices one after another. They are held at 0 for the comparison: with scan_en
# at 0 the slice reads no scan_in, which the slice's own equiv and rtl checks prove, since they
# compare it with scan_in free.
[[inserted]]
hold = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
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

# reserved fields of the completion and snoop words, driven to zero as the interface guide's word tables give
[[allow]]
what = "constant_output"
names = ["snp_data[5]", "cpl0_data[22]", "cpl0_data[23]", "cpl0_data[27]", "cpl0_data[28]", "cpl0_data[29]", "cpl0_data[30]", "cpl0_data[31]", "cpl0_data[63]", "cpl1_data[22]", "cpl1_data[23]", "cpl1_data[27]", "cpl1_data[28]", "cpl1_data[29]", "cpl1_data[30]", "cpl1_data[31]", "cpl1_data[63]", "snp_data[11]", "snp_data[12]", "snp_data[13]", "snp_data[14]", "snp_data[15]", "snp_data[47]", "snp_data[48]", "snp_data[49]", "snp_data[50]", "snp_data[51]", "snp_data[52]", "snp_data[53]", "snp_data[54]", "snp_data[55]", "snp_data[56]", "snp_data[57]", "snp_data[58]", "snp_data[59]", "snp_data[60]", "snp_data[61]", "snp_data[62]", "snp_data[63]"]
reason = "reserved bits of the completion and snoop words are zero by the interface's word formats, and the upper bit of the snoop kind is zero since only kinds 0 and 1 exist"

# reserved bits and the host field of the snoop response word
[[allow]]
what = "unread_input"
names = ["snp_rsp_data[5]", "snp_rsp_data[6]", "snp_rsp_data[7]", "snp_rsp_data[8]", "snp_rsp_data[9]", "snp_rsp_data[10]", "snp_rsp_data[11]", "snp_rsp_data[12]", "snp_rsp_data[13]", "snp_rsp_data[14]", "snp_rsp_data[15]", "snp_rsp_data[16]", "snp_rsp_data[17]", "snp_rsp_data[18]", "snp_rsp_data[19]", "snp_rsp_data[20]", "snp_rsp_data[21]", "snp_rsp_data[22]", "snp_rsp_data[23]", "snp_rsp_data[24]", "snp_rsp_data[25]", "snp_rsp_data[26]", "snp_rsp_data[27]", "snp_rsp_data[28]", "snp_rsp_data[29]", "snp_rsp_data[30]", "snp_rsp_data[31]"]
reason = "bits 31:9 of the snoop response word are reserved and ignored, and a response is matched to its snoop by its entry alone, so the host field is not read"

# clock-domain crossings between clk and ring_clk, all inside the ring stop
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.u_core_handshake.state", "u_ring_stop.u_request_fifo.read_gray", "u_ring_stop.u_request_fifo.write_gray", "u_ring_stop.u_response_fifo.read_gray", "u_ring_stop.u_response_fifo.write_gray", "u_ring_stop.u_ring_handshake.state"]
reason = "the Gray-coded FIFO pointers and the reset handshake states pass two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.u_response_fifo.entry0", "u_ring_stop.u_response_fifo.entry1"]
to = ["u_ring_stop.u_link.out_data", "u_ring_stop.u_link.send_bytes"]
reason = "response FIFO words are read only after the synchronized write pointer shows them written, and the reset handshake clears both pointers before either side runs"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.u_request_fifo.entry0", "u_ring_stop.u_request_fifo.entry1"]
to = ["u_ring_stop.u_chain.out_data"]
reason = "request FIFO words are read only after the synchronized write pointer shows them written, and the reset handshake clears both pointers before either side runs"

# asynchronous resets, each into the synchronizer of its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through the ring reset synchronizer"

# 16 um bump pads on the M9 mesh, each rail on a 40 um grid and the rails staggered by 20 um;
# each pad feeds the M9 straps of its own net under it, in squares as wide as a strap. The two
# lists are written by scripts/power_sources.tcl from the floorplan's grid.
[power]
sources.VDD = [
  ["M9", 10.642, 23.680], ["M9", 10.642, 25.680], ["M9", 10.642, 27.680], ["M9", 10.642, 29.680], ["M9", 10.642, 31.680], ["M9", 10.642, 33.680], ["M9", 10.642, 35.680], ["M9", 10.642, 37.680], ["M9", 18.642, 23.680], ["M9", 18.642, 25.680], ["M9", 18.642, 27.680], ["M9", 18.642, 29.680], ["M9", 18.642, 31.680], ["M9", 18.642, 33.680], ["M9", 18.642, 35.680], ["M9", 18.642, 37.680],
  ["M9", 10.642, 63.680], ["M9", 10.642, 65.680], ["M9", 10.642, 67.680], ["M9", 10.642, 69.680], ["M9", 10.642, 71.680], ["M9", 10.642, 73.680], ["M9", 10.642, 75.680], ["M9", 10.642, 77.680], ["M9", 18.642, 63.680], ["M9", 18.642, 65.680], ["M9", 18.642, 67.680], ["M9", 18.642, 69.680], ["M9", 18.642, 71.680], ["M9", 18.642, 73.680], ["M9", 18.642, 75.680], ["M9", 18.642, 77.680],
  ["M9", 10.642, 103.680], ["M9", 10.642, 105.680], ["M9", 10.642, 107.680], ["M9", 10.642, 109.680], ["M9", 10.642, 111.680], ["M9", 10.642, 113.680], ["M9", 10.642, 115.680], ["M9", 10.642, 117.680], ["M9", 18.642, 103.680], ["M9", 18.642, 105.680], ["M9", 18.642, 107.680], ["M9", 18.642, 109.680], ["M9", 18.642, 111.680], ["M9", 18.642, 113.680], ["M9", 18.642, 115.680], ["M9", 18.642, 117.680],
  ["M9", 10.642, 143.680], ["M9", 10.642, 145.680], ["M9", 10.642, 147.680], ["M9", 10.642, 149.680], ["M9", 10.642, 151.680], ["M9", 10.642, 153.680], ["M9", 10.642, 155.680], ["M9", 10.642, 157.680], ["M9", 18.642, 143.680], ["M9", 18.642, 145.680], ["M9", 18.642, 147.680], ["M9", 18.642, 149.680], ["M9", 18.642, 151.680], ["M9", 18.642, 153.680], ["M9", 18.642, 155.680], ["M9", 18.642, 157.680],
  ["M9", 10.642, 183.680], ["M9", 10.642, 185.680], ["M9", 10.642, 187.680], ["M9", 10.642, 189.680], ["M9", 10.642, 191.680], ["M9", 10.642, 193.680], ["M9", 10.642, 195.680], ["M9", 10.642, 197.680], ["M9", 18.642, 183.680], ["M9", 18.642, 185.680], ["M9", 18.642, 187.680], ["M9", 18.642, 189.680], ["M9", 18.642, 191.680], ["M9", 18.642, 193.680], ["M9", 18.642, 195.680], ["M9", 18.642, 197.680],
  ["M9", 10.642, 223.680], ["M9", 10.642, 225.680], ["M9", 10.642, 227.680], ["M9", 10.642, 229.680], ["M9", 10.642, 231.680], ["M9", 10.642, 233.680], ["M9", 10.642, 235.680], ["M9", 10.642, 237.680], ["M9", 18.642, 223.680], ["M9", 18.642, 225.680], ["M9", 18.642, 227.680], ["M9", 18.642, 229.680], ["M9", 18.642, 231.680], ["M9", 18.642, 233.680], ["M9", 18.642, 235.680], ["M9", 18.642, 237.680],
  ["M9", 50.642, 23.680], ["M9", 50.642, 25.680], ["M9", 50.642, 27.680], ["M9", 50.642, 29.680], ["M9", 50.642, 31.680], ["M9", 50.642, 33.680], ["M9", 50.642, 35.680], ["M9", 50.642, 37.680], ["M9", 58.642, 23.680], ["M9", 58.642, 25.680], ["M9", 58.642, 27.680], ["M9", 58.642, 29.680], ["M9", 58.642, 31.680], ["M9", 58.642, 33.680], ["M9", 58.642, 35.680], ["M9", 58.642, 37.680],
  ["M9", 50.642, 63.680], ["M9", 50.642, 65.680], ["M9", 50.642, 67.680], ["M9", 50.642, 69.680], ["M9", 50.642, 71.680], ["M9", 50.642, 73.680], ["M9", 50.642, 75.680], ["M9", 50.642, 77.680], ["M9", 58.642, 63.680], ["M9", 58.642, 65.680], ["M9", 58.642, 67.680], ["M9", 58.642, 69.680], ["M9", 58.642, 71.680], ["M9", 58.642, 73.680], ["M9", 58.642, 75.680], ["M9", 58.642, 77.680],
  ["M9", 50.642, 103.680], ["M9", 50.642, 105.680], ["M9", 50.642, 107.680], ["M9", 50.642, 109.680], ["M9", 50.642, 111.680], ["M9", 50.642, 113.680], ["M9", 50.642, 115.680], ["M9", 50.642, 117.680], ["M9", 58.642, 103.680], ["M9", 58.642, 105.680], ["M9", 58.642, 107.680], ["M9", 58.642, 109.680], ["M9", 58.642, 111.680], ["M9", 58.642, 113.680], ["M9", 58.642, 115.680], ["M9", 58.642, 117.680],
  ["M9", 50.642, 143.680], ["M9", 50.642, 145.680], ["M9", 50.642, 147.680], ["M9", 50.642, 149.680], ["M9", 50.642, 151.680], ["M9", 50.642, 153.680], ["M9", 50.642, 155.680], ["M9", 50.642, 157.680], ["M9", 58.642, 143.680], ["M9", 58.642, 145.680], ["M9", 58.642, 147.680], ["M9", 58.642, 149.680], ["M9", 58.642, 151.680], ["M9", 58.642, 153.680], ["M9", 58.642, 155.680], ["M9", 58.642, 157.680],
  ["M9", 50.642, 183.680], ["M9", 50.642, 185.680], ["M9", 50.642, 187.680], ["M9", 50.642, 189.680], ["M9", 50.642, 191.680], ["M9", 50.642, 193.680], ["M9", 50.642, 195.680], ["M9", 50.642, 197.680], ["M9", 58.642, 183.680], ["M9", 58.642, 185.680], ["M9", 58.642, 187.680], ["M9", 58.642, 189.680], ["M9", 58.642, 191.680], ["M9", 58.642, 193.680], ["M9", 58.642, 195.680], ["M9", 58.642, 197.680],
  ["M9", 50.642, 223.680], ["M9", 50.642, 225.680], ["M9", 50.642, 227.680], ["M9", 50.642, 229.680], ["M9", 50.642, 231.680], ["M9", 50.642, 233.680], ["M9", 50.642, 235.680], ["M9", 50.642, 237.680], ["M9", 58.642, 223.680], ["M9", 58.642, 225.680], ["M9", 58.642, 227.680], ["M9", 58.642, 229.680], ["M9", 58.642, 231.680], ["M9", 58.642, 233.680], ["M9", 58.642, 235.680], ["M9", 58.642, 237.680],
  ["M9", 90.642, 23.680], ["M9", 90.642, 25.680], ["M9", 90.642, 27.680], ["M9", 90.642, 29.680], ["M9", 90.642, 31.680], ["M9", 90.642, 33.680], ["M9", 90.642, 35.680], ["M9", 90.642, 37.680], ["M9", 98.642, 23.680], ["M9", 98.642, 25.680], ["M9", 98.642, 27.680], ["M9", 98.642, 29.680], ["M9", 98.642, 31.680], ["M9", 98.642, 33.680], ["M9", 98.642, 35.680], ["M9", 98.642, 37.680],
  ["M9", 90.642, 63.680], ["M9", 90.642, 65.680], ["M9", 90.642, 67.680], ["M9", 90.642, 69.680], ["M9", 90.642, 71.680], ["M9", 90.642, 73.680], ["M9", 90.642, 75.680], ["M9", 90.642, 77.680], ["M9", 98.642, 63.680], ["M9", 98.642, 65.680], ["M9", 98.642, 67.680], ["M9", 98.642, 69.680], ["M9", 98.642, 71.680], ["M9", 98.642, 73.680], ["M9", 98.642, 75.680], ["M9", 98.642, 77.680],
  ["M9", 90.642, 103.680], ["M9", 90.642, 105.680], ["M9", 90.642, 107.680], ["M9", 90.642, 109.680], ["M9", 90.642, 111.680], ["M9", 90.642, 113.680], ["M9", 90.642, 115.680], ["M9", 90.642, 117.680], ["M9", 98.642, 103.680], ["M9", 98.642, 105.680], ["M9", 98.642, 107.680], ["M9", 98.642, 109.680], ["M9", 98.642, 111.680], ["M9", 98.642, 113.680], ["M9", 98.642, 115.680], ["M9", 98.642, 117.680],
  ["M9", 90.642, 143.680], ["M9", 90.642, 145.680], ["M9", 90.642, 147.680], ["M9", 90.642, 149.680], ["M9", 90.642, 151.680], ["M9", 90.642, 153.680], ["M9", 90.642, 155.680], ["M9", 90.642, 157.680], ["M9", 98.642, 143.680], ["M9", 98.642, 145.680], ["M9", 98.642, 147.680], ["M9", 98.642, 149.680], ["M9", 98.642, 151.680], ["M9", 98.642, 153.680], ["M9", 98.642, 155.680], ["M9", 98.642, 157.680],
  ["M9", 90.642, 183.680], ["M9", 90.642, 185.680], ["M9", 90.642, 187.680], ["M9", 90.642, 189.680], ["M9", 90.642, 191.680], ["M9", 90.642, 193.680], ["M9", 90.642, 195.680], ["M9", 90.642, 197.680], ["M9", 98.642, 183.680], ["M9", 98.642, 185.680], ["M9", 98.642, 187.680], ["M9", 98.642, 189.680], ["M9", 98.642, 191.680], ["M9", 98.642, 193.680], ["M9", 98.642, 195.680], ["M9", 98.642, 197.680],
  ["M9", 90.642, 223.680], ["M9", 90.642, 225.680], ["M9", 90.642, 227.680], ["M9", 90.642, 229.680], ["M9", 90.642, 231.680], ["M9", 90.642, 233.680], ["M9", 90.642, 235.680], ["M9", 90.642, 237.680], ["M9", 98.642, 223.680], ["M9", 98.642, 225.680], ["M9", 98.642, 227.680], ["M9", 98.642, 229.680], ["M9", 98.642, 231.680], ["M9", 98.642, 233.680], ["M9", 98.642, 235.680], ["M9", 98.642, 237.680],
  ["M9", 130.642, 23.680], ["M9", 130.642, 25.680], ["M9", 130.642, 27.680], ["M9", 130.642, 29.680], ["M9", 130.642, 31.680], ["M9", 130.642, 33.680], ["M9", 130.642, 35.680], ["M9", 130.642, 37.680], ["M9", 138.642, 23.680], ["M9", 138.642, 25.680], ["M9", 138.642, 27.680], ["M9", 138.642, 29.680], ["M9", 138.642, 31.680], ["M9", 138.642, 33.680], ["M9", 138.642, 35.680], ["M9", 138.642, 37.680],
  ["M9", 130.642, 63.680], ["M9", 130.642, 65.680], ["M9", 130.642, 67.680], ["M9", 130.642, 69.680], ["M9", 130.642, 71.680], ["M9", 130.642, 73.680], ["M9", 130.642, 75.680], ["M9", 130.642, 77.680], ["M9", 138.642, 63.680], ["M9", 138.642, 65.680], ["M9", 138.642, 67.680], ["M9", 138.642, 69.680], ["M9", 138.642, 71.680], ["M9", 138.642, 73.680], ["M9", 138.642, 75.680], ["M9", 138.642, 77.680],
  ["M9", 130.642, 103.680], ["M9", 130.642, 105.680], ["M9", 130.642, 107.680], ["M9", 130.642, 109.680], ["M9", 130.642, 111.680], ["M9", 130.642, 113.680], ["M9", 130.642, 115.680], ["M9", 130.642, 117.680], ["M9", 138.642, 103.680], ["M9", 138.642, 105.680], ["M9", 138.642, 107.680], ["M9", 138.642, 109.680], ["M9", 138.642, 111.680], ["M9", 138.642, 113.680], ["M9", 138.642, 115.680], ["M9", 138.642, 117.680],
  ["M9", 130.642, 143.680], ["M9", 130.642, 145.680], ["M9", 130.642, 147.680], ["M9", 130.642, 149.680], ["M9", 130.642, 151.680], ["M9", 130.642, 153.680], ["M9", 130.642, 155.680], ["M9", 130.642, 157.680], ["M9", 138.642, 143.680], ["M9", 138.642, 145.680], ["M9", 138.642, 147.680], ["M9", 138.642, 149.680], ["M9", 138.642, 151.680], ["M9", 138.642, 153.680], ["M9", 138.642, 155.680], ["M9", 138.642, 157.680],
  ["M9", 130.642, 183.680], ["M9", 130.642, 185.680], ["M9", 130.642, 187.680], ["M9", 130.642, 189.680], ["M9", 130.642, 191.680], ["M9", 130.642, 193.680], ["M9", 130.642, 195.680], ["M9", 130.642, 197.680], ["M9", 138.642, 183.680], ["M9", 138.642, 185.680], ["M9", 138.642, 187.680], ["M9", 138.642, 189.680], ["M9", 138.642, 191.680], ["M9", 138.642, 193.680], ["M9", 138.642, 195.680], ["M9", 138.642, 197.680],
  ["M9", 130.642, 223.680], ["M9", 130.642, 225.680], ["M9", 130.642, 227.680], ["M9", 130.642, 229.680], ["M9", 130.642, 231.680], ["M9", 130.642, 233.680], ["M9", 130.642, 235.680], ["M9", 130.642, 237.680], ["M9", 138.642, 223.680], ["M9", 138.642, 225.680], ["M9", 138.642, 227.680], ["M9", 138.642, 229.680], ["M9", 138.642, 231.680], ["M9", 138.642, 233.680], ["M9", 138.642, 235.680], ["M9", 138.642, 237.680],
  ["M9", 170.642, 23.680], ["M9", 170.642, 25.680], ["M9", 170.642, 27.680], ["M9", 170.642, 29.680], ["M9", 170.642, 31.680], ["M9", 170.642, 33.680], ["M9", 170.642, 35.680], ["M9", 170.642, 37.680], ["M9", 178.642, 23.680], ["M9", 178.642, 25.680], ["M9", 178.642, 27.680], ["M9", 178.642, 29.680], ["M9", 178.642, 31.680], ["M9", 178.642, 33.680], ["M9", 178.642, 35.680], ["M9", 178.642, 37.680],
  ["M9", 170.642, 63.680], ["M9", 170.642, 65.680], ["M9", 170.642, 67.680], ["M9", 170.642, 69.680], ["M9", 170.642, 71.680], ["M9", 170.642, 73.680], ["M9", 170.642, 75.680], ["M9", 170.642, 77.680], ["M9", 178.642, 63.680], ["M9", 178.642, 65.680], ["M9", 178.642, 67.680], ["M9", 178.642, 69.680], ["M9", 178.642, 71.680], ["M9", 178.642, 73.680], ["M9", 178.642, 75.680], ["M9", 178.642, 77.680],
  ["M9", 170.642, 103.680], ["M9", 170.642, 105.680], ["M9", 170.642, 107.680], ["M9", 170.642, 109.680], ["M9", 170.642, 111.680], ["M9", 170.642, 113.680], ["M9", 170.642, 115.680], ["M9", 170.642, 117.680], ["M9", 178.642, 103.680], ["M9", 178.642, 105.680], ["M9", 178.642, 107.680], ["M9", 178.642, 109.680], ["M9", 178.642, 111.680], ["M9", 178.642, 113.680], ["M9", 178.642, 115.680], ["M9", 178.642, 117.680],
  ["M9", 170.642, 143.680], ["M9", 170.642, 145.680], ["M9", 170.642, 147.680], ["M9", 170.642, 149.680], ["M9", 170.642, 151.680], ["M9", 170.642, 153.680], ["M9", 170.642, 155.680], ["M9", 170.642, 157.680], ["M9", 178.642, 143.680], ["M9", 178.642, 145.680], ["M9", 178.642, 147.680], ["M9", 178.642, 149.680], ["M9", 178.642, 151.680], ["M9", 178.642, 153.680], ["M9", 178.642, 155.680], ["M9", 178.642, 157.680],
  ["M9", 170.642, 183.680], ["M9", 170.642, 185.680], ["M9", 170.642, 187.680], ["M9", 170.642, 189.680], ["M9", 170.642, 191.680], ["M9", 170.642, 193.680], ["M9", 170.642, 195.680], ["M9", 170.642, 197.680], ["M9", 178.642, 183.680], ["M9", 178.642, 185.680], ["M9", 178.642, 187.680], ["M9", 178.642, 189.680], ["M9", 178.642, 191.680], ["M9", 178.642, 193.680], ["M9", 178.642, 195.680], ["M9", 178.642, 197.680],
  ["M9", 170.642, 223.680], ["M9", 170.642, 225.680], ["M9", 170.642, 227.680], ["M9", 170.642, 229.680], ["M9", 170.642, 231.680], ["M9", 170.642, 233.680], ["M9", 170.642, 235.680], ["M9", 170.642, 237.680], ["M9", 178.642, 223.680], ["M9", 178.642, 225.680], ["M9", 178.642, 227.680], ["M9", 178.642, 229.680], ["M9", 178.642, 231.680], ["M9", 178.642, 233.680], ["M9", 178.642, 235.680], ["M9", 178.642, 237.680],
  ["M9", 210.642, 23.680], ["M9", 210.642, 25.680], ["M9", 210.642, 27.680], ["M9", 210.642, 29.680], ["M9", 210.642, 31.680], ["M9", 210.642, 33.680], ["M9", 210.642, 35.680], ["M9", 210.642, 37.680], ["M9", 218.642, 23.680], ["M9", 218.642, 25.680], ["M9", 218.642, 27.680], ["M9", 218.642, 29.680], ["M9", 218.642, 31.680], ["M9", 218.642, 33.680], ["M9", 218.642, 35.680], ["M9", 218.642, 37.680],
  ["M9", 210.642, 63.680], ["M9", 210.642, 65.680], ["M9", 210.642, 67.680], ["M9", 210.642, 69.680], ["M9", 210.642, 71.680], ["M9", 210.642, 73.680], ["M9", 210.642, 75.680], ["M9", 210.642, 77.680], ["M9", 218.642, 63.680], ["M9", 218.642, 65.680], ["M9", 218.642, 67.680], ["M9", 218.642, 69.680], ["M9", 218.642, 71.680], ["M9", 218.642, 73.680], ["M9", 218.642, 75.680], ["M9", 218.642, 77.680],
  ["M9", 210.642, 103.680], ["M9", 210.642, 105.680], ["M9", 210.642, 107.680], ["M9", 210.642, 109.680], ["M9", 210.642, 111.680], ["M9", 210.642, 113.680], ["M9", 210.642, 115.680], ["M9", 210.642, 117.680], ["M9", 218.642, 103.680], ["M9", 218.642, 105.680], ["M9", 218.642, 107.680], ["M9", 218.642, 109.680], ["M9", 218.642, 111.680], ["M9", 218.642, 113.680], ["M9", 218.642, 115.680], ["M9", 218.642, 117.680],
  ["M9", 210.642, 143.680], ["M9", 210.642, 145.680], ["M9", 210.642, 147.680], ["M9", 210.642, 149.680], ["M9", 210.642, 151.680], ["M9", 210.642, 153.680], ["M9", 210.642, 155.680], ["M9", 210.642, 157.680], ["M9", 218.642, 143.680], ["M9", 218.642, 145.680], ["M9", 218.642, 147.680], ["M9", 218.642, 149.680], ["M9", 218.642, 151.680], ["M9", 218.642, 153.680], ["M9", 218.642, 155.680], ["M9", 218.642, 157.680],
  ["M9", 210.642, 183.680], ["M9", 210.642, 185.680], ["M9", 210.642, 187.680], ["M9", 210.642, 189.680], ["M9", 210.642, 191.680], ["M9", 210.642, 193.680], ["M9", 210.642, 195.680], ["M9", 210.642, 197.680], ["M9", 218.642, 183.680], ["M9", 218.642, 185.680], ["M9", 218.642, 187.680], ["M9", 218.642, 189.680], ["M9", 218.642, 191.680], ["M9", 218.642, 193.680], ["M9", 218.642, 195.680], ["M9", 218.642, 197.680],
  ["M9", 210.642, 223.680], ["M9", 210.642, 225.680], ["M9", 210.642, 227.680], ["M9", 210.642, 229.680], ["M9", 210.642, 231.680], ["M9", 210.642, 233.680], ["M9", 210.642, 235.680], ["M9", 210.642, 237.680], ["M9", 218.642, 223.680], ["M9", 218.642, 225.680], ["M9", 218.642, 227.680], ["M9", 218.642, 229.680], ["M9", 218.642, 231.680], ["M9", 218.642, 233.680], ["M9", 218.642, 235.680], ["M9", 218.642, 237.680],
]
sources.VSS = [
  ["M9", 30.642, 3.680], ["M9", 30.642, 5.680], ["M9", 30.642, 7.680], ["M9", 30.642, 9.680], ["M9", 30.642, 11.680], ["M9", 30.642, 13.680], ["M9", 30.642, 15.680], ["M9", 30.642, 17.680], ["M9", 38.642, 3.680], ["M9", 38.642, 5.680], ["M9", 38.642, 7.680], ["M9", 38.642, 9.680], ["M9", 38.642, 11.680], ["M9", 38.642, 13.680], ["M9", 38.642, 15.680], ["M9", 38.642, 17.680],
  ["M9", 30.642, 43.680], ["M9", 30.642, 45.680], ["M9", 30.642, 47.680], ["M9", 30.642, 49.680], ["M9", 30.642, 51.680], ["M9", 30.642, 53.680], ["M9", 30.642, 55.680], ["M9", 30.642, 57.680], ["M9", 38.642, 43.680], ["M9", 38.642, 45.680], ["M9", 38.642, 47.680], ["M9", 38.642, 49.680], ["M9", 38.642, 51.680], ["M9", 38.642, 53.680], ["M9", 38.642, 55.680], ["M9", 38.642, 57.680],
  ["M9", 30.642, 83.680], ["M9", 30.642, 85.680], ["M9", 30.642, 87.680], ["M9", 30.642, 89.680], ["M9", 30.642, 91.680], ["M9", 30.642, 93.680], ["M9", 30.642, 95.680], ["M9", 30.642, 97.680], ["M9", 38.642, 83.680], ["M9", 38.642, 85.680], ["M9", 38.642, 87.680], ["M9", 38.642, 89.680], ["M9", 38.642, 91.680], ["M9", 38.642, 93.680], ["M9", 38.642, 95.680], ["M9", 38.642, 97.680],
  ["M9", 30.642, 123.680], ["M9", 30.642, 125.680], ["M9", 30.642, 127.680], ["M9", 30.642, 129.680], ["M9", 30.642, 131.680], ["M9", 30.642, 133.680], ["M9", 30.642, 135.680], ["M9", 30.642, 137.680], ["M9", 38.642, 123.680], ["M9", 38.642, 125.680], ["M9", 38.642, 127.680], ["M9", 38.642, 129.680], ["M9", 38.642, 131.680], ["M9", 38.642, 133.680], ["M9", 38.642, 135.680], ["M9", 38.642, 137.680],
  ["M9", 30.642, 163.680], ["M9", 30.642, 165.680], ["M9", 30.642, 167.680], ["M9", 30.642, 169.680], ["M9", 30.642, 171.680], ["M9", 30.642, 173.680], ["M9", 30.642, 175.680], ["M9", 30.642, 177.680], ["M9", 38.642, 163.680], ["M9", 38.642, 165.680], ["M9", 38.642, 167.680], ["M9", 38.642, 169.680], ["M9", 38.642, 171.680], ["M9", 38.642, 173.680], ["M9", 38.642, 175.680], ["M9", 38.642, 177.680],
  ["M9", 30.642, 203.680], ["M9", 30.642, 205.680], ["M9", 30.642, 207.680], ["M9", 30.642, 209.680], ["M9", 30.642, 211.680], ["M9", 30.642, 213.680], ["M9", 30.642, 215.680], ["M9", 30.642, 217.680], ["M9", 38.642, 203.680], ["M9", 38.642, 205.680], ["M9", 38.642, 207.680], ["M9", 38.642, 209.680], ["M9", 38.642, 211.680], ["M9", 38.642, 213.680], ["M9", 38.642, 215.680], ["M9", 38.642, 217.680],
  ["M9", 30.642, 243.680], ["M9", 30.642, 245.680], ["M9", 30.642, 247.680], ["M9", 30.642, 249.680], ["M9", 30.642, 251.680], ["M9", 30.642, 253.680], ["M9", 30.642, 255.680], ["M9", 30.642, 257.680], ["M9", 38.642, 243.680], ["M9", 38.642, 245.680], ["M9", 38.642, 247.680], ["M9", 38.642, 249.680], ["M9", 38.642, 251.680], ["M9", 38.642, 253.680], ["M9", 38.642, 255.680], ["M9", 38.642, 257.680],
  ["M9", 70.642, 3.680], ["M9", 70.642, 5.680], ["M9", 70.642, 7.680], ["M9", 70.642, 9.680], ["M9", 70.642, 11.680], ["M9", 70.642, 13.680], ["M9", 70.642, 15.680], ["M9", 70.642, 17.680], ["M9", 78.642, 3.680], ["M9", 78.642, 5.680], ["M9", 78.642, 7.680], ["M9", 78.642, 9.680], ["M9", 78.642, 11.680], ["M9", 78.642, 13.680], ["M9", 78.642, 15.680], ["M9", 78.642, 17.680],
  ["M9", 70.642, 43.680], ["M9", 70.642, 45.680], ["M9", 70.642, 47.680], ["M9", 70.642, 49.680], ["M9", 70.642, 51.680], ["M9", 70.642, 53.680], ["M9", 70.642, 55.680], ["M9", 70.642, 57.680], ["M9", 78.642, 43.680], ["M9", 78.642, 45.680], ["M9", 78.642, 47.680], ["M9", 78.642, 49.680], ["M9", 78.642, 51.680], ["M9", 78.642, 53.680], ["M9", 78.642, 55.680], ["M9", 78.642, 57.680],
  ["M9", 70.642, 83.680], ["M9", 70.642, 85.680], ["M9", 70.642, 87.680], ["M9", 70.642, 89.680], ["M9", 70.642, 91.680], ["M9", 70.642, 93.680], ["M9", 70.642, 95.680], ["M9", 70.642, 97.680], ["M9", 78.642, 83.680], ["M9", 78.642, 85.680], ["M9", 78.642, 87.680], ["M9", 78.642, 89.680], ["M9", 78.642, 91.680], ["M9", 78.642, 93.680], ["M9", 78.642, 95.680], ["M9", 78.642, 97.680],
  ["M9", 70.642, 123.680], ["M9", 70.642, 125.680], ["M9", 70.642, 127.680], ["M9", 70.642, 129.680], ["M9", 70.642, 131.680], ["M9", 70.642, 133.680], ["M9", 70.642, 135.680], ["M9", 70.642, 137.680], ["M9", 78.642, 123.680], ["M9", 78.642, 125.680], ["M9", 78.642, 127.680], ["M9", 78.642, 129.680], ["M9", 78.642, 131.680], ["M9", 78.642, 133.680], ["M9", 78.642, 135.680], ["M9", 78.642, 137.680],
  ["M9", 70.642, 163.680], ["M9", 70.642, 165.680], ["M9", 70.642, 167.680], ["M9", 70.642, 169.680], ["M9", 70.642, 171.680], ["M9", 70.642, 173.680], ["M9", 70.642, 175.680], ["M9", 70.642, 177.680], ["M9", 78.642, 163.680], ["M9", 78.642, 165.680], ["M9", 78.642, 167.680], ["M9", 78.642, 169.680], ["M9", 78.642, 171.680], ["M9", 78.642, 173.680], ["M9", 78.642, 175.680], ["M9", 78.642, 177.680],
  ["M9", 70.642, 203.680], ["M9", 70.642, 205.680], ["M9", 70.642, 207.680], ["M9", 70.642, 209.680], ["M9", 70.642, 211.680], ["M9", 70.642, 213.680], ["M9", 70.642, 215.680], ["M9", 70.642, 217.680], ["M9", 78.642, 203.680], ["M9", 78.642, 205.680], ["M9", 78.642, 207.680], ["M9", 78.642, 209.680], ["M9", 78.642, 211.680], ["M9", 78.642, 213.680], ["M9", 78.642, 215.680], ["M9", 78.642, 217.680],
  ["M9", 70.642, 243.680], ["M9", 70.642, 245.680], ["M9", 70.642, 247.680], ["M9", 70.642, 249.680], ["M9", 70.642, 251.680], ["M9", 70.642, 253.680], ["M9", 70.642, 255.680], ["M9", 70.642, 257.680], ["M9", 78.642, 243.680], ["M9", 78.642, 245.680], ["M9", 78.642, 247.680], ["M9", 78.642, 249.680], ["M9", 78.642, 251.680], ["M9", 78.642, 253.680], ["M9", 78.642, 255.680], ["M9", 78.642, 257.680],
  ["M9", 110.642, 3.680], ["M9", 110.642, 5.680], ["M9", 110.642, 7.680], ["M9", 110.642, 9.680], ["M9", 110.642, 11.680], ["M9", 110.642, 13.680], ["M9", 110.642, 15.680], ["M9", 110.642, 17.680], ["M9", 118.642, 3.680], ["M9", 118.642, 5.680], ["M9", 118.642, 7.680], ["M9", 118.642, 9.680], ["M9", 118.642, 11.680], ["M9", 118.642, 13.680], ["M9", 118.642, 15.680], ["M9", 118.642, 17.680],
  ["M9", 110.642, 43.680], ["M9", 110.642, 45.680], ["M9", 110.642, 47.680], ["M9", 110.642, 49.680], ["M9", 110.642, 51.680], ["M9", 110.642, 53.680], ["M9", 110.642, 55.680], ["M9", 110.642, 57.680], ["M9", 118.642, 43.680], ["M9", 118.642, 45.680], ["M9", 118.642, 47.680], ["M9", 118.642, 49.680], ["M9", 118.642, 51.680], ["M9", 118.642, 53.680], ["M9", 118.642, 55.680], ["M9", 118.642, 57.680],
  ["M9", 110.642, 83.680], ["M9", 110.642, 85.680], ["M9", 110.642, 87.680], ["M9", 110.642, 89.680], ["M9", 110.642, 91.680], ["M9", 110.642, 93.680], ["M9", 110.642, 95.680], ["M9", 110.642, 97.680], ["M9", 118.642, 83.680], ["M9", 118.642, 85.680], ["M9", 118.642, 87.680], ["M9", 118.642, 89.680], ["M9", 118.642, 91.680], ["M9", 118.642, 93.680], ["M9", 118.642, 95.680], ["M9", 118.642, 97.680],
  ["M9", 110.642, 123.680], ["M9", 110.642, 125.680], ["M9", 110.642, 127.680], ["M9", 110.642, 129.680], ["M9", 110.642, 131.680], ["M9", 110.642, 133.680], ["M9", 110.642, 135.680], ["M9", 110.642, 137.680], ["M9", 118.642, 123.680], ["M9", 118.642, 125.680], ["M9", 118.642, 127.680], ["M9", 118.642, 129.680], ["M9", 118.642, 131.680], ["M9", 118.642, 133.680], ["M9", 118.642, 135.680], ["M9", 118.642, 137.680],
  ["M9", 110.642, 163.680], ["M9", 110.642, 165.680], ["M9", 110.642, 167.680], ["M9", 110.642, 169.680], ["M9", 110.642, 171.680], ["M9", 110.642, 173.680], ["M9", 110.642, 175.680], ["M9", 110.642, 177.680], ["M9", 118.642, 163.680], ["M9", 118.642, 165.680], ["M9", 118.642, 167.680], ["M9", 118.642, 169.680], ["M9", 118.642, 171.680], ["M9", 118.642, 173.680], ["M9", 118.642, 175.680], ["M9", 118.642, 177.680],
  ["M9", 110.642, 203.680], ["M9", 110.642, 205.680], ["M9", 110.642, 207.680], ["M9", 110.642, 209.680], ["M9", 110.642, 211.680], ["M9", 110.642, 213.680], ["M9", 110.642, 215.680], ["M9", 110.642, 217.680], ["M9", 118.642, 203.680], ["M9", 118.642, 205.680], ["M9", 118.642, 207.680], ["M9", 118.642, 209.680], ["M9", 118.642, 211.680], ["M9", 118.642, 213.680], ["M9", 118.642, 215.680], ["M9", 118.642, 217.680],
  ["M9", 110.642, 243.680], ["M9", 110.642, 245.680], ["M9", 110.642, 247.680], ["M9", 110.642, 249.680], ["M9", 110.642, 251.680], ["M9", 110.642, 253.680], ["M9", 110.642, 255.680], ["M9", 110.642, 257.680], ["M9", 118.642, 243.680], ["M9", 118.642, 245.680], ["M9", 118.642, 247.680], ["M9", 118.642, 249.680], ["M9", 118.642, 251.680], ["M9", 118.642, 253.680], ["M9", 118.642, 255.680], ["M9", 118.642, 257.680],
  ["M9", 150.642, 3.680], ["M9", 150.642, 5.680], ["M9", 150.642, 7.680], ["M9", 150.642, 9.680], ["M9", 150.642, 11.680], ["M9", 150.642, 13.680], ["M9", 150.642, 15.680], ["M9", 150.642, 17.680], ["M9", 158.642, 3.680], ["M9", 158.642, 5.680], ["M9", 158.642, 7.680], ["M9", 158.642, 9.680], ["M9", 158.642, 11.680], ["M9", 158.642, 13.680], ["M9", 158.642, 15.680], ["M9", 158.642, 17.680],
  ["M9", 150.642, 43.680], ["M9", 150.642, 45.680], ["M9", 150.642, 47.680], ["M9", 150.642, 49.680], ["M9", 150.642, 51.680], ["M9", 150.642, 53.680], ["M9", 150.642, 55.680], ["M9", 150.642, 57.680], ["M9", 158.642, 43.680], ["M9", 158.642, 45.680], ["M9", 158.642, 47.680], ["M9", 158.642, 49.680], ["M9", 158.642, 51.680], ["M9", 158.642, 53.680], ["M9", 158.642, 55.680], ["M9", 158.642, 57.680],
  ["M9", 150.642, 83.680], ["M9", 150.642, 85.680], ["M9", 150.642, 87.680], ["M9", 150.642, 89.680], ["M9", 150.642, 91.680], ["M9", 150.642, 93.680], ["M9", 150.642, 95.680], ["M9", 150.642, 97.680], ["M9", 158.642, 83.680], ["M9", 158.642, 85.680], ["M9", 158.642, 87.680], ["M9", 158.642, 89.680], ["M9", 158.642, 91.680], ["M9", 158.642, 93.680], ["M9", 158.642, 95.680], ["M9", 158.642, 97.680],
  ["M9", 150.642, 123.680], ["M9", 150.642, 125.680], ["M9", 150.642, 127.680], ["M9", 150.642, 129.680], ["M9", 150.642, 131.680], ["M9", 150.642, 133.680], ["M9", 150.642, 135.680], ["M9", 150.642, 137.680], ["M9", 158.642, 123.680], ["M9", 158.642, 125.680], ["M9", 158.642, 127.680], ["M9", 158.642, 129.680], ["M9", 158.642, 131.680], ["M9", 158.642, 133.680], ["M9", 158.642, 135.680], ["M9", 158.642, 137.680],
  ["M9", 150.642, 163.680], ["M9", 150.642, 165.680], ["M9", 150.642, 167.680], ["M9", 150.642, 169.680], ["M9", 150.642, 171.680], ["M9", 150.642, 173.680], ["M9", 150.642, 175.680], ["M9", 150.642, 177.680], ["M9", 158.642, 163.680], ["M9", 158.642, 165.680], ["M9", 158.642, 167.680], ["M9", 158.642, 169.680], ["M9", 158.642, 171.680], ["M9", 158.642, 173.680], ["M9", 158.642, 175.680], ["M9", 158.642, 177.680],
  ["M9", 150.642, 203.680], ["M9", 150.642, 205.680], ["M9", 150.642, 207.680], ["M9", 150.642, 209.680], ["M9", 150.642, 211.680], ["M9", 150.642, 213.680], ["M9", 150.642, 215.680], ["M9", 150.642, 217.680], ["M9", 158.642, 203.680], ["M9", 158.642, 205.680], ["M9", 158.642, 207.680], ["M9", 158.642, 209.680], ["M9", 158.642, 211.680], ["M9", 158.642, 213.680], ["M9", 158.642, 215.680], ["M9", 158.642, 217.680],
  ["M9", 150.642, 243.680], ["M9", 150.642, 245.680], ["M9", 150.642, 247.680], ["M9", 150.642, 249.680], ["M9", 150.642, 251.680], ["M9", 150.642, 253.680], ["M9", 150.642, 255.680], ["M9", 150.642, 257.680], ["M9", 158.642, 243.680], ["M9", 158.642, 245.680], ["M9", 158.642, 247.680], ["M9", 158.642, 249.680], ["M9", 158.642, 251.680], ["M9", 158.642, 253.680], ["M9", 158.642, 255.680], ["M9", 158.642, 257.680],
  ["M9", 190.642, 3.680], ["M9", 190.642, 5.680], ["M9", 190.642, 7.680], ["M9", 190.642, 9.680], ["M9", 190.642, 11.680], ["M9", 190.642, 13.680], ["M9", 190.642, 15.680], ["M9", 190.642, 17.680], ["M9", 198.642, 3.680], ["M9", 198.642, 5.680], ["M9", 198.642, 7.680], ["M9", 198.642, 9.680], ["M9", 198.642, 11.680], ["M9", 198.642, 13.680], ["M9", 198.642, 15.680], ["M9", 198.642, 17.680],
  ["M9", 190.642, 43.680], ["M9", 190.642, 45.680], ["M9", 190.642, 47.680], ["M9", 190.642, 49.680], ["M9", 190.642, 51.680], ["M9", 190.642, 53.680], ["M9", 190.642, 55.680], ["M9", 190.642, 57.680], ["M9", 198.642, 43.680], ["M9", 198.642, 45.680], ["M9", 198.642, 47.680], ["M9", 198.642, 49.680], ["M9", 198.642, 51.680], ["M9", 198.642, 53.680], ["M9", 198.642, 55.680], ["M9", 198.642, 57.680],
  ["M9", 190.642, 83.680], ["M9", 190.642, 85.680], ["M9", 190.642, 87.680], ["M9", 190.642, 89.680], ["M9", 190.642, 91.680], ["M9", 190.642, 93.680], ["M9", 190.642, 95.680], ["M9", 190.642, 97.680], ["M9", 198.642, 83.680], ["M9", 198.642, 85.680], ["M9", 198.642, 87.680], ["M9", 198.642, 89.680], ["M9", 198.642, 91.680], ["M9", 198.642, 93.680], ["M9", 198.642, 95.680], ["M9", 198.642, 97.680],
  ["M9", 190.642, 123.680], ["M9", 190.642, 125.680], ["M9", 190.642, 127.680], ["M9", 190.642, 129.680], ["M9", 190.642, 131.680], ["M9", 190.642, 133.680], ["M9", 190.642, 135.680], ["M9", 190.642, 137.680], ["M9", 198.642, 123.680], ["M9", 198.642, 125.680], ["M9", 198.642, 127.680], ["M9", 198.642, 129.680], ["M9", 198.642, 131.680], ["M9", 198.642, 133.680], ["M9", 198.642, 135.680], ["M9", 198.642, 137.680],
  ["M9", 190.642, 163.680], ["M9", 190.642, 165.680], ["M9", 190.642, 167.680], ["M9", 190.642, 169.680], ["M9", 190.642, 171.680], ["M9", 190.642, 173.680], ["M9", 190.642, 175.680], ["M9", 190.642, 177.680], ["M9", 198.642, 163.680], ["M9", 198.642, 165.680], ["M9", 198.642, 167.680], ["M9", 198.642, 169.680], ["M9", 198.642, 171.680], ["M9", 198.642, 173.680], ["M9", 198.642, 175.680], ["M9", 198.642, 177.680],
  ["M9", 190.642, 203.680], ["M9", 190.642, 205.680], ["M9", 190.642, 207.680], ["M9", 190.642, 209.680], ["M9", 190.642, 211.680], ["M9", 190.642, 213.680], ["M9", 190.642, 215.680], ["M9", 190.642, 217.680], ["M9", 198.642, 203.680], ["M9", 198.642, 205.680], ["M9", 198.642, 207.680], ["M9", 198.642, 209.680], ["M9", 198.642, 211.680], ["M9", 198.642, 213.680], ["M9", 198.642, 215.680], ["M9", 198.642, 217.680],
  ["M9", 190.642, 243.680], ["M9", 190.642, 245.680], ["M9", 190.642, 247.680], ["M9", 190.642, 249.680], ["M9", 190.642, 251.680], ["M9", 190.642, 253.680], ["M9", 190.642, 255.680], ["M9", 190.642, 257.680], ["M9", 198.642, 243.680], ["M9", 198.642, 245.680], ["M9", 198.642, 247.680], ["M9", 198.642, 249.680], ["M9", 198.642, 251.680], ["M9", 198.642, 253.680], ["M9", 198.642, 255.680], ["M9", 198.642, 257.680],
]
