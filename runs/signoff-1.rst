signoff-1: first whole sign-off
===============================

``make signoff`` rebuilt the block from the sources at commit 0ab9158 (synthesis, layout to GDS)
and ran the whole sign-off command on it in 49 minutes with four cores. Every design check passed:
function (design, bench, gate simulation, coverage, mutants), logic (size, structure, crossings,
equivalence), timing in both modes at the slow, typical and fast corners, layout (placement, macros,
grid, routing, power, drop) and the decks (drc, lvs). Two checks failed, neither on the design::

    FAIL  rtl     fail pending/registers: nothing fails under the pending row
                  dunnock_pwl:rtl:registers: remove the row
    ERROR record  error run: runs/signoff.csv has no row for dunnock_pwl: run once with --record

The pending row had been written for the reciprocal's stage bits, which the packed vectors of
commit 392cd4f cured, so the row was removed. The record check needs a recorded run, which is
signoff-2.

=========================== ============ =========================================
Figure                      Value        Note
=========================== ============ =========================================
Setup slack, func SS        +35.8 ps     TT +147.2 ps, FF +204.4 ps
Hold slack, func FF         +7.8 ps      SS +26.2 ps, TT +15.8 ps; shift the same
Setup slack, shift SS       +6,577 ps    100 MHz
Clock skew, latency         28.8 ps      345 ps insertion at SS, clock slew 27 ps
Port skew                   7.5 ps
Router violations           0            drc 0 own markers, 72,212 stock ones
Static drop                 1.73%        12.1 mV, at the workload's power
Power                       221.4 mW     of it 197.4 mW in the 24 macros (estimate)
Placed cells                89,689       synthesized 75,054
Utilization                 68.5%        62.0% at the floorplan
Coverage                    99.3% lines  97.8% branches
Mutants                     27 of 30     18 of 20 in control logic
Bench latency               1,150        min and max, step interval 1,150
=========================== ============ =========================================

The drop and the power rest on the abstract macro model (5 mW per macro added to its own view), so
they are estimates, and so are the paths into and out of the macros, whose Liberty is typical only.
The drc check ran on 98 of the die's 486 windows, as the command draws them.
