signoff-19 to signoff-21: release 1.2 from one clean checkout
=============================================================

Release 1.2 adds functional ECO 1 to the four-lane block as the level
``dunnock_pwl4_eco1`` (runs/eco-1.rst). All three levels were signed off from one fresh
clone of commit 2b6e7b7 with an empty build folder and the locked limits in reach, with
``make LEVEL=NAME signoff SIGNOFF_FLAGS=--record``, two at a time. The ECO level's make
built the derivative's layout first, which gave release 1.1's final DEF byte for byte
(sha256 381d982c...18c2a, checked by the ECO stage), and then the ECO layout, which is
byte for byte that of the working tree's eco-1 (sha256 c3b597a3...67e55). The three-lane
level gave release 1.1's DEF as well (7a74c0b3...dd).

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 56

   * - Run
     - Level
     - Commit
     - Result
   * - signoff-19
     - ``dunnock_pwl4_eco1``
     - 2b6e7b7
     - SIGNOFF PASS, 29 passed, lock compared, frozen table and 9 of 9 goals met; the last
       item at 2,976 s, 66 minutes for the whole ``make signoff``
   * - signoff-20
     - ``dunnock_pwl``
     - 2b6e7b7
     - SIGNOFF PASS, 28 passed, lock compared, 4 of 4 goals met; 2,221 s and 46 minutes,
       beside signoff-19
   * - signoff-21
     - ``dunnock_pwl4``
     - 2b6e7b7
     - SIGNOFF PASS, 28 passed, lock compared, 4 of 4 goals met; 3,537 s and 66 minutes,
       beside release-6
   * - release-6
     - ``dunnock_pwl4_eco1``
     - 2b6e7b7
     - ``signoff run signoff/dunnock_pwl4_eco1.toml --release -j 4`` on the signoff-19 build:
       SIGNOFF PASS, 30 passed with lock, goals and record, 64 minutes
   * - handoff-7
     - ``dunnock_pwl4_eco1``
     - f29ce16
     - ``make LEVEL=dunnock_pwl4_eco1 handoff`` in the same clone and build: every view written
       and checked, OpenSTA SDC comparison within 0.05 ps on every port, 678 of 678 pins reached
       at the top, LEF identical to the derivative's but for its header, Liberty moved by up to
       14.5 ps at SS (doc/integration.rst, Release 1.2); 509 s, which includes writing the
       derivative's views for the comparison

The clone was moved to f29ce16 for the hand-off only. It differs from 2b6e7b7 in the
hand-off rules (each session is given the module name, which the ECO level's name is not)
and the Liberty comparison, and in two READMEs. The first hand-off in the working tree
stopped on the standalone SDCs ("dunnock_pwl4_eco1 is not a verilog module"), which led to
that change.

The last lines of signoff-19::

    PASS  drc          3 of 3 items passed, 2718 s
    PASS  mutants      2 of 2 items passed, 2976 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dunnock_pwl4_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and of release-6::

    SIGNOFF PASS dunnock_pwl4_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dunnock_pwl4`` (signoff-21)
     - ``dunnock_pwl4_eco1`` (signoff-19)
   * - setup slack SS / TT / FF, ``func``
     - +25.9 / +137.8 / +196.7 ps
     - +25.9 / +138.5 / +196.1 ps
   * - hold slack SS / TT / FF
     - +32.0 / +14.4 / +7.4 ps
     - +32.0 / +14.4 / +7.4 ps
   * - sign-off clock skew, port skew
     - 26.1 ps, 10.8 ps
     - 38.8 ps, 12.2 ps
   * - static IR drop, worse rail
     - 1.58%, estimate
     - 1.58%, estimate
   * - workload power at TT
     - 295.7 mW, estimate
     - 295.8 mW, estimate
   * - synthesized cells, final standard cells
     - 101,201, 126,055
     - 102,025, 126,427
   * - SLVT share
     - 7.3%
     - 7.3%
   * - frozen figures
     -
     - 552 cells added, 180 removed, 0 resized, 0 moved, 1,548 nets rerouted
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20; lines 99.4%, branches 98.1%

The project's checks passed after each run: floorplan and scan targets, routing, the scan
shift through every chain (17 chains, 25,455 flops at the ECO level), the four-state reset
simulation, the register read after reset at the ECO level (``STATUS``, ``ERROR_COUNT`` and
``NOT_CONVERGED_COUNT`` read 0 with OKAY), the clock and scan-enable reports, the worst
paths, power per corner and the cell list. At the ECO level the ``clk`` register skew at SS
is 42.0 ps (27.6 ps before), within the project's 43.5 ps bound.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ECO power (make power-corners)
     - cells (mW)
     - of it leakage (mW)
     - macros from Liberty (mW)
   * - TT
     - 32.5
     - 0.15
     - 103.0
   * - SS
     - 27.1
     - 1.14
     - 103.0
   * - FF
     - 42.0
     - 0.09
     - 103.0

The recorded figures of the ECO level are in runs/signoff.csv, and those of the other two
levels did not change. Not run again: the release bars and the hand-off of the two release
1.1 levels (release-4, release-5, handoff-6).
