# The bump sources come from the grid stage (make floorplan-methone_rre writes them). The copy
# beside this file is held to the built one by the rebuilt check.
include = ["signoff/methone_rre.limits.toml", "signoff/methone_rre.sources.toml"]
patience = 3
design = "design.json"

[files]
synth = "build/methone_rre/synth/synth.v"
def = "build/methone_rre/final/final.def"
gds = "build/methone_rre/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/methone_rre.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/methone_rre.sdc"]

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# Scan ports carry nothing in func. A quarter of the period leaves the top time to reach the
# farthest slice.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.278]
output_ns = [0.0, 0.278]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# MACROS
[[macro]]
name = "rre_slice"
lef = "build/rre_slice/views/rre_slice.lef"
gds = "build/rre_slice/views/rre_slice.gds"
lib = { slow = "build/rre_slice/views/rre_slice_ss.lib", typical = "build/rre_slice/views/rre_slice_tt.lib", fast = "build/rre_slice/views/rre_slice_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "droop_temp_sensor"
lef = "views/droop_temp_sensor.lef"
lib = { slow = "views/droop_temp_sensor_ss.lib", typical = "views/droop_temp_sensor_tt.lib", fast = "views/droop_temp_sensor_ff.lib" }
model = ["models/droop_temp_sensor.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_sensor.droop_alarm"]
reason = "the sensor's droop alarm is asynchronous and passes a two-flop synchronizer before the ingress stall"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle*", "u_ring_node.u_core_regs.response_toggle*", "u_ring_node.u_ring_reset_done.stage2*"]
reason = "the toggles of the ring-to-core register handshake, and the ring side's reset release, each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.header*", "u_ring_node.data*", "u_ring_node.u_core_regs.response_data*"]
reason = "request fields and read-back data are held from their toggle until the other side has taken them under the synchronized toggle"

[[crossing]]
scheme = "static"
from = ["u_ring_node.epoch*"]
reason = "the ring side's epoch settles within three ring periods of rst_n, and the core loads it only while its own reset is held; the assertion epoch_moves_in_core_reset checks it in every bench run"

[[crossing]]
scheme = "static"
from = ["u_ring_node.u_core_regs.reset_epoch*"]
to = ["u_ring_node.epoch*"]
reason = "the ring side takes the core's copy during its own reset while it sees the core running, and again three ring edges after rst_n rises; the copy is loaded only while the core is in reset and takes a new value only after the ring side has seen that reset, and core_rst_n is released within two clk periods of rst_n, so the copy is static at each load; the assertion epoch_copy_static checks it in every bench run"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through a reset synchronizer in each domain they reach; the ring-to-core handshake takes the other domain's reset through a reset bridge (u_ring_node.u_core_reset_bridge, u_ring_node.u_core_regs.u_ring_reset_bridge) whose last flop passes assertion and release alike at its own clock's edges, so that no handshake register sees it inside a setup window"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "no reset is released while the chains shift, because leaving shift needs both resets"

# UNUSED MESSAGE BITS
[[allow]]
what = "unread_input"
names = [
  "link_req*_data[4]", "link_req*_data[5]", "link_req*_data[6]", "link_req*_data[7]", "link_req*_data[11]", "link_req*_data[12]",
  "link_req*_data[13]", "link_req*_data[14]", "link_req*_data[15]", "link_req*_data[80]", "link_req*_data[81]", "link_req*_data[82]",
  "link_req*_data[83]", "link_req*_data[84]", "link_req*_data[85]", "link_req*_data[86]", "link_req*_data[87]", "link_req*_data[88]",
  "link_req*_data[89]", "link_req*_data[90]", "link_req*_data[91]", "link_req*_data[92]", "link_req*_data[93]", "link_req*_data[94]",
  "link_req*_data[95]", "link_req*_data[96]", "link_req*_data[97]", "link_req*_data[98]", "link_req*_data[99]", "link_req*_data[100]",
  "link_req*_data[101]", "link_req*_data[102]", "link_req*_data[103]", "link_req*_data[104]", "link_req*_data[105]", "link_req*_data[106]",
  "link_req*_data[107]", "link_req*_data[108]", "link_req*_data[109]", "link_req*_data[110]", "link_req*_data[111]", "link_req*_data[112]",
  "link_req*_data[113]", "link_req*_data[114]", "link_req*_data[115]", "link_req*_data[116]", "link_req*_data[117]", "link_req*_data[118]",
  "link_req*_data[119]", "link_req*_data[120]", "link_req*_data[121]", "link_req*_data[122]", "link_req*_data[123]", "link_req*_data[124]",
  "link_req*_data[125]", "link_req*_data[126]", "link_req*_data[127]",
  "link_ack_data[44]", "link_ack_data[45]", "link_ack_data[46]", "link_ack_data[47]",
]
reason = "reserved bits of the request header and the acknowledgment, which the engine ignores on input"

