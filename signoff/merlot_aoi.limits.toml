# merlot_aoi: the top, with eight thin_tile instances
kind = "block"
kit = "asap7"
cells = 22000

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

# pixel stream, west edge, the ingest block abuts
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# defect stream, east edge, the report DMA is across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 1.0

[[goal]]
figure = "bench_pixels_per_cycle"
min = 25.6

# outline at RTL freeze: two rows of four tiles, 5 um channels, 25 um spine
[[goal]]
figure = "die_area_um2"
max = 33241
