signoff-9 to signoff-12: both levels with the east_reset run
=============================================================

The east_reset run changed the reference model, the testbench and the bench list of both design
descriptions, which the sign-off's bench, coverage, mutant and gate-simulation checks read. The
layouts are unchanged. Both levels were therefore signed off again from fresh clones with empty
build folders, side by side, with ``make LEVEL=... signoff SIGNOFF_FLAGS=--record``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 46

   * - Run
     - Level
     - Commit
     - Result
   * - signoff-9
     - ``dunnock_pwl4``
     - 853507d
     - SIGNOFF FAIL, gatesim 0 of 22 items, every other check passed, 106 minutes
   * - signoff-10
     - ``dunnock_pwl``
     - 853507d
     - SIGNOFF FAIL, gatesim 11 of 22 items, every other check passed, 82 minutes
   * - signoff-11
     - ``dunnock_pwl4``
     - c2f3252
     - SIGNOFF PASS, 28 passed, with the lock compared, 130 minutes to the verdict
   * - signoff-12
     - ``dunnock_pwl``
     - c2f3252
     - SIGNOFF PASS, 28 passed, with the die-area goal, 92 minutes to the verdict

signoff-9 and signoff-10 failed because the testbench judged the east port before the power-up
reset had reached it, where gate simulation with random initial values raised ``east_valid``
(runs/bench-5.rst). Commit c2f3252 corrects the testbench.

signoff-11 and signoff-12 gave the same figures as signoff-5 and signoff-6: the recording left
runs/signoff.csv unchanged at both levels. For the release that is setup +25.7 ps at SS, hold
+8.3 ps at FF, drop 1.73% (12.1 mV), 221.5 mW at TT, 90,844 cells, 99.4% of lines and 98.1% of
branches covered, and 28 of 30 mutants caught (18 of 20 in control logic). For the derivative it is setup +25.9 ps at SS, hold +7.4 ps at FF,
drop 1.58%, 295.7 mW at TT, 126,055 cells, the same coverage, and 30 of 30 mutants caught (18 of
20 in control logic). The
project's checks that ``make signoff`` runs after the sign-off passed on both layouts: floorplan,
routing, scan shift through all 17 chains, the reset simulation, the clock and scan-enable
reports, the worst paths, the power at each corner and the cell check.

The sign-off mutant draws were the same as before. The survivors are those of runs/mutants-2.rst.
