layout-1: first placement at LANES = 4
======================================

The first layout run placed the synth-1 netlist (LANES = 4, about 119,000 cells once scan and
repair buffers were in) on the two-field floorplan. Global routing showed no overflow, but placed
timing at SS missed the clock by 101.7 ps, well outside the 43 ps that the trial netlist allows.

Almost every failing endpoint sat in the FMA's first stage, from the operand registers through the
Booth selection and six levels of full adders into the carry-save registers. The worst path::

    Startpoint: g_lane[3].u_lane.u_solver.u_fma.b_1[12]   (SDFHx1)
    Endpoint:   g_lane[3].u_lane.u_solver.u_fma.sum_2[30]
    logic 756.6 ps, buffers 31.5, wires 47.4, setup 37.4, uncertainty 26.0
    slack -101.7 ps (TNS of that group -1,144.5 ps)

The reciprocal's recurrence stages followed at about 740 ps of logic. The FMA in this netlist was an
early version; the final one balances its first stage against the adder stage and left about
100 ps of slack in each unit in trial synthesis. At the same time the cell count (101,196 synthesized
cells, 19% over the block's 85,000 instances) set LANES to 3 (run synth-2), which also freed room in
the logic field.

========================== ============= =============
Figure                     layout-1      layout-2
========================== ============= =============
LANES                      4             3
Placed WNS, SS (ps)        -101.7        +19.1
Placed TNS, SS (ps)        -1,144.5      0
Global-route overflow      0             0
========================== ============= =============

Not checked in this run: clock tree, routing and any sign-off check.
