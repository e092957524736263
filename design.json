{
  "top": "zcal_top",
  "files": [
    "rtl/zcal_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/obs_capture.sv",
    "rtl/fold_lane.sv",
    "rtl/bank_ram.sv",
    "rtl/twiddle_ram.sv",
    "rtl/signed_multiply.sv",
    "rtl/lane_multiply.sv",
    "rtl/twiddle_rotate.sv",
    "rtl/correlator.sv",
    "rtl/result_buffer.sv",
    "rtl/trim_regs.sv",
    "rtl/dac_ctrl.sv",
    "rtl/zcal_dac.sv",
    "rtl/sync_cell.sv",
    "rtl/apb_bridge.sv",
    "rtl/cal_regs.sv",
    "rtl/trim_file.sv",
    "rtl/cal_seq.sv",
    "rtl/twiddle_gen.sv",
    "rtl/gather.sv",
    "rtl/meas_ram.sv",
    "rtl/multiplier.sv",
    "rtl/cmac.sv",
    "rtl/solver.sv",
    "rtl/bus_pipe.sv",
    "rtl/zcal_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "top": "zcal_tb",
    "files": [
      "tb/dac_model.sv",
      "tb/zcal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=calibrate",
      "+test=solve",
      "+test=solve_s1",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=records",
      "+test=twiddle_drop",
      "+test=clamp",
      "+test=slip",
      "+test=abort"
    ]
  },
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "zcal_dac"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/zcal_top_func.sdc"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zcal_model.py",
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
