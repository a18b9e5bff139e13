signoff-6: the release level, signed off again on the derivative's commit
=========================================================================

The same clone of commit 4122287 built the release level beside the derivative and signed it off
by ``make signoff SIGNOFF_FLAGS=--record`` in 68 minutes, side by side with the derivative's run
(signoff-5). Since release 1.0 (signoff-4, commit 6180c52) three things change this level's build:
the GDS carries ``VDD`` and ``VSS`` pin shapes with labels on its M9 straps, the hold ECO repairs
only the ends that miss its margin (runs/layout-4.rst), and the layout scripts take each level's
outline. The RTL and the netlist are unchanged, and the ECO now adds 64 cells instead of 2,840.
Every check passed, with the die-area goal in, and the run recorded its figures::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 955 s
    PASS  drc          3 of 3 items passed, 3461 s
    PASS  mutants      2 of 2 items passed, 3662 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dunnock_pwl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items behind the figures::

    setup/func/SS  0.025667 ns, ...u_recip.g_stage[3].negative[0]/QN to ...u_recip.stage_sum[5][15]/D
    hold/func/FF   0.008329 ns, axi_wstrb[3] to u_axi.write_strobe[3]/D
    drop/VDD       1.7279 % (at most 3), 12.1 mV at g_lane[2].u_lane.g_macro[2].u_sram.u_macro
    drop/VSS       1.5874 % (at most 3), 11.1 mV at g_lane[0].u_lane.g_macro[7].u_sram.u_macro
    total          221.5 mW on the run test=workload, mode func, corner TT
    die_area_um2   47004 (at most 47005)
    all            93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    control        90 % (at least 70), 18 of 20 caught (4 others proved equivalent)

The project's own checks on the same layout all passed::

    check_floorplan: all passed
    check_route: all passed          (0 router violations, hold 8.8 ps at fast)
    SCAN SHIFT PASS: 17 chains, 19270 flops, build/pnr/final.v
    RESET SIM PASS: every control output known after reset (scan_out reported only)
    clock_report: PASS at SS         (clk 326.1 to 351.7 ps, skew 25.6 ps; crossings 13.3 ps)
    clock_report: PASS at FF         (clk 192.9 to 212.8 ps, skew 19.9 ps; crossings 4.1 ps)
    scan_enable_report: PASS at SS   (settle time 350.1 ps)
    scan_enable_report: PASS at FF   (settle time 188.4 ps)
    worst_paths: PASS                (hold +8.30 ps at a port, sign-off +8.33 ps)
    power TT: cells 24.1 mW (leakage 0.12), macros 77.3 mW from their Liberty
    power SS: cells 20.1 mW (leakage 0.88), macros 77.3 mW from their Liberty
    power FF: cells 31.1 mW (leakage 0.08), macros 77.3 mW from their Liberty
    standard cells 90844, SLVT 7108 (7.8%, limit 32%), macros 24, tap/fill/decap 81502
    check_cells: PASS build/pnr/final.v

``make handoff`` on the same build passed every view check in 104 s. The models lie within 0.91 ps
of flat timing, and the standalone SDCs are at most 28.6 ps pessimistic (``scan_out[4]`` at SS).
The GDS carries 52 ``VDD`` and 53 ``VSS`` pin shapes with labels over the LEF's supply pins.

============================== ============= =============
Figure                         signoff-4     signoff-6
============================== ============= =============
Setup slack, SS                +25.7 ps      +25.7 ps
Hold slack, FF                 +14.4 ps      +8.3 ps
Standard cells (final)         93,233        90,844
SLVT share                     7.6%          7.8%
Static drop, worse rail        1.73%         1.73%
Workload power, TT             221.5 mW      221.5 mW
============================== ============= =============

The hold margin is lower because the ECO no longer pads the ends that already meet 10 ps; its
worst end is now an AXI input at the port. The worst setup path and the drop are unchanged. Not
run on this build: the release bars (``--release``).
