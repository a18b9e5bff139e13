synth-1: first full-size synthesis
==================================

This is the first synthesis of the whole block at LANES = 4, made with ``make synth equiv check-cells``
from the RTL files that design.json lists. It maps to the SS Liberty of RVT, LVT and SLVT under the
approved cell list, with the functional constraints. The netlist is proved equal to the RTL, passes
the cell check, and passes the early sign-off run on its constraints.

Cell count by unit
------------------

Counts are standard cells by instance path in the flat netlist (``build/synth/unit_counts.txt``),
against the estimates of the implementation plan (Units). Synthesis optimizes across module borders
and then puts each cell back in its module, so the counts can differ by a few cells from a build with
fixed borders.

======================== ============ ========== =======
Unit                     Plan         Netlist    Ratio
======================== ============ ========== =======
Lane (each of 4)         20,000       23,435     1.17
Lane control             1,200        560        0.47
Lane glue                             2,611
Matrix load              4,500        2,894      0.64
LU solver, whole         10,000       15,355     1.54
FMA pipeline             6,000        6,945      1.16
Reciprocal               2,500        3,523      1.41
Solver schedule          1,500        4,887      3.26
Segment state            2,600        1,958      0.75
Breakpoint check         1,000        57         0.06
Input                    3,000        2,748      0.92
Output                   800          808        1.01
AXI target               800          516        0.65
Registers                1,200        1,736      1.45
Top (reset, buffers)                  1,616
Whole block              86,000       101,164    1.18
======================== ============ ========== =======

The solver's schedule and operand selection (the solver less its FMA and reciprocal) is three times
its share of the plan, and is the main reason the lanes are 17% over. Lane glue is the logic at the
lane's own level, the table read path among it. The breakpoint check shows 57 cells although its RTL
holds the twelve compares. Because cells are optimized across borders and only then given back to
modules, the tool may have put the compare logic with its readers, so counts this fine are a guide
only; a build with the check's borders kept would settle it. The synthesis tool counts 101,196 cells,
with the 32 macros and ties.

The count is 19% above the 85,000 of the requirements. A lane costs 23,435 cells plus a 400-cell input
bank, and the shared units about 5,800, so LANES = 3 would give about 77,300 cells (9% under) and
LANES = 4 gives 101,200 (19% over). LANES = 3 is the nearer, but the plan's floorplan note says that
the macro fields leave the logic field of a three-lane block 86% full, so that choice needs its own
floorplan first.

Timing
------

OpenSTA on the netlist with the functional constraints, at SS with ideal clocks and no wires
(``scripts/synth_timing.tcl``), meets setup and misses hold only at inputs::

    setup WNS 63.5 ps, TNS 0.0 ps, hold WNS -15.3 ps
    Path Group: clk | g_lane[0].u_lane.u_solver.u_fma.b_1[30] -> u_fma.sum_2[26] | 63.5
    Path Group: aclk | u_reset.core_early -> u_axi.axi_rdata[15] | 279.0
    Path Group: clk (hold) | west_data[0] -> u_input.g_bank[0].next_voltages[0] | -15.3

The worst setup path is the FMA's second stage, 35 cells from the operand registers into the sum
register (749 ps of 813). The synthesis tool's own estimate, which adds wires and a clock tree, has it
36 ps short of the clock. The hold misses are west inputs with a minimum delay of 0 into input-bank
registers, which layout repairs.

Settings decided by this run
----------------------------

Three settings were tried on the same RTL (an earlier revision of the same day, 101,183 cells) before
this build.

========================================= ========== ================= ============== ==========
Variant                                   Cells      Estimate, clk     OpenSTA WNS    SLVT share
========================================= ========== ================= ============== ==========
RVT and LVT                               101,183    -55 ps            -771.5 ps      0%
RVT and LVT, fan-out limit 24             103,309    -41 ps            +65.2 ps       0%
RVT, LVT and SLVT, fan-out limit 24       101,421    -24 ps            +66.6 ps       6.8%
RVT and LVT, higher effort                97,744     -53 ps            not run        0%
========================================= ========== ================= ============== ==========

Without a fan-out limit synthesis leaves its wide nets (the reset tree and the table write data into
32 macros) unbuffered for layout, and OpenSTA then reads a fan-out of 36 behind one INVx1 as 1.1 ns.
The limit costs 2% of the cells and gives a netlist that times as it stands. SLVT was given to
synthesis because it took 17 ps off the FMA path for 7% of the cells, which leaves most of the 32%
share to layout. The higher effort saved 3% of the cells but lost 12 ps, so the default effort stays.

Equivalence
-----------

The proof passed (``make equiv``, about a minute at four threads). It starts both designs from reset
with scan_en held low, compares the 32 macros at their pins and leaves scan_out out. The lines of its
log are kept in tools/logs/synth-1.txt.

Two earlier attempts failed and changed the job:

======= ============================= ============================================================
Attempt Result                        Cause and fix
======= ============================= ============================================================
1       outputs differ (axi_arready)  The RTL was edited between synthesis and the reference.
                                      Synthesis now copies the RTL it reads, and the reference is
                                      written from that copy.
2       no answer                     No relation between the registers was found because the job
                                      named no reset. Both resets are now held for 8 cycles at the
                                      start.
3       equal
======= ============================= ============================================================

The reference has x values where the RTL reads past the end of six-entry vectors (the solver's
``pivot_inverse``, ``currents``, ``offset``, ``resistance`` and ``port_voltage``, and the segment
state's ``index``), so the job lets the netlist give any value where the reference has an x. With
power-of-two vectors or a default value in those reads the proof would hold for every value of the x,
which says more. The fault case (``make equiv-fault``, one NOR2 of the AXI target turned into an
OR2) fails the same job with a difference at axi_arready, as seen on the synth-2 netlist.

Not checked here
----------------

Timing with wires, a clock tree, scan or the shift mode's paths is left to the layout runs. The early
sign-off run holds both modes' constraints to the limits (sdc, constrained and exceptions passed, with
SIGNOFF PARTIAL), but times no path. No gate-level simulation was run on this netlist.
