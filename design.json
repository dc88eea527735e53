{
  "top": "dpd",
  "files": [
    "rtl/dpd.sv",
    "rtl/dpd_apb.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_clock_mux.sv",
    "rtl/dpd_clocks.sv",
    "rtl/dpd_correlator.sv",
    "rtl/dpd_correlator_basis.sv",
    "rtl/dpd_correlator_lane.sv",
    "rtl/dpd_correlator_search.sv",
    "rtl/dpd_correlator_square.sv",
    "rtl/dpd_datapath.sv",
    "rtl/dpd_datapath_cmul.sv",
    "rtl/dpd_ram128x64.sv",
    "rtl/dpd_ram256x128.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_rf128x64.sv",
    "rtl/dpd_rf64x64.sv",
    "rtl/dpd_solver.sv",
    "rtl/dpd_solver_branch.sv",
    "rtl/dpd_solver_divider.sv",
    "rtl/dpd_solver_lane.sv",
    "rtl/dpd_solver_program.sv",
    "rtl/dpd_swap.sv",
    "rtl/dpd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 0.83334,
      "target_ns": 0.83334
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=first_swap",
      "+test=phases",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=muted",
      "+test=no_signal",
      "+test=gaps",
      "+test=registers",
      "+test=saturation",
      "+test=build"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dpd_func.sdc"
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