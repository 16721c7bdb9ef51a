include = "signoff/thin_tile.limits.toml"
design = "designs/thin_tile.json"

# power, the drop and the maps over the sustained run's steady window, as the testbench prints it
power.from_ns = 279.813
power.to_ns = 848.773

[files]
synth = "build/flow/thin_tile/synth/thin_tile.v"
def = "build/flow/thin_tile/final.def"
gds = "build/flow/thin_tile/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/thin_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/thin_tile_shift.sdc"]

# the reset and record registers stand beside the tile, the feeders up to 200 um away
[[timing.port]]
name = ["rst_n", "rec_*"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into chains after global placement"

# record bits 47:42 are reserved and always zero
[[allow]]
what = "constant_output"
names = ["rec_data[42]", "rec_data[43]", "rec_data[44]", "rec_data[45]", "rec_data[46]", "rec_data[47]"]
reason = "the defect record's reserved bits 47:42 are zero by the interface"

# clock skew within a tile
[[goal]]
figure = "clock_skew_ns"
max = 0.080

# power at full load, typical corner, the sustained run's steady window
[[goal]]
figure = "power_mw"
max = 4.82

# holds synthesis to 1.5 times the requirements' estimate of 28,000 cells, half the locked figure
[limits]
size_ratio = 0.75

# the tile's own bench: its records in order, its reset, the stall on a full record queue and the
# end-of-frame pass count across frames of other pass counts
[[extra_bench]]
top = "thin_tile_tb"
files = ["tb/frame_order.sv", "tb/thin_tile_tb.sv"]
plusargs = ["+test=tile_main", "+test=tile_main +seed=2 +ready=always +no_idle", "+test=tile_main +seed=3", "+test=tile_pass_change", "+test=tile_pass_change +seed=2 +ready=always +no_idle"]
