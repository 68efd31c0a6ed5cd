{
  "top": "swf_top",
  "files": [
    "rtl/swf_pkg.sv",
    "rtl/swf_arbiter.sv",
    "rtl/swf_cfg.sv",
    "rtl/swf_clock_gate.sv",
    "rtl/swf_clock_monitor.sv",
    "rtl/swf_clock_mux.sv",
    "rtl/swf_cross_fifo.sv",
    "rtl/swf_crossbar.sv",
    "rtl/swf_crossbar_slice.sv",
    "rtl/swf_egress.sv",
    "rtl/swf_gate_sched.sv",
    "rtl/swf_host_rx.sv",
    "rtl/swf_host_tx.sv",
    "rtl/swf_lookup.sv",
    "rtl/swf_parser.sv",
    "rtl/swf_regs.sv",
    "rtl/swf_reset_ctrl.sv",
    "rtl/swf_reset_sync.sv",
    "rtl/swf_rx_port.sv",
    "rtl/swf_sram_256x64.sv",
    "rtl/swf_sync.sv",
    "rtl/swf_top.sv",
    "rtl/swf_tx_clock_ctrl.sv",
    "rtl/swf_tx_port.sv",
    "rtl/swf_wire_time.sv",
    "rtl/swf_window_time.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "clk_cfg",
      "period_ns": 13.334,
      "target_ns": 13.334
    },
    {
      "port": "rx_clk0",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "rx_clk1",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "rx_clk2",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "tx_clk",
      "period_ns": 7.999,
      "target_ns": 7.999
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swf_tb",
    "files": [
      "tb/swf_model_pkg.sv",
      "tb/swf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=forwarding +seed=3",
      "+test=host_stall",
      "+test=host_gap",
      "+test=tx_stop +seed=5",
      "+test=contention",
      "+test=gates +seed=2",
      "+test=registers",
      "+test=errors",
      "+test=resets +seed=4",
      "+test=clock_stop +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/swf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/swf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_cut_through_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
