{
  "top": "opn",
  "files": [
    "rtl/opn_pkg.sv",
    "rtl/opn_clock_gate.sv",
    "rtl/opn_sync.sv",
    "rtl/opn_reset_sync.sv",
    "rtl/opn_sram.sv",
    "rtl/opn_cmd_table.sv",
    "rtl/opn_ctl.sv",
    "rtl/opn_result_in.sv",
    "rtl/opn_xbar.sv",
    "rtl/opn_regfile.sv",
    "rtl/opn_ring_station.sv",
    "rtl/opn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctl_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "opn_tb",
    "files": [
      "tb/opn_model.sv",
      "tb/opn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=regfile +seed=3",
      "+test=ring +seed=4",
      "+test=activate +seed=5",
      "+test=core_reset +seed=6",
      "+test=control_reset +seed=7",
      "+test=handshake +seed=8",
      "+test=parity +seed=9",
      "+test=readback +seed=10",
      "+test=test_mode +seed=11",
      "+test=races +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/opn_model.sv",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/opn.sdc"
    ]
  },
  "goal": {
    "figure": "bench_moves_per_cycle",
    "claimed": 26.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Evaluation of the Raw Microprocessor"
    ]
  }
}
