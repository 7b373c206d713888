{
  "top": "harq_lane",
  "files": [
    "rtl/harq_clock_gate.sv",
    "rtl/harq_reset_sync.sv",
    "rtl/harq_sync.sv",
    "rtl/harq_sram.sv",
    "rtl/harq_lane_clear.sv",
    "rtl/harq_lane_dispatch.sv",
    "rtl/harq_lane_link.sv",
    "rtl/harq_lane_readout.sv",
    "rtl/harq_lane_sat.sv",
    "rtl/harq_ring_stop.sv",
    "rtl/harq_rmw.sv",
    "rtl/harq_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "ring_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harq_tb",
    "files": [
      "rtl/harq_addr_walker.sv",
      "rtl/harq_addr_gen.sv",
      "rtl/harq_start_engine.sv",
      "rtl/harq_desc_table.sv",
      "rtl/harq_done.sv",
      "rtl/harq_readout.sv",
      "rtl/harq_ring_ctrl.sv",
      "rtl/harq_xbar_fifo.sv",
      "rtl/harq_xbar.sv",
      "rtl/harq.sv",
      "tb/harq_sram_model.v",
      "tb/harq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=rmw_hazards",
      "+test=readout",
      "+test=illegal,waiting_first,clear_renewed,clear_running",
      "+test=resets,reset_traffic,reset_response,reset_saturation",
      "+test=ring",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=rmw_hazards +seed=2",
      "+test=corners",
      "+test=resets +seed=4"
    ],
    "seconds": 10
  },
  "spec": "doc/plan.rst",
  "model": "model/harq_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/harq_lane/config.mk",
    "sdc": [
      "constraints/harq_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
