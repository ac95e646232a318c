{
  "top": "dmc",
  "files": [
    "build/dmc_1_2/src/rtl/dmc_pkg.sv",
    "build/dmc_1_2/src/rtl/dmc.sv",
    "build/dmc_1_2/src/rtl/dmc_bank_state.sv",
    "build/dmc_1_2/src/rtl/dmc_cfg.sv",
    "build/dmc_1_2/src/rtl/dmc_clk_gate.sv",
    "build/dmc_1_2/src/rtl/dmc_clk_mux.sv",
    "build/dmc_1_2/src/rtl/dmc_clk_rst.sv",
    "build/dmc_1_2/src/rtl/dmc_cmd_tx.sv",
    "build/dmc_1_2/src/rtl/dmc_compositor.sv",
    "build/dmc_1_2/src/rtl/dmc_desc_queue.sv",
    "build/dmc_1_2/src/rtl/dmc_frame_seq.sv",
    "build/dmc_1_2/src/rtl/dmc_ingress.sv",
    "build/dmc_1_2/src/rtl/dmc_reg_slice.sv",
    "build/dmc_1_2/src/rtl/dmc_reorder.sv",
    "build/dmc_1_2/src/rtl/dmc_reset_sync.sv",
    "build/dmc_1_2/src/rtl/dmc_rr_arb.sv",
    "build/dmc_1_2/src/rtl/dmc_rx.sv",
    "build/dmc_1_2/src/rtl/dmc_sram_128x64.sv",
    "build/dmc_1_2/src/rtl/dmc_sram_256x64.sv",
    "build/dmc_1_2/src/rtl/dmc_sram_64x256.sv",
    "build/dmc_1_2/src/rtl/dmc_sync.sv",
    "build/dmc_1_2/src/rtl/dmc_wbuf.sv",
    "build/dmc_1_2/src/rtl/dmc_wd_steer.sv",
    "build/dmc_1_2/src/rtl/dmc_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rx_clk_a",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rx_clk_b",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_a_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_b_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmc_tb",
    "files": [
      "build/dmc_1_2/src/model/dmc_ref_pkg.sv",
      "build/dmc_1_2/src/tb/dmc_dram_model.sv",
      "build/dmc_1_2/src/tb/dmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=crit_latency",
      "+test=order",
      "+test=ids",
      "+test=writes",
      "+test=bank",
      "+test=turnaround",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_all",
      "+test=template",
      "+test=errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/dmc_1_2/src/model/dmc_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
