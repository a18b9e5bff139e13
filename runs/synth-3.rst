synth-3: first synthesis of the four-lane derivative
====================================================

The derivative ``dunnock_pwl4`` was synthesized from its generated top (``rtl/dunnock_pwl4.sv``, the
release top with ``LANES`` = 4) with the release's script and settings, then checked
(``make LEVEL=dunnock_pwl4 synth check-cells equiv synth-timing``). The netlist is proved equal to
the RTL in 39 s, passes the cell check with 5.3% SLVT cells, and holds 32 macros. Synthesis took 24 s
on 8 threads.

================== =========== =========== ================================================
Figure             release     synth-3     Note
================== =========== =========== ================================================
LANES              3           4
Cells              75,078      101,233     with macros, as synthesis counts them
Standard cells     75,054      101,201     ``make check-cells``
Registers          19,274      25,421
Area (um2)         28,212.4    37,553.1    cells and macros, Liberty
SLVT share         5.3%        5.3%
Setup WNS (ps)     +28.2       +57.6       OpenSTA, SS, ideal clocks, no wires
Hold WNS (ps)      -17.1       -15.3       west inputs at a minimum delay of 0
Estimate, clk      -155.9 ps   -127.2 ps   synthesis estimate with wires, before any repair
================== =========== =========== ================================================

The release column is the frozen release netlist, synthesized again from this commit and byte for
byte equal to it.

Count against the estimate
--------------------------

The requirements estimate about 20,000 instances a lane plus 6,000 shared, about 85,000 in all. The
derivative has 101,201 standard cells, 19% more. The release figures predict 98,144: four lanes of
23,090 (the release's mean) and 5,784 shared. The 3.1% excess splits as follows.

============== ========= ========= ==========================================================
Unit           release   synth-3   Note
============== ========= ========= ==========================================================
Each lane      23,090    23,415    mean; the reciprocal grows from 3,398 to 3,517
u_input        2,157     2,784     a fourth voltage bank of 402 cells, and wider lane select
u_regs         1,537     1,806     its counters grow although their RTL does not use LANES
u_output       788       801
u_axi          550       521
============== ========= ========= ==========================================================

Synthesis times each build as a whole, so units whose RTL is the same come out a few percent apart.
The count stays below the 110,000 synthesized cells that the sign-off fits on one level.

Outline
-------

The floorplan stage reads 15,538 um2 of cells and 22,472 um2 of macros (32 of 16.72 x 42 um) from the
LEF sizes, 38,010 um2 in all. At 62% the core needs 61,306 um2. With 1.08 um of inset on every side,
a 1.5:1 die of height h gives (1.5h - 2.16)(h - 2.16) = 61,306, so h = 203.97 um. Rounded to whole
rows (0.27 um) and sites (0.054 um), the core is 747 rows by 5,623 sites, 303.642 x 201.690 um, and
the die is 305.802 x 203.850 um (62,337.7 um2, 1.5001:1). The floorplan stage then reads 62.1%
utilization, and ``make LEVEL=dunnock_pwl4 check-floorplan`` holds both boxes.

Files of the derivative
-----------------------

The RTL units are the frozen ones. The derivative adds or changes these files, each for the reason
given.

================================== =====================================================================
File                               Reason
================================== =====================================================================
``rtl/dunnock_pwl4.sv``            the top under the name that the GDS, LEF and Liberty cell must carry,
                                   with ``LANES`` = 4; generated from ``rtl/dunnock_pwl.sv`` so that the
                                   two tops keep one body (``make derived-top``, ``check-derived-top``)
``scripts/derive_top.tcl``         the generator, which changes only the title, module name and default
``designs/dunnock_pwl4.json``      the derivative's design description, with the bench defines that
                                   select the four-lane top and vectors
``signoff/dunnock_pwl4.*``         its sign-off configuration, the copy of its locked limits and its feed
                                   points, written by the power grid stage
``tools/synth.tcl``, ``tools.mk``  the top's name from the make level, and build folders by level
``flow/floorplan.tcl``             the outline of each level
``scripts/check_floorplan.tcl``    each level's frozen die and core boxes
``Makefile``, ``flow/*.mk``        ``LEVEL``, which sets the top, ``LANES``, the design description and
                                   the build folder
================================== =====================================================================

The layout changes that the derivative's runs called for (the ECO's slew sizing and its repair of
misses only, the end of the ``aclk`` delay chain) apply to both levels and are recorded in
runs/layout-4.rst, the testbench changes in runs/bench-4.rst.
