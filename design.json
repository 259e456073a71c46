{
  "top": "conn_sched",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/mem_256x64.sv",
    "rtl/mem_256x32.sv",
    "rtl/mem_2048x39.sv",
    "rtl/mem_128x64_2p.sv",
    "rtl/find_first.sv",
    "rtl/ingress.sv",
    "rtl/queue_mgr.sv",
    "rtl/dispatch.sv",
    "rtl/port_arb.sv",
    "rtl/release_arb.sv",
    "rtl/retry.sv",
    "rtl/conn_mgr.sv",
    "rtl/cmd_mux.sv",
    "rtl/evt_cdc.sv",
    "rtl/csr.sv",
    "rtl/conn_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.212,
      "target_ns": 1.212
    },
    {
      "port": "link_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "reg_clk",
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
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "conn_sched_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/link_model.sv",
      "tb/conn_sched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=link_reset",
      "+test=reg_reset",
      "+test=reset_sweep",
      "+test=exhaust",
      "+test=arbiter",
      "+test=reject",
      "+test=backoff",
      "+test=close",
      "+test=response",
      "+test=races"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_2048x39",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}