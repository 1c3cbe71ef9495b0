# pts_slice: the join-table partition, placed eight times in madtom_pts
kind = "block"
kit = "asap7"
cells = 22000                  # the specification's planned size of the slice, the trial estimate

[limits]
ir_drop_pct = 0.6              # the slice's share of the 3% static IR limit per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[[goal]]
figure = "die_area_um2"              # 104.436 x 135.810 um: 1:1.3 at 52% starting utilization
max = 14184

[[goal]]
figure = "cell_area_um2"             # release 1.0: 3,850.5 um2, 388 of it in 4,865 hold buffers
max = 3600

[[goal]]
figure = "power_mw"                  # release 1.0: 26.27 mW, 0.75 of it in hold buffers
max = 25.8
