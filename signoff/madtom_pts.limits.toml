# madtom_pts: the top level, hub logic and eight pts_slice partitions
kind = "block"
kit = "asap7"
cells = 14000                  # the specification's planned size of the top's own logic, the trial estimate

[limits]
ir_drop_pct = 2.4              # the top's share of the 3% static IR limit per rail, with each slice's power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888              # 1.125 GHz, rounded down to the ps
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0                # 200 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# Interface budgets apply to both directions of each interface.
[[timing.port]]
name = ["ig_*", "eg_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["tm_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.311]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_input_rate_pct"      # lowest of the three inputs, workload run
min = 99.9

[[goal]]
figure = "bench_output_rate_pct"     # stitched records per cycle, workload run
min = 99.9

[[goal]]
figure = "bench_latency_max_cycles"  # egress accepted to stitched record offered, no contention
max = 14

[[goal]]
figure = "die_area_um2"              # bounding box of the L, 579.744 x 780.300 um
max = 452375

[[goal]]
figure = "cell_area_um2"             # the top's own cells; release 1.0: 5,506 um2, 878 of it in 10,318 hold buffers
max = 4950

[[goal]]
figure = "power_mw"                  # each slice at its own run's power; release 1.0: 241.8 mW
max = 237.0
