signoff-13 and signoff-14: release 1.1 of both levels
=====================================================

Release 1.1 was built from one fresh clone of commit 2af26ad with an empty build folder and the
locked limits in reach, so that the lock check compared them. The derivative's limits now carry
its die-area goal. Both levels ran side by side in the same clone, with ``make LEVEL=...
signoff SIGNOFF_FLAGS=--record``, then ``signoff run signoff/NAME.toml --release -j 4`` on the
same build, then ``make LEVEL=... handoff``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Run
     - Level
     - Result
   * - signoff-13
     - ``dunnock_pwl4``
     - SIGNOFF PASS, 28 passed, the lock compared and 4 of 4 goals met, die area included.
       114 minutes from the start of the sign-off command to the verdict, 144 minutes for the
       whole ``make signoff`` with the layout and the project's checks
   * - signoff-14
     - ``dunnock_pwl``
     - SIGNOFF PASS, 28 passed, the lock compared and 4 of 4 goals met. 89 minutes to the
       verdict, 109 minutes for the whole ``make signoff``
   * - release-2
     - ``dunnock_pwl``
     - ``--release`` on the signoff-14 build: SIGNOFF PASS, 29 passed with lock, goals and record,
       89 minutes
   * - release-3
     - ``dunnock_pwl4``
     - ``--release`` on the signoff-13 build: SIGNOFF PASS, 29 passed with lock, goals and record,
       119 minutes
   * - handoff-6
     - both
     - ``make handoff`` on each build after its release bars: every view check passed, in 409 s
       for the release level and 495 s for the derivative
   * - ci-5
     - both
     - ``.ci/run`` on a fresh clone of 2af26ad with an empty HOME: 56 of 56 steps passed in
       2,122 s, beside the two release-bar runs

The last lines of the two sign-offs::

    PASS  drc          3 of 3 items passed, 6620 s
    PASS  mutants      2 of 2 items passed, 6856 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dunnock_pwl4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  drc          3 of 3 items passed, 5088 s
    PASS  mutants      2 of 2 items passed, 5340 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dunnock_pwl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both runs gave the figures of signoff-11 and signoff-12, and the recording left runs/signoff.csv
unchanged. The routed DEF of the derivative and its layout picture are byte for byte those of
the earlier build, so doc/layout.png stands for this run too. The new west_reset run changed no
mutant verdict, and the survivors are those of runs/mutants-2.rst.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dunnock_pwl`` (signoff-14)
     - ``dunnock_pwl4`` (signoff-13)
   * - Setup slack SS / TT / FF (ps)
     - +25.7 / +148.0 / +202.8
     - +25.9 / +137.8 / +196.7
   * - Hold slack FF / SS (ps)
     - +8.3 / +24.4
     - +7.4 / +32.0
   * - Shift setup SS (ps)
     - +6,564
     - +6,540
   * - Cells, synthesized / final
     - 75,054 / 90,844
     - 101,201 / 126,055
   * - Die area (um2), goal
     - 47,004.4, at most 47,005
     - 62,337.7, at most 62,338
   * - Wire length (um)
     - 828,543
     - 1,126,540
   * - Static drop
     - 1.73% (12.1 mV), estimate
     - 1.58% (11.0 mV), estimate
   * - Workload power at TT (mW)
     - 221.5, macros 197.4 of it, estimate
     - 295.7, macros 263.3 of it, estimate
   * - Coverage, lines / branches
     - 99.4% / 98.1%
     - 99.4% / 98.1%
   * - Mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - Simulation of the bench on the RTL
     - 29.0 s
     - 48.6 s
   * - SLVT share
     - 7.8% (7,108 of 90,844)
     - 7.3% (9,209 of 126,055)

The project's checks that ``make signoff`` runs after the command passed on both layouts::

    check_floorplan: all passed
    check_route: all passed
    SCAN SHIFT PASS: 17 chains, 25417 flops, build/dunnock_pwl4/pnr/final.v
    RESET SIM PASS: every control output known after reset (scan_out reported only), build/dunnock_pwl4/pnr/final.v
    pass: clk register skew 27.6 ps within 43.5 ps
    check_cells: PASS build/dunnock_pwl4/pnr/final.v

    SCAN SHIFT PASS: 17 chains, 19270 flops, build/pnr/final.v
    RESET SIM PASS: every control output known after reset (scan_out reported only), build/pnr/final.v
    pass: clk register skew 25.6 ps within 43.5 ps
    check_cells: PASS build/pnr/final.v

The worst paths, the scan-enable settle times and the power at each corner are those of
signoff-11 and signoff-12.

Gate simulation before the runs
-------------------------------

The west check of the testbench changed for every run, and runs signoff-9 and signoff-10 had
failed in gate simulation on a testbench change. Before these runs the gate-level bench of the
sign-off's flattened final netlists of both levels (the earlier, identical layouts) was built
with the new testbench and run. West_reset passed at random seeds 1 and 2 and with all ones,
and the eleven other runs passed at seed 3, at both levels. The sign-offs' own gate simulations
then passed, 24 of 24 items at each level.

The four-lane bench now takes 48.6 s of simulation on the RTL, above the sign-off's guide of 40 s
for all runs together. It is a guide for the time that gate simulation and mutants spend, not a
check, and both passed.

Release bars, hand-off and CI
-----------------------------

The two release-bar runs started when signoff-14 ended and ran side by side, the derivative's
beside the last 17 minutes of signoff-13 and beside CI. Both passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dunnock_pwl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 6904 s
    PASS  mutants      2 of 2 items passed, 7141 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dunnock_pwl4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` on each build wrote every view and passed every check, the OpenSTA comparison
of the standalone SDCs included. At the release level::

    sdc_sta func fast: 676 ports, largest gap 0.001 ps optimistic, 0.001 ps pessimistic (east_data[1] max)
    sdc func slow: outputs, largest gap 39.942 ps optimistic (east_data[0] max), 0.000 ps pessimistic
    sdc func slow: every port slack within 0.05 ps of the gap that the reference arrivals give
    lef: the LEF matches the routed DEF and the GDS
    top: 678 of 678 pins reached, global route overflow 0 (H 0, V 0), 0 router DRC violations, 0.9 s

At the derivative the models stayed within 2 ps above and 10 ps below the flat timing at both
corners, every SDC gap in OpenSTA was 0.001 ps or less, the LEF matched the routed DEF and the
GDS, and the top-level trial reached 678 of 678 pins with no overflow and no violation.

CI passed 56 of 56 steps in 2,122 s (35 minutes), above its 30-minute aim. The longest steps were
the derivative's layout (1,280 s) and the release's (1,121 s), slowed by the two release-bar runs
at four threads each on the same 15 cores. ci-4 had taken 1,738 s beside the end of one
sign-off, before the hand-off step gained the OpenSTA comparison (483 s in this run). CI was not
run again on an idle machine, so whether the release commit keeps the aim there is not known.
