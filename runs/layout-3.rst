layout-3: scan enable tree and hold ECO on the routed database
=============================================================

The layout of signoff-2 left ``scan_en`` to ``repair_design``. Both modes hold the pin constant by
case analysis, so no repair saw its timing, and its 19,460 loads (19,270 scan flops and 190
clock-gate test enables) hung on a chain of about 20 buffer levels. The placement stage now builds
the tree itself after timing-driven global placement. It gathers the loads through the 1,069 old
buffers and inverter pairs, removes them, and splits the loads at the medians into groups of at
most 24 pins. Every load sits at depth 7 under a root beside the south-edge pin, on 1,366 buffers
that later repair leaves alone. ``make scan-enable-report`` times the tree in ``shift`` from the
routed layout, one corner a session.

A first tree with up to 48 loads a leaf (run so-se1) passed sign-off's slack check with setup
+15.6 ps and hold +6.1 ps. With 24 a leaf (so-se2) setup rose to +25.7 ps, because the tree no
longer crowded the logic field, but hold failed by 0.06 ps on a scan input::

    scan_in[0] -> g_lane[1].u_lane ... u_recip.g_stage[5].negative[6]   hold FF  -0.06 ps

The routing stage had reported that path met by 8.8 ps. It repairs with both corners loaded, and
then the port budgets count from one reference register whose arrival is nearest the mean of the
two corners together, while sign-off times one corner at a time. A new stage between routing and
the finish (flow/eco.tcl) reads the routed database with the fast libraries alone, extracts the
wires, and repairs hold with a 10 ps margin. The cells already placed stay locked while the new
ones are legalized, and only the nets of new or resized cells are routed again::

    eco before: hold fast 0.9, shift_fast 0.9; setup fast 207.2
    [INFO RSZ-0032] Inserted 2438 hold buffers.
    eco: 2840 new or resized cells, 673 nets routed again
    eco after: hold fast 14.6, shift_fast 14.6; setup fast 207.2

Sign-off's slack and electrical checks on the result (so-eco1) passed with setup +25.7 ps at SS and
hold +14.4 ps at FF. The logic, layout, decks, timing and goals groups on the same layout (so-layout1)
passed placement, grid, lvs, macros, routing, drc, corners, clocks, sdc, constrained and exceptions,
and failed every check that reads the final Verilog::

    ERROR equiv  ... Cannot add cell `\scan_enable_root' because a signal with the same name was already created
    FAIL  parasitics ... 1 of 97422 loaded nets have no or partial parasitics (unrouted or open?): scan_enable_root

The tree's root buffer and its output net had the same name, which a Verilog netlist can't hold.
The net is now ``scan_enable_trunk`` (commit 4e4a113). The goals check in so-layout1 also lacked the
bench's latency figures, because the function group was not run.

============================== ============= ============= =============
Figure                         signoff-2     so-se2        so-eco1
============================== ============= ============= =============
scan_en levels to a load       about 20      7             7
Setup slack, SS (sign-off)     +35.8 ps      +25.7 ps      +25.7 ps
Hold slack, FF (sign-off)      +7.8 ps       -0.06 ps      +14.4 ps
Standard cells (final)         89,689        not kept      93,233
SLVT share                     9.3%          not counted   7.6%
Router violations              0             0             0
============================== ============= ============= =============

On the so-eco1 layout, ``make scan-enable-report`` gives an arrival of 299.6 to 459.6 ps with a
worst slew of 117.5 ps at SS, and 154.0 to 247.0 ps with 83.7 ps at FF. The settle time, from a
``clk`` edge at the pin to the point where ``scan_en`` must be stable for the capture edge, is
350.3 ps at SS and 188.6 ps at FF. ``make clock-report`` gives ``clk`` insertion of 326.2 to
351.8 ps at SS (skew 25.6 ps) and 193.0 to 213.0 ps at FF (20.0 ps), and a worst clk/aclk crossing
skew of 13.2 ps. SLVT cells fell from 8,373 to 7,106.

The so-se1 and so-se2 logs were on a machine that has since been replaced, so their figures stand
here only, and so-se2's cell count and SLVT share were not kept.
