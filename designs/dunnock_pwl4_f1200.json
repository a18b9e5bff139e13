{
  "top": "dunnock_pwl4",
  "files": [
    "build/dunnock_pwl4_f1200/source/rtl/pwl_sync.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_clock_gate.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_sram.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_reset.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_event_counter.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_leading_zero_count.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_prefix_carry.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_magnitude_adder.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_booth_tree.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_fma.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_recip.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_lu_solver.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_matrix_load.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_segment_state.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_breakpoint_check.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_lane_ctrl.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_lane.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_input.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_output.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_axi.sv",
    "build/dunnock_pwl4_f1200/source/rtl/pwl_regs.sv",
    "build/dunnock_pwl4_f1200/source/rtl/dunnock_pwl4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "aclk",
      "period_ns": 1.666667,
      "target_ns": 1.666667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dunnock_pwl_tb",
    "files": [
      "build/dunnock_pwl4_f1200/source/tb/dunnock_pwl_tb.sv"
    ],
    "defines": [
      "DUT_MODULE=dunnock_pwl4",
      "DUT_LANES=4"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=east_stall",
      "+test=overrun_stale",
      "+test=segment_limits",
      "+test=error_steps",
      "+test=start_segments",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=east_reset",
      "+test=west_reset",
      "+test=not_converged"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/dunnock_pwl4_f1200/source/model/pwl_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
