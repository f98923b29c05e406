{
  "top": "fdn_core",
  "files": [
    "build/eco1/src/rtl/clk_mux.sv",
    "build/eco1/src/rtl/clk_gate.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/ain_rx.sv",
    "build/eco1/src/rtl/slot_sched.sv",
    "build/eco1/src/rtl/addr_unit.sv",
    "build/eco1/src/rtl/delay_bank.sv",
    "build/eco1/src/rtl/tap_gather.sv",
    "build/eco1/src/rtl/mac_lane.sv",
    "build/eco1/src/rtl/hadamard16.sv",
    "build/eco1/src/rtl/coef_ram.sv",
    "build/eco1/src/rtl/state_ram.sv",
    "build/eco1/src/rtl/out_tx.sv",
    "build/eco1/src/rtl/mbist_ctrl.sv",
    "build/eco1/src/rtl/jtag_tap.sv",
    "build/eco1/src/rtl/fdn_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.625,
      "target_ns": 11.625
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk0",
      "period_ns": null,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk1",
      "period_ns": null,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk2",
      "period_ns": null,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk3",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdn_core_tb",
    "files": [
      "build/eco1/src/tb/fdn_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate96",
      "+test=config_traffic",
      "+test=backpressure",
      "+test=frame_offset",
      "+test=enable_rate",
      "+test=hadamard_overflow",
      "+test=resets",
      "+test=jtag_resets",
      "+test=mbist_pass",
      "+test=mbist_fail +mem_fault=u_bank5",
      "+test=return_mute"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/fdn_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fdn_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
