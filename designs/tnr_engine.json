{
  "top": "tnr_engine",
  "files": [
    "rtl/tnr_sync.sv",
    "rtl/tnr_reset_sync.sv",
    "rtl/tnr_clock_gate.sv",
    "rtl/tnr_sram_256x128.sv",
    "rtl/tnr_sram_256x64.sv",
    "rtl/tnr_toggle_transfer.sv",
    "rtl/tnr_ring_hop.sv",
    "rtl/tnr_ring_node.sv",
    "rtl/tnr_win_in.sv",
    "rtl/tnr_line_store.sv",
    "rtl/tnr_aligner.sv",
    "rtl/tnr_sad.sv",
    "rtl/tnr_search.sv",
    "rtl/tnr_mstate.sv",
    "rtl/tnr_blend.sv",
    "rtl/tnr_out.sv",
    "rtl/tnr_engine_ctrl.sv",
    "rtl/tnr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_ring",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tnr_engine_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/tnr_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 13,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=seam",
      "+test=upleft",
      "+test=frames",
      "+test=edge_left",
      "+test=edge_right",
      "+test=ties",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_core",
      "+test=reset_ring,ring_first",
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tnr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tnr_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "load_8k120_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
