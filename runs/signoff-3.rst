signoff-3: SIGNOFF PASS from a clean checkout
=============================================

A fresh clone of commit 3a969cb, with no build folder, was built and signed off by ``make signoff``
alone in 51 minutes: synthesis, the layout to GDS, the feed-point check, the whole sign-off command
and then the project's own checks on the final layout. Every check passed, the record check
included, whose figures matched runs/signoff.csv::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dunnock_pwl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_floorplan: all passed
    check_route: all passed
    SCAN SHIFT PASS: 17 chains, 19270 flops, build/pnr/final.v
    RESET SIM PASS: every control output known after reset (scan_out reported only), build/pnr/final.v
    clock_report: PASS at SS
    clock_report: PASS at FF
    check_cells: PASS build/pnr/final.v

The build came out the same as that of signoff-2 (75,054 synthesized cells, setup +35.8 ps, hold
+7.8 ps, 221.4 mW), so the layout flow repeats exactly at its pinned thread counts. This is the one
build from a clean checkout on which all three exit criteria of the block requirements hold: the
sign-off passes at both corners in both modes, the netlist check finds no removed cell and reports
9.3% SLVT, and the bench shows the fixed latency of 1,150 cycles on every step of the workload.
