Releases
========

Release 1.3
-----------

Release 1.3 is the 1.2 GHz speed grade ``dunnock_pwl4_f1200``: the function of release 1.2
synthesized and laid out anew with ``clk`` at 833.333 ps and ``aclk`` at 1,666.667 ps, on
release 1.2's outline, pins, pin order and M8/M9 grid, so that it takes release 1.2's place
on a die whose network tiles run at 1.2 GHz (specification, 1.2 GHz speed grade). A die at
1.15 GHz keeps release 1.2. The grade was signed off from one clean checkout of commit
db368bc with an empty build folder and the locked limits in reach, with ``make
LEVEL=dunnock_pwl4_f1200 signoff SIGNOFF_FLAGS=--record`` (signoff-22). It then passed the
release bars with ``signoff run signoff/dunnock_pwl4_f1200.toml --release`` on the same build
(release-7), and ``make LEVEL=dunnock_pwl4_f1200 handoff`` wrote and checked its views in the
same clone (handoff-8), moved to commit b3d964c. That commit differs from db368bc only in the
hand-off rules (the model check reads the periods from the constraints' table, and the
comparison with the replaced level runs again) and in documents. runs/signoff-22.rst gives the
runs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - ``dunnock_pwl4_f1200``
     - ``dunnock_pwl4_eco1``
     - ``dunnock_pwl`` and ``dunnock_pwl4``
   * - Release
     - 1.3
     - 1.2, unchanged
     - 1.1, unchanged
   * - Layout
     - new (final DEF sha256 5da6960e...), with release 1.2's pins and grid
     - release 1.2's, rebuilt byte for byte in the release clone (c3b597a3...)
     - release 1.1's, both rebuilt byte for byte in the release clone (381d982c... and 7a74c0b3...)
   * - Sign-off
     - SIGNOFF PASS, 29 passed, frozen table and 4 of 4 goals met (signoff-22, 87 minutes
       for the whole make)
     - not run again on db368bc (signoff-19 on 2b6e7b7)
     - not run again on db368bc (signoff-20 and -21 on 2b6e7b7)
   * - Release bars
     - SIGNOFF PASS under ``--release``, 30 passed, lock, goals and record included
       (release-7, 63 minutes)
     - not run again (release-6)
     - not run again
   * - Hand-off views
     - written and checked by ``make LEVEL=dunnock_pwl4_f1200 handoff``, OpenSTA comparison
       included, 678 of 678 pins reached at the top, LEF identical to release 1.2's but for
       its header, Liberty moved on every pin (handoff-8, 1,378 s)
     - not written again (handoff-7)
     - not written again (handoff-6)

What changed
~~~~~~~~~~~~

- The level ``dunnock_pwl4_f1200``: its locked limits, its design description, its sign-off
  configuration with a [frozen] table against release 1.2's layout, and its settings in
  ``flow/grade_f1200.tcl``: SLVT buffers in the register trees, release 1.2's pins from a
  generated table (``make pin-table``, ``make check-pin-table``), and port buffers held from
  placement on.
- One constraints file for every level, which takes the clock periods from
  ``SPEED_GRADE``. The released levels read the values they had, and their layouts
  rebuilt byte for byte.
- The ECO's patched sources are made by ``flow/source.mk`` for both the ECO level and the
  grade. The hand-off compares the grade's LEF and Liberty with release 1.2's. The hand-off
  model check reads the periods from the constraints' table, and the comparison with the
  replaced level runs again at the ECO level, where a reordered rule had dropped it.
- The plan and its review (G1 to G4 in doc/design_review.rst), and the run record of the
  four layout rounds (runs/grade-1.rst).
- CI runs the grade's lock and design checks and its flow through detailed routing, and
  checks the pin table against the ECO layout.

What stays open
~~~~~~~~~~~~~~~

