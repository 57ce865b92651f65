{
  "top": "kluang_xce",
  "files": [
    "rtl/acquisition_control.v",
    "rtl/aggressor_aligner.v",
    "rtl/bin_bank.v",
    "rtl/bin_readout.v",
    "rtl/clock_controller.v",
    "rtl/clock_gate.v",
    "rtl/clock_or.v",
    "rtl/distribution_registers.v",
    "rtl/edge_fifo.v",
    "rtl/fe_core.v",
    "rtl/flush_control.v",
    "rtl/host_clock_switch.v",
    "rtl/host_registers.v",
    "rtl/kluang_xce.v",
    "rtl/lane_checker.v",
    "rtl/lane_port.v",
    "rtl/load_crossing.v",
    "rtl/proc_core.v",
    "rtl/register_responder.v",
    "rtl/request_crossing.v",
    "rtl/reset_pipeline.v",
    "rtl/reset_sync.v",
    "rtl/slot_crossbar.v",
    "rtl/sram_128x64.v",
    "rtl/status_crossing.v",
    "rtl/sync_bits.v",
    "rtl/tie_squarer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "proc_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fe_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "host_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "proc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kluang_xce_tb",
    "files": [
      "tb/kluang_xce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=short_resets +sweep=host",
      "+test=short_resets +sweep=fifo",
      "+test=reconfig",
      "+test=prbs",
      "+test=overflow",
      "+test=scan",
      "+test=requests",
      "+test=registers",
      "+test=stopped_fe",
      "+test=config_arm"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kluang_xce_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edges_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
