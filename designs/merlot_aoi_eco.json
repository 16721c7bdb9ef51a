{
  "top": "merlot_aoi",
  "files": [
    "build/eco/src/rtl/lib/clock_gate.sv",
    "build/eco/src/rtl/tile/tile_ctrl.sv",
    "build/eco/src/rtl/tile/thin_stage.sv",
    "build/eco/src/rtl/tile/skel_classify.sv",
    "build/eco/src/rtl/tile/defect_queue.sv",
    "build/eco/src/rtl/tile/thin_tile.sv",
    "build/eco/src/rtl/top/reset_sync.sv",
    "build/eco/src/rtl/top/axis_ingest.sv",
    "build/eco/src/rtl/top/cfg_regs.sv",
    "build/eco/src/rtl/top/row_assembler.sv",
    "build/eco/src/rtl/top/strip_feeder.sv",
    "build/eco/src/rtl/top/record_merge.sv",
    "build/eco/src/rtl/top/merlot_aoi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "merlot_tb",
    "files": [
      "build/eco/src/tb/frame_order.sv",
      "build/eco/src/tb/merlot_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=idle +cases=build/eco/src/tests/cases",
      "+test=backlog +cases=build/eco/src/tests/cases",
      "+test=cfgchange +cases=build/eco/src/tests/cases",
      "+test=malformed +cases=build/eco/src/tests/cases",
      "+test=reset_mid +cases=build/eco/src/tests/cases",
      "+test=reset_stall +cases=build/eco/src/tests/cases",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7 +cases=build/eco/src/tests/cases",
      "+test=widths +cases=build/eco/src/tests/cases",
      "+test=plane +cases=build/eco/src/tests/cases",
      "+test=dense +cases=build/eco/src/tests/cases",
      "+test=random +seed=3 +then=pass_change +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/merlot_model.py",
  "macros": [
    "thin_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/merlot_aoi/config.mk",
    "sdc": [
      "flow/constraints/merlot_aoi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
