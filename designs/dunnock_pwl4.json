{
  "top": "dunnock_pwl4",
  "files": [
    "rtl/pwl_sync.sv",
    "rtl/pwl_clock_gate.sv",
    "rtl/pwl_sram.sv",
    "rtl/pwl_reset.sv",
    "rtl/pwl_event_counter.sv",
    "rtl/pwl_leading_zero_count.sv",
    "rtl/pwl_prefix_carry.sv",
    "rtl/pwl_magnitude_adder.sv",
    "rtl/pwl_booth_tree.sv",
    "rtl/pwl_fma.sv",
    "rtl/pwl_recip.sv",
    "rtl/pwl_lu_solver.sv",
    "rtl/pwl_matrix_load.sv",
    "rtl/pwl_segment_state.sv",
    "rtl/pwl_breakpoint_check.sv",
    "rtl/pwl_lane_ctrl.sv",
    "rtl/pwl_lane.sv",
    "rtl/pwl_input.sv",
    "rtl/pwl_output.sv",
    "rtl/pwl_axi.sv",
    "rtl/pwl_regs.sv",
    "rtl/dunnock_pwl4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869565,
      "target_ns": 0.869565
    },
    {
      "port": "aclk",
      "period_ns": 1.73913,
      "target_ns": 1.73913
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
      "tb/dunnock_pwl_tb.sv"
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
      "+test=axi_errors",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=east_reset",
      "+test=west_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pwl_model.py",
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
