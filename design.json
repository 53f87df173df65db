{
  "top": "fsp",
  "files": [
    "rtl/fsp_pkg.sv",
    "rtl/fsp_reset_sync.sv",
    "rtl/fsp_sync.sv",
    "rtl/fsp_clock_gate.sv",
    "rtl/fsp_sram_2048x39.sv",
    "rtl/fsp_sram_128x64.sv",
    "rtl/fsp_sram_64x28.sv",
    "rtl/fsp_handshake_request.sv",
    "rtl/fsp_handshake_acknowledge.sv",
    "rtl/fsp_apb_regs.sv",
    "rtl/fsp_ingress_classify.sv",
    "rtl/fsp_ingress_dispatch.sv",
    "rtl/fsp_ingress_status.sv",
    "rtl/fsp_ingress.sv",
    "rtl/fsp_extractor.sv",
    "rtl/fsp_linker_queue.sv",
    "rtl/fsp_linker_records.sv",
    "rtl/fsp_linker_decode.sv",
    "rtl/fsp_linker_limits.sv",
    "rtl/fsp_linker_window.sv",
    "rtl/fsp_linker.sv",
    "rtl/fsp_point_store.sv",
    "rtl/fsp_simplifier_measure.sv",
    "rtl/fsp_simplifier.sv",
    "rtl/fsp_lane_egress.sv",
    "rtl/fsp_lane.sv",
    "rtl/fsp_egress.sv",
    "rtl/fsp_bist.sv",
    "rtl/fsp_tap.sv",
    "rtl/fsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsp_tb",
    "files": [
      "tb/fsp_fault_pkg.sv",
      "tb/models/fakeram7_2048x39.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/fsp_tb_pkg.sv",
      "tb/fsp_tb_apb.sv",
      "tb/fsp_tb_jtag.sv",
      "tb/fsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=sustained_w32,sustained_w256,sustained_w2048",
      "+test=cases +cases=random_small,shapes,random_wide,deep_splits,last_line_overflow,shapes:slow",
      "+test=cases +ready=random +seed=2 +cases=random_wide,random_small,invalid_cameras",
      "+test=apb",
      "+test=bist,bist_end_stalled +cases=random_small,config_between_frames:shift6,config_between_frames:shift8",
      "+test=bist_fault,bist_core_reset +fault=g_lane[2].u_lane.u_chain_table +fault_bit=9",
      "+test=resets +cases=shapes",
      "+test=reset_sweep",
      "+test=reset_random +cases=shapes,config_between_frames",
      "+test=cases,config_while_parked,last_row_tail,last_row_restart,overflow_rate +cases=trapezoid,lanes_plus_one,restart,invalid_cameras",
      "+test=cases +cases=shapes,config_between_frames,empty_after_dense:hold,complex_lanes,class_neighbours,curved_edge,slope_turns,tolerance_zero",
      "+test=cases +cases=road_1_2,road_1_3,road_2_5,road_3_2,road_4_1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fsp_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
