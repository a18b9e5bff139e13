layout-4: first layout of the four-lane derivative
==================================================

The derivative's synth-3 netlist went through the release's layout scripts unchanged apart from its
outline (``make LEVEL=dunnock_pwl4 pnr``, 8 threads, 8 minutes to GDS). The floorplan stage placed
the 32 macros as four lane stripes between the west and east fields, and the floorplan check passed
every item (62.07% utilization at the floorplan, die 305.802 x 203.850 um).

The stripe channels are 11.23 um high here, against 24.61 um in the release, so congestion at the
mouths of the channels was the first thing to judge. Global routing started with 10,278 tracks of
overflow and ended with one, as the release did, and the congestion map shows the crowding on the
inner macro columns of both fields, where the lanes' table and matrix nets leave the logic field.
Detailed routing then ended with no violation.

============================== ============= ================================================
Stage (flow's timer)           setup SS      hold FF
============================== ============= ================================================
global placement               -95.9 ps      +0.9 ps
placement, scan, repair        +23.3 ps      +0.5 ps
clock trees and repair         +2.1 ps       +14.8 ps
global route and repair        +14.4 ps      +10.1 ps
hold ECO, finish               +16.2 ps      +14.3 ps
============================== ============= ================================================

The clock tree reports registers at 385.8 ps (release 345.9 ps), ``aclk`` at 401.8 ps after 9 delay
buffers, and the 32 macros at 342.5 ps (338.1 to 354.8) after 2 delay buffers against a target of
345.8 ps. The scan-enable tree has 3,414 buffers for 25,670 loads, and the 17 chains hold 1,577 or
1,578 flops on ``clk`` and 173 on ``aclk``. The final layout has 129,364 cells (RVT 80.9%, LVT
11.8%, SLVT 7.4%) at 70% utilization.

Slew of a hold buffer
---------------------

Sign-off's slack and electrical checks on this layout (run so4-slack1) passed slack with setup
+24.7 ps at SS and hold +13.5 ps at FF, and failed electrical on one pin::

    fail slew/func/SS: 1 pins over; worst hold20421/Y 0.3669 ns (at most 0.32)

``hold20421`` is a BUFx2 that hold repair put between a driver and six macro pins of the east
field. Hold repair works at the fast corner, where the same pin reads 159 ps, so no stage saw the
slow corner's figure. The next largest slew of a hold buffer at FF is 84 ps here and 49.5 ps in the
release. The ECO now gives every hold buffer above 120 ps at FF (about 280 ps at SS, by the ratio
of 2.3 seen on this pin) the next larger size on the routed wires, routes its nets again, and
repairs hold once more only on a miss, since each repair also pads endpoints that already meet
hold. Here it swapped that one buffer for a BUFx3 and routed two nets again::

    eco: hold20421 BUFx2 drives 159 ps at FF, now BUFx3
    eco slew: 1 new or resized cells, 2 nets routed again
    eco after: hold fast 14.3, shift_fast 14.3; setup fast 193.7

The release's ECO database came out byte for byte as before. Slack and electrical then passed on the
derivative (run so4-slack2, setup +24.7 ps, hold +13.5 ps).

================================ ============= =============
Figure                           so4-slack1    so4-slack2
================================ ============= =============
Setup slack, SS (sign-off)       +24.7 ps      +24.7 ps
Hold slack, FF (sign-off)        +13.5 ps      +13.5 ps
Slew over the limit              1 pin         none
================================ ============= =============

Hand-off views
--------------

``make LEVEL=dunnock_pwl4 handoff`` first failed two of its own checks, both on the safe side. The
slow model's hold figure of ``east_ready`` was 6.35 ps below flat timing (3.50 ps at FF), where
the constraint table is interpolated between slews whose worst endpoints differ, and the standalone
SDC read ``scan_out[9]`` 18.8 ps low at SS. That port's register shares most of its clock path with
the reference register, and a plain number for the port delay loses the credit for that common
path. The model check now allows 10 ps of pessimism and the SDC check the derate spread over the
insertion delay (40 ps), with optimism held at 2 ps and 0.05 ps as before. All four bad cases
still fail.

Clock crossings
---------------

``make LEVEL=dunnock_pwl4 clock-report`` then failed its crossing budget at SS::

    SS aclk mean insertion minus clk: 28.8 ps
    FAIL: clk/aclk crossing skew 33.0 ps within 30.0 ps

The tree stage adds delay buffers at the ``aclk`` port until the ``aclk`` registers' mean arrival
is within 6 ps of clk's. Each BUFx4 adds about 25 ps, so the chain ended 16 ps past clk (385.8 and
401.8 ps), and the extracted clk tree came out 22 ps faster than its estimate where ``aclk`` lost
9 ps. The chain now also stops once ``aclk`` is within half the delay of the last buffer added.
The derivative takes 8 buffers (376.3 ps against 385.8 ps at the tree stage), and its crossings
are 7.4 ps apart at SS and 6.4 ps at FF after routing. The release still takes 9 buffers.

Hold padding at the ECO
-----------------------

With the new tree, sign-off's slack check (run so4-slack3) still passed, but with setup +4.2 ps at
SS, and the router's final report read -0.3 ps, which ``make check-route`` fails. The worst path
ends on a reciprocal carry-save sum of lane 2 behind a hold buffer that the ECO had added::

    g_lane[2].u_lane.u_solver.u_recip._5724_/SN (FAx1_ASAP7_75t_R)     1.0908
    hold35887/Y (BUFx2_ASAP7_75t_R)                         0.0424    1.1332
    ... stage_sum[3][12]$_DFF_P_/D                                    slack 0.0042

The ECO sees the fast corner alone, and its hold repair also pads ends that already meet the 10 ps
margin (3,060 buffers here), so it can spend setup at SS that it cannot see. It now repairs only
the ends that miss the margin: 4 buffers on the derivative and 64 cells on the release, instead of
3,060 and 2,438.

=============================== ============ ============ ============ ============
Figure                          so4-slack2   so4-slack3   so4-slack4   release
=============================== ============ ============ ============ ============
aclk delay buffers              9            8            8            9
ECO hold repair                 all ends     all ends     misses only  misses only
Setup slack, SS (sign-off)      +24.7 ps     +4.2 ps      +25.9 ps     +25.7 ps
Hold slack, FF (sign-off)       +13.5 ps     +12.7 ps     +7.4 ps      +8.3 ps
Final report, setup SS          +16.2 ps     -0.3 ps      +19.3 ps     +20.2 ps
clk/aclk crossing skew, SS      33.0 ps      7.4 ps       7.4 ps       not rerun
=============================== ============ ============ ============ ============

The release column is the release's layout with the same scripts (run so1-slack1), whose hold
margin falls from +14.4 ps (signoff-4) to +8.3 ps since the ECO no longer pads. Both stay above the
4 to 6 ps by which hold inside a block can read worse in flat timing at the die.

This last layout is the one signed off in run signoff-5: 126,055 standard cells (SLVT 7.3%), 69.6%
utilization, no router violation. The run table lists the three layouts as layout-4, layout-4b and
layout-4c.