- **Released levels.** ``dunnock_pwl``, ``dunnock_pwl4`` and ``dunnock_pwl4_eco1`` were not
  signed off again on release 1.3's checkout. The release clone rebuilt their three final
  DEFs byte for byte, but the whole sign-offs are still to be run.
- **Margins.** Setup +18.3 ps at SS and hold +8.3 ps at FF. The worst hold end is an AXI
  address input behind a held port buffer.
- **Reset bound.** ``rst_n`` is bounded by half a period less the reference register's
  insertion delay (design review G1), which leaves the grade +18.6 ps. The constraint
  stays as it is, because a change would move the released layouts.
- **Views.** The grade's Liberty differs from release 1.2's on every port, so a die must
  time the block again with its views (doc/integration.rst, Release 1.3).
- **CI margin.** Run ci-10 (a0d76dc, nothing else running) passed 88 of 88 steps in
  1,594 s, 206 s inside the 30-minute aim, with the grade's layout in it.
- **SRAM model**, **east order**, **power at SS and FF**, **SDCs in the router's timer** and
  the surviving mutants ``pwl_lu_solver.sv:366`` and ``:477``, as for release 1.2.

Release 1.2
-----------

Release 1.2 is the four-lane block with functional ECO 1, the level
``dunnock_pwl4_eco1``. The ECO adds ``NOT_CONVERGED_COUNT`` at 0x020 and the ``STATUS``
bits 16 + L (interface, Registers) to the frozen layout of release 1.1's derivative, so
that the die's firmware can watch the solver's convergence. The three-lane release and
the derivative stay at release 1.1 and are built from the same checkout. All three
levels were signed off from one clean checkout of commit 2b6e7b7 with an empty build
folder and the locked limits in reach, with ``make LEVEL=NAME signoff
SIGNOFF_FLAGS=--record``. The ECO level then passed the release bars with ``signoff run
signoff/dunnock_pwl4_eco1.toml --release`` on the same build, and ``make
LEVEL=dunnock_pwl4_eco1 handoff`` wrote and checked its views in the same clone, moved to
commit f29ce16, which differs from 2b6e7b7 only in the hand-off rules (the module name given
to each session), the hand-off comparison and two READMEs. runs/signoff-19.rst gives the
runs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - ``dunnock_pwl``
     - ``dunnock_pwl4``
     - ``dunnock_pwl4_eco1``
   * - Release
     - 1.1, unchanged
     - 1.1, unchanged
     - 1.2
   * - Layout
     - release 1.1's (final DEF sha256 7a74c0b3...)
     - release 1.1's (final DEF sha256 381d982c...)
     - the derivative's with 552 cells added and 180 removed, none moved or resized
   * - Sign-off
     - SIGNOFF PASS, 28 passed (signoff-20, 46 minutes for the whole make)
     - SIGNOFF PASS, 28 passed, lock and goals met, die area included (signoff-21, 66 minutes for the whole make)
     - SIGNOFF PASS, 29 passed, frozen table and 9 of 9 goals met (signoff-19, 66 minutes for the whole make)
   * - Release bars
     - not run again (release-4 on 3ba71fa)
     - not run again (release-5 on 3ba71fa)
     - SIGNOFF PASS under ``--release``, 30 passed, lock, goals and record included (release-6, 64 minutes)
   * - Hand-off views
     - not written again (handoff-6)
     - not written again (handoff-6)
     - written and checked by ``make LEVEL=dunnock_pwl4_eco1 handoff``, OpenSTA comparison included, 678 of 678 pins reached at the top, LEF identical to the derivative's (handoff-7, 509 s)

What changed
~~~~~~~~~~~~

- The register map: ``NOT_CONVERGED_COUNT`` (RO, reset 0, the rules of the four event
  counters) and ``STATUS`` bits 16 + L, at the ECO level only. The interface says which
  release each field exists from, how firmware tells release 1.2 (0x020 answers OKAY only
  there), that a write to an RO register answers SLVERR whatever its strobes, and at which
  edge a register write acts.
