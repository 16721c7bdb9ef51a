{
  "top": "merlot_aoi",
  "files": [
    "build/eco/src/rtl/lib/clock_gate.sv",
    "build/eco/src/rtl/tile/tile_ctrl.sv",
    "build/eco/src/rtl/tile/ring_index.sv",
    "build/eco/src/rtl/tile/line_ring.sv",
    "build/eco/src/rtl/tile/thin_stage.sv",
    "build/eco/src/rtl/tile/skel_classify.sv",
    "build/eco/src/rtl/tile/defect_queue.sv",
    "build/eco/src/rtl/tile/thin_tile.sv",
    "build/eco/src/rtl/top/reset_sync.sv",
    "build/eco/src/rtl/top/axis_ingest.sv",
    "build/eco/src/rtl/top/cfg_regs.sv",
    "build/eco/src/rtl/top/row_assembler.sv",
    "build/eco/src/rtl/top/subtree_terms.sv",
    "build/eco/src/rtl/top/group_select.sv",
    "build/eco/src/rtl/top/strip_feeder.sv",
    "build/eco/src/rtl/top/record_column.sv",
    "build/eco/src/rtl/top/record_merge.sv",
    "build/eco/src/rtl/top/merlot_aoi.sv"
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
      "+test=workload",
      "+test=idle",
      "+test=backlog",
      "+test=cfgchange +then=offsets",
      "+test=malformed",
      "+test=reset_mid",
      "+test=reset_stall",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=widths",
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
