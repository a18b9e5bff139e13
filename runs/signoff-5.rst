signoff-5: the four-lane derivative, signed off from a clean checkout
======================================================================

A fresh clone of commit 4122287 with an empty build folder was built to GDS (``make cells``, then
``make LEVEL=dunnock_pwl4 pnr`` beside the release's ``make pnr``, 10 minutes) and signed off by
``make LEVEL=dunnock_pwl4 signoff SIGNOFF_FLAGS=--record`` in 95 minutes (the whole sign-off command,
then the project's own checks on the final layout). The locked limits were reachable beside the
clone, so the lock check compared them. Every check passed, and the main figures went to
runs/signoff.csv::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1462 s
    PASS  ir           2 of 2 items passed, 2231 s
    PASS  drc          3 of 3 items passed, 4861 s
    PASS  mutants      2 of 2 items passed, 5078 s
    SIGNOFF PASS dunnock_pwl4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check has nothing to judge in a run that records, and the derivative's limits carry no
die-area goal yet, so the goals check judged only the bench's latency figures.

Items behind the figures::

    setup/func/SS  0.025905 ns, ...u_solver.u_fma.b_1[30]/QN to ...u_solver.u_fma.sum_2[30]/D
    hold/func/FF   0.007388 ns, axi_wdata[15] to u_axi.write_data[15]/D
    setup/shift/SS 6.5395 ns, west_strobe to u_input.step_cycle[6]/D
    drop/VDD       1.4129 % (at most 3), 9.89 mV at g_lane[0].u_lane.g_macro[1].u_sram.u_macro
    drop/VSS       1.5776 % (at most 3), 11 mV at g_lane[3].u_lane.g_macro[4].u_sram.u_macro
    total          295.7 mW on the run test=workload, mode func, corner TT
    lines          99.439 % (at least 90), 1063 of 1069 covered
    branches       98.077 % (at least 90), 357 of 364 covered
    all            100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 2 set aside)
    control        90 % (at least 70), 18 of 20 caught (4 others proved equivalent)

The project's own checks on the same layout all passed::

    check_floorplan: all passed      (utilization 62.07% at the floorplan, die 305.802 x 203.850 um)
    check_route: all passed          (0 router violations)
    SCAN SHIFT PASS: 17 chains, 25417 flops, build/dunnock_pwl4/pnr/final.v
    RESET SIM PASS: every control output known after reset (scan_out reported only)
    clock_report: PASS at SS         (clk 348.4 to 376.0 ps, skew 27.6 ps; crossings 7.4 ps)
    clock_report: PASS at FF         (clk 206.3 to 228.2 ps, skew 21.8 ps; crossings 6.4 ps)
    scan_enable_report: PASS at SS   (settle time 435.4 ps)
    scan_enable_report: PASS at FF   (settle time 231.7 ps)
    worst_paths: PASS
    power TT: cells 32.3 mW (leakage 0.15), macros 103.0 mW from their Liberty
    power SS: cells 26.9 mW (leakage 1.14), macros 103.0 mW from their Liberty
    power FF: cells 41.9 mW (leakage 0.09), macros 103.0 mW from their Liberty
    standard cells 126055, SLVT 9209 (7.3%, limit 32%), macros 32, tap/fill/decap 108753
    check_cells: PASS build/dunnock_pwl4/pnr/final.v

``make LEVEL=dunnock_pwl4 handoff`` on the same build passed every view check in 135 s. The models
lie within 6.45 ps of flat timing on all 676 ports at both corners, on the pessimistic side
(``east_ready`` hold), and the standalone SDCs are never more than 0.001 ps optimistic and at most
23.8 ps pessimistic (``scan_out[14]`` at FF). The GDS carries 61 ``VDD`` and 61 ``VSS`` pin shapes
with labels over the LEF's supply pins.

The routed DEFs of both levels came out byte for byte the same as those of the working tree's
layouts of runs so4-slack4 and so1-slack1 (runs/layout-4.rst).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - dunnock_pwl4 (signoff-5)
     - dunnock_pwl (signoff-6)
   * - Setup slack SS / TT / FF
     - +25.9 / +137.8 / +196.7 ps
     - +25.7 / +148.0 / +202.8 ps
   * - Hold slack FF / SS
     - +7.4 / +32.0 ps
     - +8.3 / +24.4 ps
   * - Standard cells (final)
     - 126,055
     - 90,844
   * - SLVT share
     - 7.3%
     - 7.8%
   * - Utilization, final
     - 69.6%
     - 68.9%
   * - Static drop, worse rail
     - 1.58% (11.0 mV)
     - 1.73% (12.1 mV)
   * - Workload power, TT
     - 295.7 mW
     - 221.5 mW

Not run on this build: the release bars (``--release``), which wait for the derivative's outline
to stand in its locked limits.
