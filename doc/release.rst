Release 1.0
===========

Release 1.0 of Dunnock-PWL is the block built from commit 6180c52 with ``make signoff`` in a clean
checkout, with an empty build folder. It was signed off by run signoff-4 (runs/signoff-4.rst), and
the hand-off views were written from the same build by ``make handoff``.

What the release holds
----------------------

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
---------------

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