[[allow]]
what = "unread_input"
names = [
  "link_req*_data[32]", "link_req*_data[33]", "link_req*_data[34]", "link_req*_data[35]", "link_req*_data[36]", "link_req*_data[37]",
  "link_req*_data[38]", "link_req*_data[39]", "link_req*_data[40]", "link_req*_data[41]", "link_req*_data[42]", "link_req*_data[43]",
  "link_req*_data[44]", "link_req*_data[45]", "link_req*_data[46]", "link_req*_data[47]",
  "hub_notice_data[0]", "hub_notice_data[1]", "hub_notice_data[2]", "hub_notice_data[3]", "hub_notice_data[4]", "hub_notice_data[5]",
  "hub_notice_data[6]", "hub_notice_data[7]", "hub_notice_data[8]", "hub_notice_data[9]", "hub_notice_data[10]", "hub_notice_data[11]",
  "hub_notice_data[12]", "hub_notice_data[13]", "hub_notice_data[14]", "hub_notice_data[15]",
]
reason = "address bits [15:0] are the offset within a 64 KiB page, and the engine tracks whole pages"

[[allow]]
what = "constant_output"
names = [
  "link_rsp*_data[4]", "link_rsp*_data[5]", "link_rsp*_data[6]", "link_rsp*_data[7]", "link_rsp*_data[11]", "link_rsp*_data[12]",
  "link_rsp*_data[13]", "link_rsp*_data[14]", "link_rsp*_data[15]", "link_rsp*_data[64]", "link_rsp*_data[65]", "link_rsp*_data[66]",
  "link_rsp*_data[67]", "link_rsp*_data[68]", "link_rsp*_data[69]", "link_rsp*_data[70]", "link_rsp*_data[71]", "link_rsp*_data[72]",
  "link_rsp*_data[73]", "link_rsp*_data[74]", "link_rsp*_data[75]", "link_rsp*_data[76]", "link_rsp*_data[77]", "link_rsp*_data[78]",
  "link_rsp*_data[79]", "link_rsp*_data[80]", "link_rsp*_data[81]", "link_rsp*_data[82]", "link_rsp*_data[83]", "link_rsp*_data[84]",
  "link_rsp*_data[85]", "link_rsp*_data[86]", "link_rsp*_data[87]", "link_rsp*_data[88]", "link_rsp*_data[89]", "link_rsp*_data[90]",
  "link_rsp*_data[91]", "link_rsp*_data[92]", "link_rsp*_data[93]", "link_rsp*_data[94]", "link_rsp*_data[95]",
  "link_inv_data[44]", "link_inv_data[45]", "link_inv_data[46]", "link_inv_data[47]", "link_inv_data[48]", "link_inv_data[49]",
  "link_inv_data[50]", "link_inv_data[51]", "link_inv_data[52]", "link_inv_data[53]", "link_inv_data[54]", "link_inv_data[55]",
  "link_inv_data[56]", "link_inv_data[57]", "link_inv_data[58]", "link_inv_data[59]", "link_inv_data[60]", "link_inv_data[61]",
  "link_inv_data[62]", "link_inv_data[63]", "link_inv_data[64]", "link_inv_data[65]", "link_inv_data[66]", "link_inv_data[67]",
  "link_inv_data[68]", "link_inv_data[69]", "link_inv_data[70]", "link_inv_data[71]", "link_inv_data[72]", "link_inv_data[73]",
  "link_inv_data[74]", "link_inv_data[75]", "link_inv_data[76]", "link_inv_data[77]", "link_inv_data[78]", "link_inv_data[79]",
  "link_inv_data[80]", "link_inv_data[81]", "link_inv_data[82]", "link_inv_data[83]", "link_inv_data[84]", "link_inv_data[85]",
  "link_inv_data[86]", "link_inv_data[87]", "link_inv_data[88]", "link_inv_data[89]", "link_inv_data[90]", "link_inv_data[91]",
  "link_inv_data[92]", "link_inv_data[93]", "link_inv_data[94]", "link_inv_data[95]",
]
reason = "reserved bits of the response and the invalidation, which the engine drives 0"

