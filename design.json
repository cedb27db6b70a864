{
  "top": "aoraki_lu",
  "files": [
    "rtl/lu_clock_gate.sv",
    "rtl/lu_panel_ram.sv",
    "rtl/lu_column_ram.sv",
    "rtl/lu_fma.sv",
    "rtl/lu_reciprocal_digit.sv",
    "rtl/lu_reciprocal.sv",
    "rtl/lu_pivot_scan.sv",
    "rtl/lu_pivot_reduce.sv",
    "rtl/lu_permute.sv",
    "rtl/lu_lane.sv",
    "rtl/lu_ingress.sv",
    "rtl/lu_egress.sv",
    "rtl/lu_sequencer.sv",
    "rtl/aoraki_lu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "aoraki_lu_tb",
    "files": [
      "tb/aoraki_lu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=short",
      "+test=special",
      "+test=malformed",
      "+test=config_after",
      "+test=shapes_pivot_ties +seed=1",
      "+test=short_fma_edges +seed=2",
      "+test=malformed_drops +seed=3",
      "+test=config_after_bank_pivots +seed=4",
      "+test=reset",
      "+test=reset +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lu.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_panel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A VLSI Design for Scalable High-Speed Digital Winner-Take-All Circuit",
      "A high-speed digital k-winners-take-all circuit (HDkW)"
    ]
  }
}
