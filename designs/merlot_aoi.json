{
  "top": "merlot_aoi",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/tile/tile_ctrl.sv",
    "rtl/tile/ring_index.sv",
    "rtl/tile/line_ring.sv",
    "rtl/tile/thin_stage.sv",
    "rtl/tile/skel_classify.sv",
    "rtl/tile/defect_queue.sv",
    "rtl/tile/thin_tile.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/axis_ingest.sv",
    "rtl/top/cfg_regs.sv",
    "rtl/top/row_assembler.sv",
    "rtl/top/subtree_terms.sv",
    "rtl/top/group_select.sv",
    "rtl/top/strip_feeder.sv",
    "rtl/top/record_column.sv",
    "rtl/top/record_merge.sv",
    "rtl/top/merlot_aoi.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.88889, "target_ns": 0.88889}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "merlot_tb",
    "files": ["tb/frame_order.sv", "tb/merlot_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload +then=merge_rate +row_rate",
      "+test=idle",
      "+test=backlog +then=merge_backlog",
      "+test=cfgchange +then=offsets",
      "+test=malformed +then=merge_light",
      "+test=reset_mid",
      "+test=reset_stall",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=widths +then=diagonal",
      "+test=plane",
      "+test=dense +then=merge_stall",
      "+test=random +seed=3 +then=pass_change"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/merlot_model.py",
  "macros": ["thin_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/merlot_aoi/config.mk", "sdc": ["flow/constraints/merlot_aoi.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
