mutants-2: reset edges and bound checkers against the survivors
===============================================================

Five mutants survived mutants-1, and the testbench saw none of them at the ports. It now has two
kinds of check aimed at them.

The core_reset and axi_reset runs make an access in the first handshake after each reset, a
register write and a table half among them. They check the edge of that handshake and read the
writes back. Two more core resets begin while the upper half of a table word is inside the core.
In the first, b comes three ``clk`` edges after the W handshake and the word must be written. In
the second it comes two edges after it and the word must be lost. The interface document states
these outcomes under Resets, so a core reset that starts an edge early or late now reads back the
wrong word.

Checkers bound into every lane, LU solver and reciprocal unit (``tb/dunnock_pwl_checks.svh``)
check each lane's step and re-solve timing and the state and results of its solver. A solve
takes 166 cycles, and the breakpoint check comes in the cycle after the last current, on segment
entries that are already registered, with exactly one of re-solve and finish. A re-solve starts
in the cycle of its check and its moves follow one cycle later. The first reciprocal of a re-solve
comes at most 8 cycles after the last current, and the last check of a step comes by step cycle
839. Every reciprocal result is a zero, an infinity, the canonical NaN or a normal number, and the
following position of each operation stream is the successor of its head. The workload run
measures the lane testbench's figures::

    FIGURE solve_cycles_max 166
    FIGURE resolve_turn_max 7
    FIGURE finish_cycle_max 839

The segment_limits run gained three configurations whose first pivots lie at the top of the range
(2^127, 1.5 x 2^126 and the largest finite number), one step on each. Only 1.5 x 2^126 gives a
reciprocal with a result exponent of exactly 0 and a fraction, the case of the zero-test mutant.
At first that pivot went to lane 1 alone, while the sign-off mutant sits in lane 0's reciprocal
unit, so the checker would not have seen it. The pivots now rotate over the lanes, and the fault's
patch expects the checker to fire in every lane.

Runs
----

mutants-2 is ``signoff run signoff/dunnock_pwl.toml --only lock,design,bench,coverage,mutants -j 4``
on the sources of this record, with the RTL as frozen at commit a95807b. It took 10.1 minutes::

    PASS  coverage     3 of 3 items passed, 145 s
    PASS  mutants      2 of 2 items passed, 602 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
            pass control: 90 % (at least 70), 18 of 20 caught (4 others proved equivalent)
            note: survivor 9 (all): rtl/pwl_recip.sv:108: ...result_exponent[4] stuck at 1 in 'result_exponent == 9'd0'
            note: survivor 31 (all): rtl/pwl_lu_solver.sv:90: bit 1 of 'position.k + 3'd2' stuck at 0 ...
            note: survivor 94 (control): rtl/pwl_lu_solver.sv:477: bit 2 of the value after 'end else if
                  (issue_valid && issue_op.destination == 6'(e)) begin' inverted, ... write_count
            note: survivor 95 (control): rtl/pwl_lu_solver.sv:366: bit 0 of a constant inverted in 'if (clear)
                  begin', in the logic of g_lane[1].u_lane.u_solver.column_following

A first run, on the vectors with the top pivots on one configuration and with ``-j 2``, gave the
same draw and the same verdicts in 18.6 minutes. In both, mutants.csv gives the reset mutant as
caught by the core_reset run::

    17,all,caught,test=core_reset,"rtl/pwl_reset.sv:43: 'early_next && early_delay1' stuck at 1, in the logic of u_reset.core_reset"

The sign-off bench does not compile the bound checkers, because its design check refuses a bench
that reaches inside the design. Run mutants-2-trial (``--only design,bench``) on a copy of the
tree, with ``BOUND_CHECKS`` defined and ``tb`` on the include path of the sign-off bench, gave::

    fail bench/inside: 3 places where the bench reaches inside the design: tb/dunnock_pwl_checks.svh:203
         bind pwl_lane, tb/dunnock_pwl_checks.svh:217 bind pwl_recip, tb/dunnock_pwl_checks.svh:224 bind pwl_lu_solver
    PASS  bench        14 of 14 items passed, 38 s

So only ``make bench``, ``make bench-four-state`` and ``make bench-faults`` build the testbench with
the checkers. ``make bench-faults`` (run faults-1) applies each patch of ``tests/cases/bench_faults``
to a copy of ``rtl/`` and expects the runs that it names to fail with the messages that it names.
Four patches are written from the descriptions of the sign-off survivors. Two more start the core
reset an edge early, as the reset mutant does, and an edge late. All 17 faults were caught, in
8.2 minutes with four build threads::

    caught column_successor workload: ... u_solver_checker: column 1 stream at 05 is followed by 10
    caught clear_moves_following workload: ... u_solver_checker: column 6 stream at 56 is followed by 50
    caught slow_scoreboard workload: ... u_lane_checker: solve took 167 cycles, not 166
    caught subnormal_reciprocal segment_limits: ... g_lane[1]...u_recip_checker: subnormal reciprocal 002aaaaa
    caught early_core_reset core_reset: ERROR: run core_reset, 18871000 ps, edge 9008: read 117d0 returns
           400000fa, expected 404000fa
    caught late_core_reset core_reset: ERROR: run core_reset, 19541000 ps, edge 9778: read 15fd8 returns
           404000fb, expected 400000fb
    bench-faults: the testbench fails on all 17 known faults

The subnormal_reciprocal run reports 0x002AAAAA on lanes 0, 1 and 2, and the slow_scoreboard run
also reports the last check in step cycle 843. After the last edit of the testbench,
``--only lock,design,bench`` passed again on the same sources.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - mutants-1
     - mutants-2
   * - Mutants caught, all modules
     - 27 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 18 of 20
   * - Survivors of the sign-off bench
     - 5
     - 4
   * - Survivors that a test of the project catches
     - 0
     - 4, with the bound checkers (faults-1)
   * - Line and branch coverage
     - not recorded
     - 99.4% and 98.1%

Survivors
---------

Four mutants still survive the sign-off bench. Each is now caught by a bound checker in
``make bench-faults``, and each stays unseen at the ports for the reason given in mutants-1:

``pwl_recip.sv:108``, ``result_exponent[4]`` stuck at 1 in the zero test
  Tried: the top-of-range pivots of segment_limits, whose reciprocals come out subnormal under the
  mutant (0x002AAAAA on every lane). The FMA flushes a subnormal operand to a zero of the same sign,
  so every current, flag and count is unchanged, and the run passes on the sign-off bench.

``pwl_lu_solver.sv:90`` and ``:366``, the column stream's following position
  Tried: every solve of every run. The wrong position is written as the stream ends or at a clear,
  and the next solve reloads it before any use, so no operation is issued differently.

``pwl_lu_solver.sv:477``, bit 2 of a scoreboard count
  Tried: every solve of every run. An operation that needs the element issues up to a cycle late,
  so a solve takes 167 cycles and the last check of a step can come as late as step cycle 843.
  Results are still written at the fixed edge s + 1140, so the ports see the same beats at the
  same edges.

These four arguments still rest on reading the RTL and on the simulations above, not on a proof.
The patches were written from the survivors' descriptions in mutants.csv and were not taken from
the sign-off command's mutated netlist, which the bound checkers cannot be attached to. Gate-level
simulation was not run.