[[allow]]
what = "constant_output"
names = [
  "hub_release_data[32]", "hub_release_data[33]", "hub_release_data[34]", "hub_release_data[35]", "hub_release_data[36]", "hub_release_data[37]",
  "hub_release_data[38]", "hub_release_data[39]", "hub_release_data[40]", "hub_release_data[41]", "hub_release_data[42]", "hub_release_data[43]",
  "hub_release_data[44]", "hub_release_data[45]", "hub_release_data[46]", "hub_release_data[47]",
]
reason = "the release carries a 32-bit page in its address field, whose upper 16 bits are 0"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after placement, and scan_en is 0 in functional use"

# GENERATED FILES
[[rebuilt]]
committed = "signoff/methone_rre.sources.toml"
built = "build/methone_rre/pdn/sources.toml"

# OWN CHECKS ON BAD INPUTS
# Each command runs one of the project's own checks on the built files as they stand (AS_BUILT=1),
# on one thread, since the faults are planted side by side.
[[fault]]
name = "top_scan_swap"
build = "python3 tests/cases/plant.py top_scan_swap"
command = "make scan-sim-methone_rre AS_BUILT=1 NPROC=1"
says = "TRACE FAIL chain 16 from scan_in[16] ends at scan_out[17]"
needs = ["build/methone_rre/final/final.v", "build/rre_slice/final/final.v"]

[[fault]]
patch = "tests/cases/ingress_slot_reset.patch"
command = "make xcheck AS_BUILT=1 NPROC=1"
says = "unknown control outputs"

[[fault]]
patch = "tests/cases/epoch_late_advance.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/epoch_copy_moves.patch"
command = "make sim NPROC=1 BENCH_RUNS=unknown_opcodes"
says = "epoch_copy_static"

# Latency bench on an ERROR answered twice
[[fault]]
patch = "tests/cases/error_twice.patch"
command = "make sim-verilator BENCH_RUNS=latency NPROC=1"
says = "completed 2 times, expected once"

[[fault]]
patch = "tests/cases/short_clock_period.patch"
command = "make flat-timing-slow AS_BUILT=1 PNR_THREADS=1"
says = "setup misses by"
needs = ["build/methone_rre/final/final.v", "build/methone_rre/final/final.spef", "build/rre_slice/final/final.v", "build/rre_slice/final/final.spef"]

[[fault]]
patch = "tests/cases/boundary_detour.patch"
command = "make flat-timing-slow AS_BUILT=1 PNR_THREADS=1"
says = "paths into slices exceeds its share"
needs = ["build/methone_rre/final/final.v", "build/methone_rre/final/final.spef", "build/rre_slice/final/final.v", "build/rre_slice/final/final.spef"]

# Floorplan check of the routed top, whose DEF the copies hold through [files].
[[fault]]
name = "cell_beside_sensor"
build = "python3 tests/cases/plant.py cell_beside_sensor"
command = "make build/methone_rre/final/floorplan_check.txt AS_BUILT=1"
says = "cells within 5.0 um of the sensor"
needs = ["build/rre_slice/route/routed.def"]

[[fault]]
name = "west_slice_mirrored"
build = "python3 tests/cases/plant.py west_slice_mirrored"
command = "make build/methone_rre/final/floorplan_check.txt AS_BUILT=1"
says = "u_slice_0 MY in the west column"
needs = ["build/rre_slice/route/routed.def"]

[[fault]]
name = "wide_channel"
build = "python3 tests/cases/plant.py wide_channel"
command = "make build/methone_rre/final/floorplan_check.txt AS_BUILT=1"
says = "channel between u_slice_0 and u_slice_1 is 13.050 um, over 12.0"
needs = ["build/rre_slice/route/routed.def"]
