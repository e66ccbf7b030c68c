{
  "top": "tully_tlp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/tx_clock_forward.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_copy.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_128x64.sv",
    "rtl/fabric_intake.sv",
    "rtl/window_map.sv",
    "rtl/posted_queue.sv",
    "rtl/np_queue.sv",
    "rtl/cpl_slots.sv",
    "rtl/issue_arbiter.sv",
    "rtl/credit_tracker.sv",
    "rtl/tag_allocator.sv",
    "rtl/tlp_packer.sv",
    "rtl/tx_lane.sv",
    "rtl/rx_lane.sv",
    "rtl/flit_receiver.sv",
    "rtl/cpl_receiver.sv",
    "rtl/tully_tlp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_ck0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_ck1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_ck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tully_tlp_tb",
    "files": [
      "tb/tully_tlp_pkg.sv",
      "tb/reference_model.sv",
      "tb/link_model.sv",
      "tb/completer_model.sv",
      "tb/tully_tlp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering,idofloor,cfgwait",
      "+test=credits",
      "+test=reads2048,readrate",
      "+test=windows",
      "+test=resets",
      "+test=rxphase",
      "+test=review",
      "+test=tagrace",
      "+test=timeout",
      "+test=ordercredit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_four_writes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
