layout-2: first route at LANES = 3 and the power grid's vias
============================================================

The synth-2 netlist (LANES = 3, 75,138 cells) was placed, given its clock trees, routed and streamed
out. Placement met timing after repair (WNS +19.1 ps, hold +2.5 ps with ideal clocks), global
routing had no overflow on any layer, and the router left no violation. Sign-off's slack,
electrical, placement, macros, grid, routing and lvs checks passed. Its drc check failed on three
rules that stock blocks do not break::

    fail rule/M6.W.2: 733 of 'Max. vertical width of M6 : 640nm' at (149.88, 132.08) ...
    fail rule/V7.M7.EN.1: 48 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction ...'

The first two came from the power grid. Its via stacks from the M5 straps up to the 2 um M8 straps
landed pads on M6 and M7 as tall as the M8 strap, wider than M6 may be and without the enclosure that
V7 needs on M7. Limiting each stack to six cut rows keeps the landing pads within the rules. The
third came from signal wires on M1 beside the cells' own M1 pins. Signals now route on M2 to M7,
and pin access stays on M1.

The same run measured the grid's drop with OpenROAD's analysis at an estimated 180 mW, fed at the
bump points: 2.5% at first, against the 3% limit. M9 straps on a 5 um pitch and M8 straps on a
10 um pitch brought it to about 1.3% on each rail. That estimate uses a default activity, not the
workload; the whole sign-off run measures the drop at the bench's power.

========================= ================ ================
Figure                    first route      after the fixes
========================= ================ ================
drc markers (own rules)   783              0
Drop estimate, VDD        2.5%             1.3%
Setup slack, sign-off     +41.7 ps         +15.1 ps
Hold slack, sign-off      +10.0 ps         +6.7 ps
Router violations         0                0
========================= ================ ================

The drc check ran on 98 of the die's 486 windows, as sign-off draws them. The later run's slack is
smaller because the skew bound on the clock trees and the early macro branch changed the tree.
