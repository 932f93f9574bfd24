include = "signoff/pgdir_top.limits.toml"
design = "designs/pgdir_top.json"

# the top holds about 50,000 cells and four slices, so every tool gets three times its time-out
patience = 3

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
reason = "response FIFO words are read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.u_request_fifo.entry0", "u_ring_stop.u_request_fifo.entry1"]
to = ["u_ring_stop.u_chain.out_data"]
reason = "request FIFO words are read only after the synchronized write pointer shows them written"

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

# bumps on the M9 mesh, each rail on a 40 um grid; the two lines below are written by
# scripts/power_sources.tcl from the floorplan's grid
[power]
sources.VDD = [["M9", 24.000, 40.000], ["M9", 24.000, 80.000], ["M9", 24.000, 120.000], ["M9", 24.000, 160.000], ["M9", 24.000, 200.000], ["M9", 24.000, 240.000], ["M9", 64.000, 40.000], ["M9", 64.000, 80.000], ["M9", 64.000, 120.000], ["M9", 64.000, 160.000], ["M9", 64.000, 200.000], ["M9", 64.000, 240.000], ["M9", 104.000, 40.000], ["M9", 104.000, 80.000], ["M9", 104.000, 120.000], ["M9", 104.000, 160.000], ["M9", 104.000, 200.000], ["M9", 104.000, 240.000], ["M9", 144.000, 40.000], ["M9", 144.000, 80.000], ["M9", 144.000, 120.000], ["M9", 144.000, 160.000], ["M9", 144.000, 200.000], ["M9", 144.000, 240.000], ["M9", 184.000, 40.000], ["M9", 184.000, 80.000], ["M9", 184.000, 120.000], ["M9", 184.000, 160.000], ["M9", 184.000, 200.000], ["M9", 184.000, 240.000], ["M9", 224.000, 40.000], ["M9", 224.000, 80.000], ["M9", 224.000, 120.000], ["M9", 224.000, 160.000], ["M9", 224.000, 200.000], ["M9", 224.000, 240.000]]
sources.VSS = [["M9", 4.000, 20.000], ["M9", 4.000, 60.000], ["M9", 4.000, 100.000], ["M9", 4.000, 140.000], ["M9", 4.000, 180.000], ["M9", 4.000, 220.000], ["M9", 4.000, 260.000], ["M9", 44.000, 20.000], ["M9", 44.000, 60.000], ["M9", 44.000, 100.000], ["M9", 44.000, 140.000], ["M9", 44.000, 180.000], ["M9", 44.000, 220.000], ["M9", 44.000, 260.000], ["M9", 84.000, 20.000], ["M9", 84.000, 60.000], ["M9", 84.000, 100.000], ["M9", 84.000, 140.000], ["M9", 84.000, 180.000], ["M9", 84.000, 220.000], ["M9", 84.000, 260.000], ["M9", 124.000, 20.000], ["M9", 124.000, 60.000], ["M9", 124.000, 100.000], ["M9", 124.000, 140.000], ["M9", 124.000, 180.000], ["M9", 124.000, 220.000], ["M9", 124.000, 260.000], ["M9", 164.000, 20.000], ["M9", 164.000, 60.000], ["M9", 164.000, 100.000], ["M9", 164.000, 140.000], ["M9", 164.000, 180.000], ["M9", 164.000, 220.000], ["M9", 164.000, 260.000], ["M9", 204.000, 20.000], ["M9", 204.000, 60.000], ["M9", 204.000, 100.000], ["M9", 204.000, 140.000], ["M9", 204.000, 180.000], ["M9", 204.000, 220.000], ["M9", 204.000, 260.000]]
