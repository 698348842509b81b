{
  "top": "meshwork_thf",
  "files": [
    "rtl/thf_pkg.sv",
    "rtl/thf_sync.sv",
    "rtl/thf_reset_sync.sv",
    "rtl/thf_clock_gate.sv",
    "rtl/thf_bank_ram.sv",
    "rtl/thf_banks.sv",
    "rtl/thf_lane.sv",
    "rtl/thf_in.sv",
    "rtl/thf_mover.sv",
    "rtl/thf_fallback.sv",
    "rtl/thf_out.sv",
    "rtl/thf_ring.sv",
    "rtl/thf_cfg.sv",
    "rtl/meshwork_thf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meshwork_thf_tb",
    "files": [
      "tb/thf_tb_agent.sv",
      "tb/thf_tb_ring.sv",
      "tb/meshwork_thf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=backpressure",
      "+test=malformed",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_config",
      "+test=reset_min",
      "+test=flush"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/thf_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/meshwork_thf.func.sdc",
      "constraints/meshwork_thf.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