- The ECO as the requirements define it: patches in ``eco/dunnock_pwl4_eco1`` applied to
  copies of the RTL, testbench and model, and a scripted stage on the derivative's routed
  database (specification, Functional ECO 1; runs/eco-1.rst). The derivative's flow and
  sources did not change, and the clean checkout rebuilt its final DEF byte for byte
  (381d982c...18c2a).
- The design review of the change (E1 to E9 in doc/design_review.rst), run before the patch
  was written.
- The ECO level's testbench run ``not_converged``, its vectors, a unit bench for the counter's
  saturation and the known fault ``one_lane_count`` (runs/bench-9.rst), and a four-state
  read of ``STATUS`` and the counters after reset on the routed netlist
  (``make register-reset-sim``).
- CI runs the ECO level's function checks and its flow through detailed routing
  (ci-8: 78 of 78 steps in 1,598 s, beside the hand-off and the end of the release bars).

What stays open
~~~~~~~~~~~~~~~

- **SRAM model**, **east order**, **power at SS and FF**, **SDCs in the router's timer** and
  the surviving mutants ``pwl_lu_solver.sv:366`` and ``:477``, as for release 1.1 below.
- **Clock skew.** The new flops raised the ``clk`` register skew at SS from 27.6 to
  42.0 ps, within the project's 43.5 ps bound. The latest sinks are new flops on the two
  leaf buffers that the ECO added.
