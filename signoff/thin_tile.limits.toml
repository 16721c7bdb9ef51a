# thin_tile: one thinning tile, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 56000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.4

# outline at RTL freeze: 52.74 x 52.74 um, from 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2782
