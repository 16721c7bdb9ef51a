include = ["signoff/merlot_aoi.limits.toml", "signoff/merlot_aoi_bumps.toml"]
design = "designs/merlot_aoi_eco.json"

# the patched rtl's synthesis; the layout is release 1.7's with rec_ready gated on spare cells
[files]
synth = "build/eco/merlot_aoi/synth/merlot_aoi.v"
def = "build/eco/merlot_aoi/final.def"
gds = "build/eco/merlot_aoi/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/merlot_aoi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/merlot_aoi_shift.sdc"]

# shift keeps the stream budgets of func
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clock, reset and scan: inputs on the west edge, scan outputs on the east edge
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# each top chain runs through the tile's chains and then its own segment of the top, so scan_out
# comes from a top flip-flop and not from the tile's last chain as in the RTL
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into chains after global placement, with the top's segment behind each tile's chains"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, taken in by the two flip-flops of the reset synchroniser"

# zero bits of the output stream
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[42]", "m_axis_tdata[43]", "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "bits 63:51 of the output stream are zero by the interface, and bits 47:42 carry the record's reserved field, which every tile ties low"

[[macro]]
name = "thin_tile"
lef = "build/flow/thin_tile/thin_tile.lef"
gds = "build/flow/thin_tile/final.gds"
lib = { slow = "build/flow/thin_tile/thin_tile_slow.lib", typical = "build/flow/thin_tile/thin_tile_typical.lib", fast = "build/flow/thin_tile/thin_tile_fast.lib" }

# power at full load, typical corner, sustained run, the tiles included, 1 mW over release 1.2's 30.4 mW
# for the feeders' selection trees
[[goal]]
figure = "power_mw"
max = 31.4

# setup at SS in the functional mode at least release 1.3's floor, since placements
# scatter the top's paths by 20 to 40 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0307

# holds synthesis to 1.5 times the requirements' estimate of 11,000 cells, half the locked figure
[limits]
size_ratio = 0.75

# metal-only: release 1.7's cells, fill included, keep their places, and only the changed nets are routed
# again. The ECO's trial route changed M1 to M7 and left V7, M8, V8 and M9 as they were (make eco-layers).
[frozen]
start = "build/flow/merlot_aoi/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
