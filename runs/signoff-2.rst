signoff-2: SIGNOFF PASS, recorded
=================================

The same build as signoff-1 (sources of commit 0ab9158, RTL frozen at a95807b), with the stale
pending row removed, was signed off again with ``signoff run signoff/dunnock_pwl.toml -j 4
--record`` in 45 minutes. Every check passed, and the main figures went to runs/signoff.csv::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    ...
    SIGNOFF PASS dunnock_pwl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items behind the figures::

    drop/VDD   1.7276 % (at most 3), 12.1 mV at g_lane[2].u_lane.g_macro[2].u_sram.u_macro
    drop/VSS   1.5876 % (at most 3), 11.1 mV at g_lane[0].u_lane.g_macro[7].u_sram.u_macro
    total      221.4 mW on the run test=workload, mode func, corner TT
    all        90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
    control    90 % (at least 70), 18 of 20 caught (4 others proved equivalent)

The project's own checks ran on the same layout: ``make check-floorplan check-route scan-shift
reset-sim clock-report`` and ``make check-cells NETLIST=build/pnr/final.v`` all passed (17 chains
flush, every control output known after reset, 9.3% SLVT and no removed cell, clock figures as in
the README).

=========================== ==================== ====================
Figure                      signoff-1            signoff-2
=========================== ==================== ====================
Verdict                     FAIL (rtl, record)   PASS
Setup slack (ps)            +35.8                +35.8
Hold slack (ps)             +7.8                 +7.8
Static drop, VDD / VSS      1.73% / n.r.         1.73% / 1.59%
Power (mW)                  221.4                221.4
=========================== ==================== ====================

The drop, the power and the paths into and out of the macros rest on the abstract, typical-only
SRAM model and are estimates. Not run: the release bars (``--release``).

After this run the error_steps case gained a zero first pivot and a NaN matrix entry (commit
52d85f7), with no change to the RTL, constraints or layout scripts. The function checks were run
again on that commit (``signoff run ... --only lock,design,bench,coverage,mutants,gatesim``, 13
minutes): all six passed, gate simulation included on the synthesized and the final netlist, with
27 of 30 and 18 of 20 mutants caught and the same five survivors.
