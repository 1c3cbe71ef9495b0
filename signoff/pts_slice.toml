# pts_slice, the join-table partition
include = "signoff/pts_slice.limits.toml"
design = "designs/pts_slice.json"

[files]
synth = "build/slice/synth/pts_slice.v"
def = "build/slice/final/pts_slice.def"
gds = "build/slice/final/pts_slice.gds"

[[mode]]
name = "func"
sdc = ["sdc/pts_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/pts_slice.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Each SRAM counts 4 mW. The workload on the routed slice (run R9) gives
# the macros 3.17 to 3.24 mW from their Liberty, so each master adds the
# largest difference to 4 mW among its instances, rounded up.
[power]
macro_mw.fakeram_256x128 = 0.81
macro_mw.fakeram_256x64 = 0.84
macro_mw.fakeram7_64x256 = 0.84

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched in the layout"

# Crossings, named as in the final netlist. Each reset pin asserts its
# domain's two-flop synchronizer asynchronously and is released through it;
# in test_mode the bypass mux passes the pin instead, which only the shift
# mode uses, and shift is not searched for crossings.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_first", "u_core_reset.stage_second"]
modes = ["func"]
reason = "rst_n is released into the clk domain through the two-flop reset synchronizer u_core_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage_first", "u_ring_reset.stage_second"]
modes = ["func"]
reason = "ring_rst_n is released into the ring_clk domain through the two-flop reset synchronizer u_ring_reset"

# Configuration (ring_clk to clk) and status counts (clk to ring_clk) cross
# by toggle handshakes: the request goes through a two-flop synchronizer in
# the destination, the acknowledge through one in the source.
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_configuration_crossing.request", "u_registers.u_count_crossing.request"]
reason = "handshake request toggle, synchronized by u_request_sync in the destination domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_configuration_crossing.acknowledge", "u_registers.u_count_crossing.acknowledge"]
reason = "handshake acknowledge toggle, synchronized by u_acknowledge_sync in the source domain"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_configuration_crossing.hold", "u_registers.u_count_crossing.hold"]
to = ["u_registers.u_configuration_crossing.dst_data", "u_registers.u_count_crossing.dst_data"]
reason = "held data: the source loads it only with a request toggle, and the destination copies it only once the synchronized request differs from its acknowledge"

# Port budgets of the slice, derived in the slice constraints: the ring and
# its scan chain keep the block's ring budget, every spine port sees 581 ps
# outside the slice.
[[timing.port]]
name = ["ring_*", "scan_in[6]", "scan_out[6]"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.581]
output_ns = [0.0, 0.581]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
