bench-4: the top-level testbench at four lanes
==============================================

The top-level testbench now runs the four-lane derivative ``dunnock_pwl4`` as well as the
release ``dunnock_pwl``. It takes the top's module name and the lane count from the defines
``DUT_MODULE`` and ``DUT_LANES``, which default to ``dunnock_pwl`` and 3. The derivative's design
description gives both as bench defines, and ``tests/tests.mk`` reads the bench defines of the
level's description (``DESIGN_JSON``), so that make and the sign-off bench build the same thing.
A run whose defines and design disagree stops at the ``ID`` read of the table load. The level's
verification files go to ``$(BUILD)/verif``, that is ``build/verif`` and
``build/dunnock_pwl4/verif``. The RTL is unchanged.

The vector generator takes ``--lanes``. The release's vectors stay in ``tests/cases`` and are
byte for byte the same as before, and the four-lane vectors are in ``tests/cases/lanes4``. The
runs are the same at both counts, and in every one of them all lanes solve at every step. Three
places were changed so that the four-lane runs also reach lane 3 next to the resets. The table
half taken in the first handshake after the first core reset goes to the last lane, and the
table half and the start segment written in the first handshakes after the AXI resets go to
lane 3 at four lanes (lane 1 at three, as before). The discarded beats of ``overrun_stale`` go to lanes 4, 5 and 7 at four lanes, because lane 3 exists
there. ``make cases-check`` regenerates both sets and compares them. It failed once during this
work, on the regenerated four-lane core_reset vectors, before they were written again::

    Files tests/cases/lanes4/core_reset/axi.hex and build/verif/cases/lanes4/core_reset/axi.hex differ

Lane 3 in every run
-------------------

The bound checkers now count solves, re-solve turns and reciprocals by lane, taking the lane
from the ``g_lane`` index in their instance path. A run fails when the checkers of some lane saw
no solve or no re-solve turn, and the bench also prints each lane's east beats. The renamed_lane
fault shows the new check failing on every lane. The four-lane runs (``make LEVEL=dunnock_pwl4
bench``) gave for lane 3:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 14 19 19

   * - Run
     - Solves
     - Re-solve turns
     - Reciprocals
     - East beats
     - After a re-solve
   * - workload
     - 109
     - 73
     - 654
     - 36
     - 32
   * - backpressure
     - 55
     - 37
     - 330
     - 10
     - 9
   * - east_stall
     - 20
     - 12
     - 120
     - 4
     - 1
   * - overrun_stale
     - 16
     - 7
     - 96
     - 9
     - 5
   * - segment_limits
     - 98
     - 71
     - 588
     - 27
     - 24
   * - error_steps
     - 28
     - 15
     - 168
     - 13
     - 10
   * - start_segments
     - 15
     - 9
     - 90
     - 6
     - 6
   * - axi_errors
     - 6
     - 4
     - 36
     - 2
     - 2
   * - core_reset
     - 16
     - 10
     - 102
     - 6
     - 4
   * - axi_reset
     - 10
     - 6
     - 60
     - 4
     - 3

Every run reports four lane, four solver and four reciprocal checkers. Lanes 0 to 2 show
figures of the same size.

Known faults
------------

The patches in ``tests/cases/bench_faults`` now write lane counts as ``@LANES@``, and a message
with ``@LANE@`` must appear once for each lane. At four lanes the patched release top is turned
into the four-lane top again with ``scripts/derive_top.tcl``, so that the faults in the top
(renamed_lane) reach the derivative too. ``make bench-faults`` caught all 17 faults at each level,
in 11.5 minutes at three lanes and 12.1 minutes at four (``-j 2``, two build threads each). The
subnormal_reciprocal fault is seen on lanes 0 to 3::

    caught renamed_lane workload: ERROR: run workload, 50664000 ps, edge 42301: 0 lane, 4 solver and 4 recip checkers bound, expected 4 of each
    caught subnormal_reciprocal segment_limits: ERROR: 54620000 ps, dunnock_pwl_tb.dut.g_lane[1].u_lane.u_solver.u_recip.u_recip_checker: subnormal reciprocal 002aaaaa
    bench-faults: the testbench fails on all 17 known faults

Function checks
---------------

Both runs were ``signoff run ... -j 4 --only lock,design,bench,coverage,mutants`` on the same
sources, bench-4 on ``signoff/dunnock_pwl4.toml`` (12.2 minutes) and bench-4-release on
``signoff/dunnock_pwl.toml`` (9.9 minutes). Each ended SIGNOFF PARTIAL with all five checks
passed::

    PASS  bench        14 of 14 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  mutants      2 of 2 items passed, 728 s
    figures: bench_latency_min=1150 bench_latency_max=1150 bench_step_cycles=1150 bench_power_from_ns=14209 bench_power_to_ns=50230

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - bench-4-release (3 lanes)
     - bench-4 (4 lanes)
   * - bench_latency_min / max
     - 1150 / 1150
     - 1150 / 1150
   * - bench_step_cycles
     - 1150
     - 1150
   * - Line and branch coverage
     - 99.4% and 98.1%
     - 99.4% and 98.1%
   * - Mutants caught, all modules
     - 28 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 18 of 20
   * - Bench simulation time, all ten runs
     - 20.6 s
     - 22.8 s

The release figures are those of mutants-2, with the same four survivors. The bench at four
lanes stays well under the 40 s that the sign-off allows. The derivative's description states
30 s for it. Twelve of the derivative's 58 drawn mutants sit in lane 3, and all of them were
caught but one, which was set aside as a RAM pin change.

Survivors
---------

The two survivors at four lanes are the two control survivors of the release, now drawn in
lanes 2 and 1::

    note: survivor 94 (control): rtl/pwl_lu_solver.sv:477: bit 2 of the value after 'end else if (issue_valid && issue_op.destination == 6'(e)) begin' inverted, ... g_lane[2].u_lane.u_solver.write_count
    note: survivor 96 (control): rtl/pwl_lu_solver.sv:366: bit 0 of a constant inverted in 'if (clear) begin', in the logic of g_lane[1].u_lane.u_solver.column_following

We wrote no new port-level test for them, for the reasons of mutants-2. The first makes a solve
167 cycles long, but the results are still written at s + 1140. The only port effect could be a
host table access that waits a cycle more or less for the lane's neighbour reads, and the
specification does not fix the cycles of those reads. The second writes a wrong following
position at a clear, which the next solve reloads before any use. Both are caught by bound
checkers, through the slow_scoreboard and clear_moves_following faults, at both levels.

Not run
-------

Gate-level simulation, the rest of the sign-off and CI were not run, and neither were the unit
testbenches under ``tests/unit``, which do not depend on the lane count. ``make bench``,
``bench-four-state``, ``bench-bad``, ``cases-check`` and ``model-test`` passed at both levels.
