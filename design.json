{
  "top": "rochlitz_ncm",
  "files": [
    "rtl/ncm_sync.sv",
    "rtl/ncm_reset.sv",
    "rtl/ncm_clock_gate.sv",
    "rtl/ncm_sram_res_bank.sv",
    "rtl/ncm_sram_report_queue.sv",
    "rtl/ncm_sram_energy.sv",
    "rtl/ncm_sram_filter_state.sv",
    "rtl/ncm_sram_cell_list.sv",
    "rtl/ncm_capture.sv",
    "rtl/ncm_seqgen.sv",
    "rtl/ncm_lane.sv",
    "rtl/ncm_reduce.sv",
    "rtl/ncm_sched.sv",
    "rtl/ncm_energy.sv",
    "rtl/ncm_filter.sv",
    "rtl/ncm_report.sv",
    "rtl/ncm_regs.sv",
    "rtl/rochlitz_ncm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ctrl_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ncm_tb",
    "files": [
      "tb/ncm_port_checks.sv",
      "tb/ncm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cancel",
      "+test=framing",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=cell_list",
      "+test=period",
      "+test=shift",
      "+test=registers",
      "+test=full_list"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ncm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "flow/constraints/rochlitz_ncm_func.sdc"
    ]
  },
  "goal": {
    "figure": "capture_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
