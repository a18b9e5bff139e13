synth-2: synthesis at LANES = 3
===============================

The build's default was set to LANES = 3 after synth-1, and this run synthesizes that size with the
same script and settings (``make equiv check-cells``). The netlist is proved equal to the RTL, passes
the cell check with 5.8% SLVT cells, and holds 24 macros.

================== ========= ========= ===================================================
Figure             synth-1   synth-2   Note
================== ========= ========= ===================================================
LANES              4         3
Cells              101,196   75,138    with macros and ties, as synthesis counts them
Standard cells     101,164   75,114    ``make check-cells``
Registers          25,421    19,274
Area (um2)         37,557.6  28,219.7  cells and macros
SLVT share         5.2%      5.8%
Setup WNS (ps)     +63.5     +40.4     OpenSTA, SS, ideal clocks, no wires
Hold WNS (ps)      -15.3     -17.1     west inputs at a minimum delay of 0
Estimate, clk      -36 ps    -26 ps    synthesis estimate with wires and a clock tree
================== ========= ========= ===================================================

A lane is 23,035 to 23,179 cells here (lanes 0 to 2) and the shared logic 5,784 cells, close to the
figures of synth-1. The block is 12% under the 85,000 of the requirements, where LANES = 4 was 19% over.
The RTL moved between the two runs, so the worst path changed too: the FMA's second stage
(``u_fma.b_1`` to ``u_fma.sum_2``) is still the worst in OpenSTA at 40.4 ps of slack, while the synthesis
estimate names the solver's operand issue into the FMA's first stage (``u_solver.issue_op`` to
``u_fma.a_1``).

The layout's final netlist of this synthesis (``build/pnr/final.v``, with scan stitched) was checked
with the same jobs. ``make equiv EQUIV_NETLIST=build/pnr/final.v EQUIV_DIR=build/equiv-final`` proved
it equal to the RTL, and ``make check-cells NETLIST=build/pnr/final.v`` passed with 89,187 standard
cells, 4,763 of them SLVT (5.3%), and no removed cell.

Sign-off's logic checks were run on that layout (``signoff run signoff/dunnock_pwl.toml --only
crossings,structure`` and ``--only equiv,rtl``). Crossings and equiv passed. Structure passed once the
unused beat and address bits were listed under ``[[allow]]`` (59 unread inputs, 8 constant outputs).
The rtl check failed::

    fail registers: 99 of 19301 registers' next states differ from the RTL:
    g_lane[0].u_lane.u_solver.u_recip.stage_exact[2], ... stage_sign[2] and 94 more
    only in the final netlist: g_lane[0].u_lane.u_solver.u_recip.stage_exact[6], ...

All 27 differing registers and the 9 without a partner are bits of ``stage_exact`` and ``stage_sign``
in ``pwl_recip``, which are unpacked arrays indexed ``[1:7]``. Synthesis names their bits by element
(``stage_exact[2]`` to ``[7]``), while the check reads them from zero, so it pairs each stage with its
neighbour. Synthesis can be told to name them the same way, but a trial build named so missed the
clock by 89 ps on the estimate instead of 26, so the cure is in the RTL: packed vectors or a
range from zero for these two arrays. One more register, ``u_output.beat_register[227]``, stayed
undecided and rests on the check's random runs.
