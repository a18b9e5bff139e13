signoff-4: release 1.0, signed off from a clean checkout
========================================================

A fresh clone of commit 6180c52, with no build folder, was built and signed off by ``make signoff
SIGNOFF_FLAGS=--record`` alone in 80 minutes (4,799 s): synthesis, the layout to GDS with the
scan-enable tree and the hold ECO, the feed-point check, the whole sign-off command with
``--record``, and then the project's own checks on the final layout. Every check passed with the
die-area goal in, and the main figures went to runs/signoff.csv::

    PASS  slack        36 of 36 items passed, 1336 s
    PASS  drc          3 of 3 items passed, 3659 s
    PASS  mutants      2 of 2 items passed, 3931 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dunnock_pwl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The record check has nothing to judge in a run that records. The lock check had nothing to
compare in the clone, which lies where the locked limits can't be reached; in the working tree
``signoff lock`` gives LOCK PASS on the same files, and so did the lock check of run mutants-2.

Items behind the figures::

    setup/func/SS  0.025667 ns, ...u_recip.g_stage[3].negative[0]/QN to ...u_recip.stage_sum[5][15]/D
    hold/func/FF   0.014354 ns, ...g_port[4].present_value[79]/QN to ...g_port[5].up_value[7]/SI
    setup/shift/SS 6.5646 ns, west_strobe to u_input.g_bank[2].u_current_gate.u_icg/ENA
    drop/VDD       1.7279 % (at most 3), 12.1 mV at g_lane[2].u_lane.g_macro[2].u_sram.u_macro
    drop/VSS       1.5874 % (at most 3), 11.1 mV at g_lane[0].u_lane.g_macro[7].u_sram.u_macro
    total          221.5 mW on the run test=workload, mode func, corner TT
    die_area_um2   47004 (at most 47005)
    all            93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    control        90 % (at least 70), 18 of 20 caught (4 others proved equivalent)

The project's own checks on the same layout all passed::

    check_floorplan: all passed      (utilization 62.00% at the floorplan, band 60% to 64%)
    check_route: all passed          (0 router violations, hold 14.6 ps at fast)
    SCAN SHIFT PASS: 17 chains, 19270 flops, build/pnr/final.v
    RESET SIM PASS: every control output known after reset (scan_out reported only)
    clock_report: PASS at SS         (clk 326.2 to 351.8 ps, skew 25.6 ps; crossings 13.2 ps)
    clock_report: PASS at FF         (clk 193.0 to 213.0 ps, skew 20.0 ps; crossings 4.0 ps)
    scan_enable_report: PASS at SS   (settle time 350.3 ps)
    scan_enable_report: PASS at FF   (settle time 188.6 ps)
    worst_paths: PASS                (setup +25.61 ps, reciprocal; sign-off +25.67 ps)
    power TT: cells 24.1 mW (leakage 0.12), macros 77.3 mW from their Liberty
    power SS: cells 20.1 mW (leakage 0.88), macros 77.3 mW from their Liberty
    power FF: cells 31.1 mW (leakage 0.08), macros 77.3 mW from their Liberty
    standard cells 93233, SLVT 7106 (7.6%, limit 32%), macros 24, tap/fill/decap 80955
    check_cells: PASS build/pnr/final.v

The routed DEF and the layout picture came out byte for byte the same as those of the working
tree's layout of runs so-eco1 and paths-1, so the worst-path classes of runs/paths-1.rst hold for
this build.

release-1 and handoff-1
-----------------------

On the same build, ``signoff run signoff/dunnock_pwl.toml --release -j 4 --out
build/signoff-release`` (run release-1) gave SIGNOFF PASS under the release bars in 77 minutes
(4,601 s). The locked limits had been made reachable beside the clone first, so the lock check
compared them, and the record check compared the run with the figures that signoff-4 wrote::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 4585 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dunnock_pwl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of signoff-4 (setup +25.7 ps, hold +14.4 ps). It ran beside the project's
own checks and ``make handoff``, so its times are not those of an idle machine.

``make handoff`` on the same build (run handoff-1) wrote the views and passed every check in 78 s;
the parasitics had already been extracted for the clock report::

    check slow: 676 ports, every model figure within 2 ps of the flat timing
    check fast: 676 ports, every model figure within 2 ps of the flat timing
    sdc func slow: 676 ports, largest gap 0.000 ps optimistic, 11.143 ps pessimistic (scan_out[4] max)
    sdc shift fast: 676 ports, largest gap 0.000 ps optimistic, 9.372 ps pessimistic (scan_out[4] max)
    outline: 264.978 x 177.390 um in the LEF, DEF and GDS
    lef: the LEF matches the routed DEF and the GDS

Before and after
----------------

=========================== ==================== ====================
Figure                      signoff-2            signoff-4
=========================== ==================== ====================
Verdict                     PASS                 PASS, goal in
Setup slack SS / TT / FF    +35.8 / +147.2 /     +25.7 / +148.9 /
(ps)                        +204.4               +201.9
Hold slack FF / SS (ps)     +7.8 / +26.2         +14.4 / +34.9
Shift setup SS (ps)         +6,577               +6,565
Standard cells (final)      89,689               93,233
SLVT share                  9.3%                 7.6%
Utilization, final          68.5%                69.3%
Wire length (um)            822,345              832,341
Static drop, VDD / VSS      1.73% / 1.59%        1.73% / 1.59%
Power, TT (mW)              221.4                221.5
Mutants caught              27 of 30, 18 of 20   28 of 30, 18 of 20
scan_en levels to a load    about 20             7
=========================== ==================== ====================

Setup fell by 10 ps with the scan-enable tree, whose 1,366 buffers are placed in the logic field
after global placement (runs/layout-3.rst); the hold ECO left setup as it was. Hold rose from +7.8
to +14.4 ps, because the ECO repairs it with the fast libraries alone and a 10 ps margin.

The drop, the power and the paths into and out of the macros rest on the abstract, typical-only
SRAM model and are estimates. Not run on this build: gate-level simulation of the four surviving
mutants, and the comparison of the hand-off SDC in the open timer.
