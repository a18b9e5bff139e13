grade-1: closing the 1.2 GHz speed grade
========================================

The speed grade ``dunnock_pwl4_f1200`` is release 1.2's function laid out anew at
833.333 ps (specification, 1.2 GHz speed grade). We first timed release 1.2's layout at
the grade's clocks, then laid the grade out four times, each time from its own synthesis
in the working tree with 8 threads. Each layout took about six minutes from the netlist to
the GDS. Each was judged by ``signoff run ... --only slack,electrical`` (about 8.5 minutes,
4 jobs) and by ``make worst-paths`` on that run's parasitics. Rounds 1 to 4 were saved
outside the build folder and timed from there, with a study configuration that differs
from ``signoff/dunnock_pwl4_f1200.toml`` only in the DEF it names. The worst-path summary
refuses such a DEF, because the sign-off report hashes only files inside the project, so
the class tables of those rounds come from the same sessions' endpoint lists.

Study: release 1.2 at 833.333 ps
--------------------------------

Release 1.2's routed DEF (sha256 c3b597a3...) with a configuration that gives the grade's
limits and clocks. The sign-off says::

    fail setup/func/SS: -0.010327 ns (at least 0), g_lane[2].u_lane.u_solver.u_fma.b_1[30]$_DFF_P_/QN
      to g_lane[2].u_lane.u_solver.u_fma.sum_2[30]$_DFF_P_/D; 35 of 53534 endpoints miss, by 0.09445 ns in all
    figures: period_ns=0.83333 setup_slack_ns=-0.010327 hold_slack_ns=0.007388

The worst-path lists of the same run give 39 endpoints below 0, 8 in the FMA and 31 in the
reciprocal (they count some endpoints that the sign-off's table leaves out). The port class
follows at +15.8 ps on ``rst_n``, and hold at FF is +7.4 ps on the AXI write data, since
hold does not depend on the period.

Rounds
------

Round 1. The patched RTL synthesized at 833.333 ps (101,624 cells, synthesis estimate -83.8
ps against -239.2 ps for the ECO's netlist at 869.565 ps) and laid out with the derivative's
flow. The arithmetic now meets the period, but ``rst_n`` misses by 23.7 ps. Its input delay
counts from the reference register's late clock arrival, so the tree's insertion delay
comes off the path's half period (design review G1), and this tree came out 29 ps later
than release 1.2's (415.2 ps in the tree builder's estimate against 385.8 ps for the
derivative). The pins were placed by the flow, and 566 of 678 differ from release 1.2's,
which the frozen table would refuse.

Round 2. Two changes: the pins copied from release 1.2 (``flow/pins_dunnock_pwl4.tcl``,
``make pin-table``), and SLVT buffers in the register trees (``flow/grade_f1200.tcl``). The
insertion estimate fell to 323.0 ps, ``rst_n`` went to +58.0 ps and setup to +31.2 ps. But
the timing-driven placer's repair took most input port buffers off (270 to 67 cells named
``input*``), and sign-off failed ``port_buffers`` on 29 ports (design review G2).

Round 3. The port buffers held through the placement stage. Setup +19.8 ps and hold
+8.0 ps, but a later repair took the buffer of ``west_valid`` off, and ``port_buffers``
failed on that port.

Round 4. The port buffers held from placement on, but for that of ``scan_en``, which the
scan enable tree replaces. Slack and electrical pass: setup +18.3 ps, hold +8.3 ps. This is
the flow of the release.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 14 12 12 24

   * - Round
     - Setup SS
     - Hold FF
     - ``rst_n``
     - Cells
     - SLVT
     - Electrical
   * - study
     - -10.3 ps
     - +7.4 ps
     - +15.8 ps
     - 126,427
     - 7.3%
     - not judged
   * - 1
     - -23.7 ps
     - +10.9 ps
     - -23.7 ps
     - 124,843
     - 12.4%
     - pass
   * - 2
     - +31.2 ps
     - +12.1 ps
     - +58.0 ps
     - 122,849
     - 12.9%
     - 29 ports without a buffer
   * - 3
     - +19.8 ps
     - +8.0 ps
     - not listed
     - 121,019
     - 11.1%
     - ``west_valid`` without a buffer
   * - 4
     - +18.3 ps
     - +8.3 ps
     - +18.6 ps
     - 121,093
     - 9.4%
     - pass

Setup and hold are the sign-off's figures. ``rst_n`` and the classes below come from the
worst-path lists, and the cells and SLVT share from each final DEF (standard cells only).

Worst endpoint by class
-----------------------

Setup at SS, mode ``func`` (ps):

=================== ======== ======== ======== ========
Class               study    round 1  round 2  round 4
=================== ======== ======== ======== ========
FMA                 -10.34   +25.22   +31.20   +22.42
reciprocal          -10.04   +26.35   +31.73   +18.22
port                +15.82   -22.26   +57.95   +18.55
breakpoint/re-solve +26.54   +54.68   +98.53   +45.56
=================== ======== ======== ======== ========

Hold at FF, mode ``func`` (ps):

=================== ======== ======== ======== ========
Class               study    round 1  round 2  round 4
=================== ======== ======== ======== ========
port                +7.36    +10.81   +12.12   +8.29
scan                +10.30   +12.25   +12.25   +11.46
reciprocal          +17.80   +15.90   +15.31   +14.60
FMA                 +19.16   +18.17   +17.79   +16.49
=================== ======== ======== ======== ========

The tree is not the same from round to round. Round 4's placement gave a tree of 360.1 ps
in the estimate against round 2's 323.0 ps, so ``rst_n`` keeps +18.6 ps rather than +58 ps.
The held port buffers can't be resized, and the worst hold end at FF is now an AXI address
input (``u_axi.write_address[19]``, +8.3 ps), which gets its hold buffers behind the port
buffer.

Not done
--------

No round changed the RTL, and no useful skew was tried. Round 3's class lists were not
written. The sign-off runs of these rounds judged slack and electrical only; the release
run judges the rest.
