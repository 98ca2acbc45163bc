include = "signoff/rre_slice.limits.toml"
design = "designs/rre_slice.json"

[files]
synth = "build/rre_slice/synth/synth.v"
def = "build/rre_slice/final/final.def"
gds = "build/rre_slice/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rre_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rre_slice.sdc"]

# PORT BUDGETS
# Every port is registered on both sides of the boundary, and the slice keeps 40% of the period.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after placement, and scan_en is 0 in functional use"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "no logic of the engine reads scan_mode: the slice has no asynchronous reset or clock mux to bypass in test, and its clock gates take their test enable from scan_en; the port keeps the slice's scan interface the same as the top's"

# OWN CHECKS ON BAD INPUTS
# Each command runs one of the project's own checks on the built files as they stand (AS_BUILT=1),
# on one thread, since the faults are planted side by side.
[[fault]]
name = "placed_and_made_or"
build = "python3 tests/cases/plant.py placed_and_made_or"
command = "make equiv-rre_slice-placed AS_BUILT=1 NPROC=1"
says = "differs from the RTL"
needs = ["build/verif/equiv-rre_slice-placed/in/*", "build/rre_slice/synth/stages/*"]

[[fault]]
name = "slice_scan_swap"
build = "python3 tests/cases/plant.py slice_scan_swap"
command = "make scan-sim-rre_slice AS_BUILT=1 NPROC=1"
says = "TRACE FAIL chain 0 from scan_in[0] ends at scan_out[1]"
needs = ["build/rre_slice/final/final.v"]

[[fault]]
name = "slice_all_slvt"
build = "python3 tests/cases/plant.py slice_all_slvt"
command = "make slvt-share AS_BUILT=1"
says = "FAIL build/rre_slice/final/final.v: SLVT"
needs = ["build/rre_slice/final/final.v", "build/methone_rre/final/final.v"]
