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
reason = "the ring side's epoch settles within three ring periods of rst_n, and the core loads it only while its own reset is held"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through a reset synchronizer in each domain they reach"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "no reset is released while the chains shift, because leaving shift needs both resets"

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