- **Liberty moved.** The ECO's views differ from the derivative's by up to 14.5 ps at SS
  (the tree's longest path) and 13.5 ps on the east outputs' clock-to-output arcs, where no
  ECO cell lies: wires that the ECO routed beside the east register's nets add up to
  1.2 fF of coupling. The die must time the block again with the new views. The LEF is
  unchanged.
- **Runs.** Run ``not_converged`` takes the place of ``axi_errors`` at the ECO level,
  because sign-off takes twelve runs. No case saturates the new counter from 0xFFFD or
  0xFFFE with four lanes at once, and no run writes an RO register with no strobe bit. The ECO bench takes 23.6 s of simulation, close to its
  30 s guide.
- **Margins** stay thin: setup +25.9 ps at SS and hold +7.4 ps at FF, the derivative's.

After release 1.1
-----------------

Only the testbench, the reference model and the interface's note on close core resets have
changed since release 1.1, so the views handed over stand. Three of the release's open points are closed by later runs:

- **Reset coverage.** west_reset now also holds core resets of 40 and 100 cycles and pairs of
  resets whose second begins 1 to 4 edges after the first ends, and core_reset makes AXI accesses
  that wait across 16 such pairs. The interface (Resets, Core reset) now says which row wins when
  edge A + 1 of one reset is edge B of the next (runs/bench-8.rst).
- **Bench time.** On an otherwise idle machine the bench's runs take 13.6 s and 18.6 s of
  simulation at the two levels (bench-7), and 12.1 s and 19.9 s with the new runs in signoff-18
  and signoff-17. The 48.6 s of signoff-13 was taken beside another sign-off.
- **CI time.** ``.ci/run`` passed 56 of 56 steps on the sources of release 1.1 in 905 s on an
  idle machine (ci-6), and in 1,051 s on the sources of 3ba71fa (ci-7).

Commit 3ba71fa signs off at both levels from a clean checkout with the release's figures
(signoff-17 and signoff-18), and passes the release bars on the same builds (release-4 and
release-5). The derivative's layout picture is doc/layout.png byte for byte
(runs/signoff-15.rst).

Release 1.1
-----------

Release 1.1 holds both levels of Dunnock-PWL, built from one clean checkout of commit
2af26ad with an empty build folder and the locked limits of both levels, die-area goals
included, in reach of the lock check. Each level was signed off with ``make signoff
SIGNOFF_FLAGS=--record`` (``LEVEL=dunnock_pwl4`` for the derivative), then held to the release
bars with ``signoff run signoff/NAME.toml --release`` on the same build, and its views were written
and checked by ``make handoff``. The release bars ran for both levels side by side, and CI ran beside them.
runs/signoff-13.rst gives the runs and their reports.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``dunnock_pwl``
     - ``dunnock_pwl4``
   * - Lanes and table macros
     - 3 and 24
     - 4 and 32, a tile of four subsystems
   * - RTL
     - units frozen at commit a95807b
     - the same units, top generated from the release top with ``LANES`` = 4
   * - Outline
     - 264.978 x 177.390 um (47,004 um2)
     - 305.802 x 203.850 um (62,337.7 um2)
   * - Cells
     - 75,054 synthesized, 90,844 final
     - 101,201 synthesized, 126,055 final
   * - Sign-off
     - SIGNOFF PASS, 28 passed, lock and goals met (signoff-14, 89 minutes to the verdict)
     - SIGNOFF PASS, 28 passed, lock and goals met, die area included (signoff-13, 114 minutes)
   * - Release bars
     - SIGNOFF PASS under ``--release``, 29 passed, lock and record included (release-2, 89 minutes)
     - SIGNOFF PASS under ``--release``, 29 passed, lock and record included (release-3, 119 minutes)
   * - Hand-off views
     - written and checked by ``make handoff``, OpenSTA comparison included, 678 of 678 pins reached at the top (handoff-6, 409 s)
     - written and checked by ``make LEVEL=dunnock_pwl4 handoff``, OpenSTA comparison included, 678 of 678 pins reached at the top (handoff-6, 495 s)

Changes since 1.0
~~~~~~~~~~~~~~~~~

- The four-lane derivative ``dunnock_pwl4`` (specification, Four-lane derivative; design review
  D1 to D8), with its outline as a goal in its locked limits.
- The GDS of both levels carries ``VDD`` and ``VSS`` pin shapes with labels on the M9 straps,
  checked against the LEF.
- The hold ECO repairs only the ends that miss its margin. The release level's hold margin at FF
  went from +14.4 to +8.3 ps and its cells from 93,233 to 90,844, with setup, drop and power as
  before.
- The west port after a core reset: the reference model accepted west beats and strobes from
  release edge a, where the interface opens the port at a + 3. The model now follows the
  interface, and run west_reset offers a beat and a strobe on every edge from b to a + 4 of a core
  reset at both levels (design review V1, runs/bench-6.rst).
- The standalone SDCs take each port's reference arrival from the sign-off's timer
  (runs/handoff-5.rst), and ``make handoff`` compares them there.
- Further runs: east_reset (core resets inside the east burst), a top-level routing trial of the
  abstract, and CI on both levels.

What stays open
~~~~~~~~~~~~~~~

- **SRAM model.** The table macros are still the abstract, typical-only model. The macro paths'
  timing, 197 of the release level's 221.5 mW and 263 of the derivative's 295.7 mW, the static
  drop and the macros' place in the GDS are estimates, and both levels must be closed and signed
  off again with a real memory's views.
- **Surviving mutants.** Sign-off's draw leaves ``pwl_lu_solver.sv:366`` and ``:477`` at both
  levels, and ``pwl_recip.sv:108`` and ``pwl_lu_solver.sv:90`` at the release level. Checkers
  bound into the lanes catch a patch written from each (``make bench-faults``), but the sign-off
  bench can't compile a bind into the design.
- **East order.** Lanes 1 to 3 leave 1 to 3 cycles after lane 0, as the interface specifies
  (design review D1), so each lane's latency counts from its own place in the burst.
- **Power at SS and FF** uses the switching activity measured at TT, without glitch power.
- **Margins** are thin: setup +25.7 and +25.9 ps at SS, hold +8.3 and +7.4 ps at FF
  (runs/paths-1.rst gives the classes that set them).
- **SDCs in the router's timer.** The standalone SDCs hold OpenSTA's reading of the port budgets.
  A die that times the block in the router's timer reads them optimistic by that timer's common
  clock path credit, up to 43.4 ps on outputs and 3.4 ps on inputs at SS, and must add that
  margin (doc/integration.rst, Views).
- **Bench time.** The four-lane bench takes 48.6 s of simulation on the RTL in signoff-13, above
  the sign-off's guide of 40 s for all runs, which lengthens gate simulation and mutants.
- **Reset coverage.** Run west_reset uses single 8-cycle core resets. Overlapping and longer
  resets near the west port are not run.
- **CI time.** On the release commit ``.ci/run`` passed 56 of 56 steps of both levels with an
  empty HOME in 2,122 s (run ci-5), above the 30-minute aim. It ran beside both release-bar runs
  and the derivative's project checks. On a quieter machine ci-4 took 1,738 s before the OpenSTA
  comparison joined the hand-off step, and CI was not run again on an idle machine.

Release 1.0
-----------


Release 1.0 of Dunnock-PWL is the block built from commit 6180c52 with ``make signoff`` in a clean
checkout, with an empty build folder. It was signed off by run signoff-4 (runs/signoff-4.rst), and
the hand-off views were written from the same build by ``make handoff``.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - RTL
     - frozen at commit a95807b, three solver lanes, 24 table macros
   * - Layout
     - flat, 264.978 x 177.390 um, 93,233 standard cells, routed without violations
   * - Sign-off
     - SIGNOFF PASS at SS, TT and FF in ``func`` and ``shift`` with the die-area goal in (signoff-4)
   * - Release bars
     - SIGNOFF PASS under ``--release`` on the same build, lock and record checks included (release-1)
   * - Project checks
     - floorplan and scan targets, routing, scan shift through all 17 chains, the four-state reset
       simulation, the cell list and SLVT share, the clock and scan-enable reports, worst paths
       and power per corner, all on the signoff-4 layout
   * - Hand-off views
     - GDS, LEF, Liberty models and SPEF for SS and FF, the netlist, stand-alone SDC for each mode
       and corner, and the cell-list script, each checked as ``make handoff`` writes it (handoff-1)
   * - Documents
     - specification, interface, integration notes, design review and the run records

What stays open
~~~~~~~~~~~~~~~

- **Three lanes.** The die's description gives a tile four subsystems. Four lanes gave 101,196 cells
  at the first synthesis, 19% over the block's 85,000 instances and near the largest design this
  flow signs off, so the block has three (runs synth-1, synth-2) and 24 macros rather than 32. The
  requirements accept 2 to 5 lanes, and the die must place a fourth subsystem elsewhere.
- **SRAM model.** The table macros are an abstract, typical-only model without a layout. The macro
  paths' timing, 197 of the 221 mW of workload power, the static drop and the macros' place in
  the GDS are estimates, and the block must be closed and signed off again with a real memory's
  views.
- **Four surviving mutants.** Sign-off's draw leaves ``pwl_recip.sv:108`` and
  ``pwl_lu_solver.sv:90``, ``:366`` and ``:477`` (run mutants-2). Checkers bound into the lanes
  catch a patch written from each, but the sign-off bench can't compile a bind into the design, so
  sign-off does not see them. The patches were not checked against the mutated netlists.
- **Hand-off SDC against the sign-off timer.** The SDC check compares each port's slack with the
  block's own constraints in the router's timer. In the open timer the block's constraints take
  another reference register and give outputs about 30 ps more slack, so the hand-off SDC is
  pessimistic there by that much. The comparison is not automated, because each open-timer session
  takes over two minutes to load.
- **LEF and GDS.** The GDS carries no ``VDD`` and ``VSS`` pin shapes or labels, and pin access from
  a top-level router was not tried.
- **Power at SS and FF** uses the switching activity measured at TT, without glitch power.
- **Margins** are thin: setup +25.7 ps at SS and hold +14.4 ps at FF (runs/paths-1.rst gives the
  classes that set them and what would buy more).
