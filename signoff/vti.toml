include = "signoff/vti.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vti/synth.v"
odb = "build/vti/final.odb"
gds = "build/vti/final.gds"

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["build/platform/asap7_m7/gds/asap7sc7p5t_28_*_220121a.gds"]

# extraction rules of the reduced stack
[[corner]]
name = "SS"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["flow/vti.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vti.sdc"]

# port drivers and loads, derived in the physical design notes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "l2_*"
modes = ["func"]
load_ff = 18

[[timing.port]]
name = "ring_*"
modes = ["func"]
load_ff = 18

[[timing.port]]
name = "fb_*"
modes = ["func"]
load_ff = 9

# scan ports in the functional mode, 30% of each chain's clock period outside
[[timing.port]]
name = "scan_in[23]"
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "scan_out[23]"
modes = ["func"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2829]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2829]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after placement; the RTL ties scan_out low"

# outputs and inputs that the specification leaves constant or unread
# The interface specification, ports: L2 reads are line-aligned, so the five
# low address bits are zero; the mip is the integer part of the LOD, so its
# four fraction bits are not read.
[[allow]]
what = "constant_output"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]", "l2_req_addr[4]"]
reason = "L2 line reads are aligned to the 32-byte line, so address bits 4 to 0 are zero (interface specification, ports)"

[[allow]]
what = "constant_output"
names = ["l2_req_id[4]"]
reason = "the read ID is the miss queue entry, and the port is wide enough for 28 entries; with MQ_ENTRIES = 16 its top bit is zero"

[[allow]]
what = "unread_input"
names = ["qi_lod[0]", "qi_lod[1]", "qi_lod[2]", "qi_lod[3]"]
reason = "the mip is the integer part qi_lod[7:4]; the fraction bits are not used (interface specification, quad front end)"

# clock-domain crossings (interface specification, register ring and resets)
# Each reset input is synchronized into its own domain, and each domain's
# synchronized reset is synchronized again into the other domain as a level.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "core reset input, asserted for at least 32 core_clk cycles, into its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1"]
reason = "ring reset input, asserted for at least 4 ring_clk cycles, into its two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.rst", "u_ring_reset_sync.rst"]
reason = "each domain's synchronized reset reaches the other domain as a level through a two-stage synchronizer (core_in_reset, ring_in_reset)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_crossing.cross_req_toggle", "u_regs.u_crossing.cross_ack_toggle"]
reason = "request and acknowledge toggles of the two-phase toggle handshake between the ring node and the register file"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_crossing.cross_req_write", "u_ring.u_crossing.cross_req_reg", "u_ring.u_crossing.cross_req_data"]
reason = "request words held by the ring side from the toggle until the acknowledge; the core captures them through a clock gate enabled by the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_crossing.cross_ack_data"]
reason = "response word held by the core side until the next request; the ring captures it through a clock gate enabled by the synchronized acknowledge toggle"

# sustained miss rate, MQ_ENTRIES = 16 over the round trip and 30 cycles, at
# round trips of 20, 40 and 400 cycles, with four reads a quad (a) and with
# one read for four lookups (b); reads per 1,000 cycles, rounded down
[[goal]]
figure = "bench_miss_reads_per_kcycle_a_20"
min = 320

[[goal]]
figure = "bench_miss_reads_per_kcycle_b_20"
min = 320

[[goal]]
figure = "bench_miss_reads_per_kcycle_a_40"
min = 228

[[goal]]
figure = "bench_miss_reads_per_kcycle_b_40"
min = 228

[[goal]]
figure = "bench_miss_reads_per_kcycle_a_400"
min = 37

[[goal]]
figure = "bench_miss_reads_per_kcycle_b_400"
min = 37
