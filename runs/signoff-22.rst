signoff-22: release 1.3, the 1.2 GHz speed grade from one clean checkout
========================================================================

Release 1.3 adds the speed grade ``dunnock_pwl4_f1200`` (runs/grade-1.rst). It was signed
off from one fresh clone of commit db368bc with an empty build folder and the locked limits
in reach, with ``make LEVEL=dunnock_pwl4_f1200 signoff SIGNOFF_FLAGS=--record``. The make
built the grade from its own synthesis, and then release 1.2's layout for the frozen table
and the pin table. That gave release 1.1's derivative DEF (sha256 381d982c...18c2a) and
release 1.2's ECO DEF (c3b597a3...67e55) byte for byte. The grade's DEF (5da6960e...cf58)
is byte for byte that of round 4 in the working tree.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 56

   * - Run
     - Level
     - Commit
     - Result
   * - signoff-22
     - ``dunnock_pwl4_f1200``
     - db368bc
     - SIGNOFF PASS, 29 passed, lock compared, frozen table and 4 of 4 goals met; the last
       item at 3,710 s, 87 minutes for the whole ``make signoff`` with the derivative's
       and the ECO's layouts and the project's checks
   * - handoff-8
     - ``dunnock_pwl4_f1200``
     - b3d964c
     - ``make LEVEL=dunnock_pwl4_f1200 handoff`` in the same clone and build: every view
       written and checked, OpenSTA SDC comparison within 0.05 ps on every port, 678 of 678
       pins reached at the top, LEF identical to release 1.2's but for its header, Liberty
       moved on all 610 timed pins (doc/integration.rst, Release 1.3); 1,378 s, which
       includes writing release 1.2's and release 1.1's views for the comparisons
   * - release-7
     - ``dunnock_pwl4_f1200``
     - db368bc
     - ``signoff run signoff/dunnock_pwl4_f1200.toml --release -j 4`` on the signoff-22
       build: SIGNOFF PASS, 30 passed with lock, goals and record, 3,794 s (63 minutes)

The clone was moved to b3d964c for the hand-off only. It differs from db368bc in the
hand-off rules and in documents: the model check read the clock period from a variable that
its line-by-line read of the constraints had not set, and the comparison with the replaced
level had been dropped by a reordered rule. Both were found by a hand-off in the working
tree. The three-lane layout was also rebuilt in the same clone (``make pnr``), and its DEF is
release 1.1's byte for byte (7a74c0b3...).

The last lines of signoff-22::

    PASS  drc          3 of 3 items passed, 3710 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dunnock_pwl4_f1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and of release-7::

    PASS  mutants      2 of 2 items passed, 3779 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dunnock_pwl4_f1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dunnock_pwl4_eco1`` (signoff-19)
     - ``dunnock_pwl4_f1200`` (signoff-22)
   * - core clock
     - 869.565 ps
     - 833.333 ps
   * - setup slack SS / TT / FF, ``func``
     - +25.9 / +138.5 / +196.1 ps
     - +18.3 / +114.9 / +168.4 ps
   * - hold slack SS / TT / FF
     - +32.0 / +14.4 / +7.4 ps
     - +24.7 / +12.5 / +8.3 ps
   * - sign-off clock skew, port skew
     - 38.8 ps, 12.2 ps
     - 20.4 ps, 7.8 ps
   * - static IR drop, worse rail
     - 1.58%, estimate
     - 1.65%, estimate
   * - workload power at TT
     - 295.8 mW, estimate
     - 309.0 mW, estimate
   * - synthesized cells, final standard cells
     - 102,025, 126,427
     - 101,592, 121,093
   * - SLVT share
     - 7.3%
     - 9.4%
   * - frozen figures
     - 552 cells added, 180 removed, 0 resized, 0 moved
     - ports, pins, pin order, outline, M8 and M9 kept; placement free
   * - mutants, all and control
     - 30 of 30, 18 of 20; lines 99.4%, branches 98.1%
     - 30 of 30, 18 of 20; lines 99.4%, branches 98.1%

The sign-off's frozen check counts 11,859 cells added, 17,193 removed, 60,056 resized and
109,226 moved against release 1.2, since the grade is placed anew. Those figures have no
goal at this level.

The project's checks passed after the run: floorplan and scan targets, routing, the scan
shift through every chain (17 chains, 25,455 flops, 1,580 or 1,581 a ``clk`` chain), the
four-state reset simulation, the register read after reset, the clock and scan-enable
reports, the worst paths, power per corner and the cell list. The ``clk`` register skew at
SS is 23.1 ps against the project's 43.5 ps bound, and the worst ``clk``/``aclk`` register
pair differs by 21.2 ps against 30 ps.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Grade power (make power-corners)
     - cells (mW)
     - of it leakage (mW)
     - macros from Liberty (mW)
   * - TT
     - 33.4
     - 0.26
     - 107.0
   * - SS
     - 29.0
     - 1.80
     - 107.0
   * - FF
     - 43.3
     - 0.16
     - 107.0

The recorded figures are in runs/signoff.csv.
