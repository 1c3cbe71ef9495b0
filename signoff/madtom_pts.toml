# madtom_pts, the top level with eight hardened slices
include = "signoff/madtom_pts.limits.toml"
design = "designs/madtom_pts.json"
patience = 3

[files]
synth = "build/top/synth/madtom_pts.v"
def = "build/top/final/madtom_pts.def"
gds = "build/top/final/madtom_pts.gds"

[[mode]]
name = "func"
sdc = ["sdc/madtom_pts_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/madtom_pts_shift.sdc"]

[[macro]]
name = "pts_slice"
lef = "build/slice/views/pts_slice.lef"
gds = "build/slice/final/pts_slice.gds"
lib = { slow = "build/slice/views/pts_slice_slow.lib", fast = "build/slice/views/pts_slice_fast.lib", typical = "build/slice/views/pts_slice_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched in the layout"

# Scan ports carry no traffic in func; in shift every port gets a budget of
# 40% of the shift period. Every port is driven and loaded alike.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
