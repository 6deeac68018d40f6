{
  "top": "tnr_top",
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
    "rtl/tnr_engine.sv",
    "rtl/tnr_ring_root.sv",
    "rtl/tnr_addr_gen.sv",
    "rtl/tnr_axi_rd.sv",
    "rtl/tnr_axi_wr.sv",
    "rtl/tnr_slice.sv",
    "rtl/tnr_seam.sv",
    "rtl/tnr_top.sv"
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
    "top": "tnr_top_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/tnr_tb_memory.sv",
      "tb/tnr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 49,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=zero_latency",
      "+test=stalls +seed=1",
      "+test=heights",
      "+test=core_reset",
      "+test=ring_reset,ring_first",
      "+test=both_resets",
      "+test=start_in_reset",
      "+test=core_sweep",
      "+test=ring_sweep",
      "+test=queued_curve",
      "+test=queued_base"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tnr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "tnr_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tnr_top_func.sdc"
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
