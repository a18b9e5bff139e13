Dunnock-PWL integration notes
=============================

Dunnock-PWL is a hard block of the simulator die, placed eight times beside the
network-solution tiles. Each copy takes voltage beats from the network tile on
its west edge and sends results to the next network tile across a channel on its
east edge. The host reaches it over AXI4-Lite on the north edge. The block is
closed flat on ASAP7 for 1.15 GHz at the slow corner (SS, 0.63 V, 100 C) and
the fast corner (FF, 0.77 V, 0 C). Release 1.1 holds two levels of it, built
from one clean checkout of the release commit that the README names, and the
views below are written from each level's signed-off database by ``make
handoff`` (runs/signoff-13.rst).

A tile of four subsystems, as the die's description gives it, takes the
four-lane derivative ``dunnock_pwl4``, whose figures are in the section
Four-lane derivative at the end. The three-lane ``dunnock_pwl`` serves a tile of
three and leaves the fourth subsystem to be placed elsewhere. Both levels have
the same ports, budgets, clocks, resets and supply pins, each on an outline of
its own.

The release block has three solver lanes and 24 table macros. Its outline is frozen at
264.978 x 177.390 um (47,004 um2) with the core 1.08 um inside it on every
side. The specification (Floorplan) derives it from 62% starting utilization
of the frozen netlist, the floorplan stage draws these figures whatever
netlist it reads, and ``make check-floorplan`` holds the die to them. A new
netlist that fills the core outside 60% to 64% stops the floorplan stage, and
the outline would then have to be derived again with the die.

Routing over the block
----------------------

The die routes nothing over the block. The block's own signals run on M2 to M7
over the whole outline, and M8 and M9 carry its supply grid across the whole
area, so every layer is in use everywhere. The LEF obstructs M1 to M9 over the
outline, each layer less its own pins. The die reaches the signal pins on M4
(west and east edges) and M5 (north and south edges) from outside the outline,
and joins ``VDD`` and ``VSS`` only on the M9 straps, under the bumps given for
each level in its Power section.

Pin access
----------

``make handoff`` also routes the die's side of every signal pin, with the abstract
as the only view of the block (``flow/handoff_top.tcl``). The trial reads the
kit's technology and cell LEFs and the hand-off LEF, places the block unrotated
and fixed in a die 25.92 um larger on every side, and joins each signal pin by a
net of its own to a port at the nearest die edge. The ports are on M6 for the M4
pins and on M7 for the M5 pins, so the router must come down to the pin's layer
outside the outline and enter along the pin's track. The supplies are not
routed. Global and detailed routing use M2 to M7. The trial passes when the
global route has no overflow, the detailed route has no violation, and every
pin is joined to its port by metal that overlaps no obstruction of the abstract.

The script checks the last condition itself, because the router takes an
obstruction over a pin for the pin's own metal and wires into it without a
violation. With M4 obstructed over the whole outline, as the abstract writer
leaves it, the router still reports no violation, and the trial fails on the
517 west and east pins, each reached only across the obstruction (``make
handoff-top-bad``).

Run handoff-3 gave the following on the hand-off LEF of each level, with 4
threads. The run time is that of the trial script, reading the LEFs included.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Level
     - West, M4
     - East, M4
     - North, M5
     - South, M5
     - Overflow
     - Violations
     - Run time
   * - ``dunnock_pwl``
     - 259 of 259
     - 258 of 258
     - 124 of 124
     - 37 of 37
     - 0
     - 0
     - 0.7 s
   * - ``dunnock_pwl4``
     - 259 of 259
     - 258 of 258
     - 124 of 124
     - 37 of 37
     - 0
     - 0
     - 0.8 s

At both levels the router drops from the port to M4 or M5 next to the die edge
and runs the rest of the way on the pin's layer, with about 17,600 um of wire
(12,900 on M4, 4,000 on M5 and the rest on M6 and M7) and 1,368 vias. The
same script in OpenROAD's own router, run once by hand on the derivative, gave
the same counts in 224 s, and that router, too, wired into the covered pins
without a violation.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the routed
database of ``make pnr``, with a README that lists them. The models and the
netlist come from ``5_final.odb``, and the SPEF from ``final.def``, which the
finishing step writes from the same database.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - File
     - Contents
     - Made by
   * - ``dunnock_pwl.gds``
     - layout of the block with the kit's cells merged in. The kit gives the
       table macro no layout, so the die's merge must supply the memory's
       layout.
     - the finishing step, copied
   * - ``dunnock_pwl.lef``
     - abstract with the outline, signal pins on M4 and M5, ``VDD`` and ``VSS``
       pins on the M9 straps, and obstructions on M1 to M9 less the pins
     - ``flow/handoff.tcl``
   * - ``dunnock_pwl_slow.lib``, ``dunnock_pwl_fast.lib``
     - timing model of the ``func`` mode at SS and at FF, every arc with the
       sign-off derates (0.95 early, 1.05 late)
     - ``flow/handoff.tcl``, one session a corner
   * - ``dunnock_pwl_slow.spef``, ``dunnock_pwl_fast.spef``
     - parasitics of the routed layout for the slow and the fast corner. They
       hold the same extraction, because the kit has one set of extraction
       rules. Read each with the model and netlist of its own corner.
     - ``flow/handoff_spef.tcl``
   * - ``dunnock_pwl.v``
     - final netlist with the scan chains stitched, physical-only cells left out
     - ``flow/handoff.tcl``
   * - ``func_slow.sdc``, ``func_fast.sdc``, ``shift_slow.sdc``, ``shift_fast.sdc``
     - constraints of each mode at each corner that stand alone. Every port
       delay is a number against its clock that holds the clock arrival which
       the budget counts from at that corner, as OpenSTA applies it.
     - ``scripts/handoff_sdc.tcl``
   * - ``cell_list.tcl``, ``approved.txt``
     - builds the approved cell list and dont-use list from the installed
       Liberty files and checks a netlist against it, and the list it wrote
       for this build
     - copies

Each view is checked as it is written, and ``make handoff`` stops on a miss.
Every port of each model is timed in a wrapper against the flat timing of the
routed block at its corner, setup and hold. A model figure may be at most 2 ps
above the flat one, which is about twice the table interpolation error seen on
the release (0.91 ps at SS, 0.51 ps at FF) and far below the 24 to 30 ps that a
missing derate gives. It may be up to 10 ps below it, because a constraint
table interpolated between slews whose worst endpoints differ reads high: the
hold figure of ``east_ready`` on ``dunnock_pwl4`` is 6.4 ps pessimistic at SS.

Each SDC is written in OpenSTA, which the die and the sign-off time the block in,
on the hand-off netlist and the SPEF of its corner. The block's own constraints give
every port budget against the clock pin of the register nearest the mean clock
arrival (``at_mean_arrival``). OpenSTA counts such a budget from that pin's late
arrival in setup checks and from its early arrival in hold checks, on inputs and
outputs alike, and gives it no common clock path credit. The writer keeps the
register that the block's constraints picked in that session and puts the same
arrival into each number, and a comment in the SDC names the register and its
arrivals. At SS, for example, the release's ``clk`` budgets count from
``g_lane[1].u_lane.u_ctrl.result[196]$_DFF_P_/CLK``, which the clock reaches between
286.563 ps and 338.928 ps. The 390 ps east output budget then becomes
``set_output_delay -clock clk -max 51.072`` and its 0 ps hold budget ``-min -286.563``.
The sign-off holds the port budgets in OpenSTA's reading, so that is the reading the
SDCs keep.

The SDC is then timed in OpenSTA on the same views against the block's own
constraints, where no object may be unmatched and no port's setup or hold slack may
differ by more than 0.05 ps either way. On the current layouts of both levels every
port agrees within 0.001 ps in both modes and at both corners (run handoff-5), so a
die that times the block in OpenSTA needs no margin for the SDCs. Writing the four
SDCs takes two to four minutes a level and the comparison about two more, with the
modes and corners side by side in one thread each.

The router's timer reads a budget with a reference register in its own way. It
counts an output budget from the early arrival for setup and from the late one for
hold, and gives back the credit for the clock path that the launching register shares
with the reference register. It also picks another reference register, because its
arrivals at a pin differ from OpenSTA's by about 0.1 ps and the registers next to the
mean differ by a few picoseconds. Read there, the SDC gives an output more slack than
the block's own constraints by the early-to-late spread of the reference register's
clock path below the branch it shares with the launching register, give or take the
difference between the two timers' reference arrivals. An input moves either way by
that difference alone. The check in
the router's timer holds every port to these two causes within 0.05 ps: an input's gap
must equal the difference of the reference arrivals, and an output's must lie between
its figures for full credit and for none. The largest gaps on the current layouts are
as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 16 16 16

   * - Level
     - Mode
     - Corner
     - Inputs, optimistic (ps)
     - Inputs, pessimistic (ps)
     - Outputs, optimistic (ps)
     - Outputs, pessimistic (ps)
   * - ``dunnock_pwl``
     - func
     - SS
     - 0.898
     - 0.038
     - 39.942
     - 0.000
   * - ``dunnock_pwl``
     - func
     - FF
     - 0.004
     - 0.879
     - 22.814
     - 0.000
   * - ``dunnock_pwl``
     - shift
     - SS
     - 3.429
     - 0.038
     - 40.158
     - 0.000
   * - ``dunnock_pwl``
     - shift
     - FF
     - 1.134
     - 0.297
     - 22.232
     - 0.000
   * - ``dunnock_pwl4``
     - func
     - SS
     - 0.931
     - 0.187
     - 41.896
     - 0.000
   * - ``dunnock_pwl4``
     - func
     - FF
     - 0.410
     - 0.011
     - 23.396
     - 0.410
   * - ``dunnock_pwl4``
     - shift
     - SS
     - 3.396
     - 0.719
     - 43.380
     - 0.000
   * - ``dunnock_pwl4``
     - shift
     - FF
     - 2.161
     - 0.707
     - 24.469
     - 2.161

A die that times the block in the router's timer, or in any timer that gives a budget
with a reference pin common clock path credit, therefore reads these SDCs as more
optimistic than the block's own budgets there. It should add 44 ps of margin to the
block's outputs and 4 ps to its inputs at SS, and 25 ps and 3 ps at FF. For a new
layout the check prints the widest gap that its reference arrivals allow, which bounds
the output figure (55.4 ps at SS and 30.7 ps at FF on the current layouts).

The LEF is compared with the DEF, the GDS and the power feed points: outline, pin
names, directions, layers, edges and shapes, and the supply straps. The GDS
carries a ``VDD`` or ``VSS`` pin shape (M9 pin layer, 90/251) with a label
(90/2) on every M9 strap, and the check holds each one to a LEF supply pin, so
the die can run its own LVS against the block.

The Liberty models are written one corner at a time, from constraints without
the ports' driving cells. A model written with the driving cell counts its delay
into each arc, and one written with several corners loaded carries the slow
clock to output into the fast view, which hides hold problems at the top.

Clocks
------

``clk`` (1.15 GHz) enters at the middle of the south edge and ``aclk`` (575 MHz)
on the north edge. ``aclk`` must come from the die's clock generator rising with
every other rising edge of ``clk``. Either parity of ``clk`` edge will do, but
the phase must not change while the block runs, or both resets must be applied
afterwards.

The largest skew allowed between the ``clk`` and ``aclk`` pins is 30 ps. Paths
between the two clocks are single-cycle paths at the core period with hold
checked at the same edge, and the block's constraints add this 30 ps of
uncertainty to them. The block builds its ``aclk`` tree to the insertion delay of
``clk``, so any skew at the pins adds straight onto those paths. More than 30 ps
would break hold or setup that the block's timing reports as met.

The clock insertion delay of each pin is in the Liberty model. The port budgets
are measured from the clock edge at the block's clock pins, so the die's tree
must deliver ``clk`` to the block and to its two network tiles with a skew that
the neighbours' budgets can absorb. The insertion delays of the routed block,
from ``make clock-report`` on the layout of release 1.1 (run signoff-18), are as
follows.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock pins reached
     - SS insertion (ps)
     - FF insertion (ps)
     - Skew SS / FF (ps)
   * - ``clk``, 19,099 registers
     - 326.1 to 351.7
     - 192.9 to 212.8
     - 25.6 / 19.9
   * - ``aclk``, 175 registers
     - 347.7 to 352.2
     - 204.0 to 207.6
     - 4.5 / 3.6
   * - ``clk``, 24 table macros
     - 268.7 to 287.0
     - 168.5 to 178.7
     - 18.3 / 10.2

The macros are clocked ahead of the registers (61.0 ps at SS, 27.8 ps at FF),
which gives their read data more time to the registers. Between the two clocks the worst
register pair inside the block differs by 13.3 ps at SS and 4.1 ps at FF, which
leaves the rest of the 30 ps allowance to the die's tree.

Port budgets
------------

The interface document gives the external delay of each port. The neighbours
must meet it as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Ports
     - Neighbour
     - What the neighbour must meet
   * - ``west_*``
     - network tile, abutting
     - launch ``west_data``, ``west_valid`` and ``west_strobe`` so that they
       reach the pins within 305 ps of the ``clk`` edge, and capture
       ``west_ready`` with at most 305 ps of wire, logic and setup. The pins
       are loaded with 5 fF.
   * - ``east_*``
     - next network tile, across a channel
     - the same with 390 ps, including the channel's wires. The pins are loaded
       with 20 fF.
   * - ``axi_*``
     - host interconnect
     - the same with 870 ps of the ``aclk`` period. The pins are loaded with
       10 fF.
   * - other ports
     - die's reset and test control
     - half a period of their clock, driven as by a ``BUFx2_ASAP7_75t_R`` and
       loaded with 10 fF

The minimum external delay is 0, so any hold margin at the pins comes from the
neighbours' paths. Each output has a port buffer.

Resets
------

``rst_n`` (south edge) and ``aresetn`` (north edge) are active low and may be
asserted and released asynchronously, each alone or both, in any order. Each is
synchronized inside. Hold each low for at least eight cycles of its own clock,
with both clocks running, because the registers reset synchronously.

A core reset stops the steps, keeps the tables and makes the AXI target answer
SLVERR to what it cuts off. An AXI reset clears only the target while the core
keeps stepping. The interface document gives the ports' behaviour edge by edge.

At power-up we expect both resets low with the clocks running, then the host
loads the configuration and segment tables in use over AXI before the network
tile sends its first strobe. The macro contents are undefined until then.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``scan_en``
     - 1 in ``shift``, held at 0 in ``func``
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains on ``clk``
   * - ``scan_in[16]``, ``scan_out[16]``
     - one chain on ``aclk``

In ``shift`` the tester drives ``clk`` and ``aclk`` at 100 MHz. The scan ports
are on the middle of the south edge. No chain crosses a clock domain and the
block has no lockup latches, because the cell list has no latches. If the die
joins the ``aclk`` chain to a ``clk`` chain, it must add a lockup element
between them. The synchronizer stages are not in any chain. The ``clk`` chains
hold 1,193 or 1,194 flops each and the ``aclk`` chain 173, so a load takes
about 12 us at 100 MHz. The netlist handed over is the reference for the
order.

``scan_en`` enters next to the scan ports and drives a buffer tree of seven
levels to the 19,270 scan flops and the 190 clock-gate test enables. A change
at the pin needs 350.1 ps at SS and 188.4 ps at FF before the next ``clk``
edge at the pin, with the tree, the clock latency and the setup of every flop
and gate counted. Its worst slew is 117.5 ps (``make scan-enable-report`` on
the signed-off layout). The tester must allow at least 1 ns between the last
shift edge and the capture edge after ``scan_en`` falls, and between the
capture edge and the first shift edge after it rises. That leaves room for the
die's own path to the pin. Shift itself is timed by the ``shift`` mode at
100 MHz.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on its M9 straps
(1.5 um wide, a pair every 5 um). The die feeds each rail from bumps on a 40 um
pitch over the block, and the block's sign-off feed points are the M9 straps
under those bumps. For ``dunnock_pwl`` the layout flow assumes 16 um bumps
centred as below, from the lower-left corner of the outline, with i from 0 to 6
and j from 0 to 3.
The die's bump map must match them, or the block's drop must be analysed again.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - x (um)
     - y (um)
   * - ``VDD``
     - 4.58 + 40i
     - 38.70 + 40j
   * - ``VSS``
     - 22.08 + 40i
     - 18.70 + 40j

The block's static drop, from those feed points to any cell or macro pin, is
held within 3% of the supply on each rail. The block uses the whole 3% of the
block requirements as its own share. The drop in the bumps, the package and any
die metal above the feed points adds to it, so the die's budget must be set with
the block's 3% on top. Sign-off measured 1.73% (12.1 mV) on the worse rail
(run signoff-14).

The power below is that of the workload run (every lane solving every step,
with traffic on both ports and AXI idle) on the routed layout. Sign-off measures
it at TT, and ``make power-corners`` applies the same switching activity at SS
and FF. The macros are counted at their model's typical figure at every corner,
plus the 5 mW each that the sign-off configuration adds as an estimate for the
abstract model, so only the standard-cell part changes with the corner.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Standard cells (mW)
     - of it leakage (mW)
     - Macros (mW, estimate)
     - Total (mW)
   * - TT, 0.7 V, 25 C
     - 24.1
     - 0.12
     - 197.4
     - 221.5 (sign-off)
   * - SS, 0.63 V, 100 C
     - 20.1
     - 0.88
     - 197.4
     - 217.5
   * - FF, 0.77 V, 0 C
     - 31.1
     - 0.08
     - 197.4
     - 228.5

Glitch power is left out, because the activity comes from a simulation
without cell delays. For the die's power plan the FF row is the highest and the
SS row carries the most leakage.

SRAM model
----------

The 24 table macros are ``fakeram_256x64``, an abstract model. Its Liberty is
typical only and is used at all corners (218 ps clock to output, 50 ps setup and
hold), its LEF obstructs M1 to M4, and it has no layout. Each macro's power is
taken as its model's figure plus 5 mW. The figures that depend on the macros
are therefore estimates:

- the timing of paths into and out of the macros at both corners. The worst
  macro read has +257.6 ps of setup slack with the sign-off derates on the
  model and the worst write +149.1 ps (runs/paths-1.rst), so these paths are
  not the ones that set the block's margin;
- the arcs of the Liberty model that pass through the macros;
- 197 mW of the 221 mW of workload power, and so most of the static drop;
- the GDS, which holds no layout for the macros.

When a real memory replaces the model, the block is closed and signed off
again with the memory's views.

Four-lane derivative
--------------------

``dunnock_pwl4`` is the same block with four solver lanes and 32 table macros,
so a tile resolves the four subsystems of the die's description. Its GDS top
cell, LEF macro and Liberty cells are named ``dunnock_pwl4``, and ``make
LEVEL=dunnock_pwl4 handoff`` writes its views into ``build/dunnock_pwl4/handoff/``
with the same checks as above (run handoff-6). The figures below come from run
signoff-13 and the project's checks on the same layout. Everything not listed
here (ports, port budgets, clocks and their phase, resets, scan ports, the
supply pins on the M9 straps, the SRAM model) is as for the release level.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is 305.802 x 203.850 um (62,337.7 um2), with the core 1.08 um
inside it on every side (747 rows by 5,623 sites), derived in the
specification (Four-lane derivative) from 62% starting utilization. ``make
LEVEL=dunnock_pwl4 check-floorplan`` holds the die to it, and the
derivative's locked limits carry its die area as a goal.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - Edge
     - Pins
     - Layer
     - Placement
   * - west
     - 259 (``west_data``, ``west_valid``, ``west_strobe``, ``west_ready``)
     - M4
     - 0.7 to 203.8 um from the south edge, 0.78 um apart
   * - east
     - 258 (``east_*``)
     - M4
     - 1.8 to 164.4 um, 0.63 um apart
   * - north
     - 124 (``axi_*``, ``aclk``, ``aresetn``)
     - M5
     - across the whole edge, 2.48 um apart
   * - south
     - 37 (``clk``, ``rst_n``, ``scan_*``)
     - M5
     - 133.3 to 172.9 um from the west edge, around the middle

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock pins reached
     - SS insertion (ps)
     - FF insertion (ps)
     - Skew SS / FF (ps)
   * - ``clk``, 25,246 registers
     - 348.4 to 376.0
     - 206.3 to 228.2
     - 27.6 / 21.8
   * - ``aclk``, 175 registers
     - 364.4 to 368.7
     - 211.5 to 215.0
     - 4.3 / 3.5
   * - ``clk``, 32 table macros
     - 298.2 to 313.5
     - 185.4 to 195.5
     - 15.3 / 10.1

The insertion delay is about 25 ps longer than the release's at SS, because
the die is wider and ``clk`` reaches 32% more registers. The worst register
pair between the two clocks differs by 7.4 ps at SS and 6.4 ps at FF, which
leaves 22 ps of the 30 ps allowance to the die's tree. The scan enable settles
in 435.4 ps at SS and 231.7 ps at FF, within the 1 ns that the tester is given.

Power
~~~~~

The layout flow assumes 16 um bumps centred as below, from the lower-left
corner of the 305.802 x 203.850 um outline, with i from 0 to 7 and j from 0 to
4, 40 bumps a rail (specification, Four-lane derivative, Power grid and feed
points). The die's bump map must match them, or the block's drop must be
analysed again.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - x (um)
     - y (um)
   * - ``VDD``
     - 24.58 + 40i
     - 11.93 + 40j
   * - ``VSS``
     - 2.08 + 40i
     - 31.93 + 40j

The sign-off feed points are the M9 straps under them: 437 for ``VDD`` and 460
for ``VSS`` (``signoff/dunnock_pwl4.sources.toml``). Sign-off measured a static
drop of 1.41% on ``VDD`` and 1.58% (11.0 mV) on ``VSS``.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Standard cells (mW)
     - of it leakage (mW)
     - Macros (mW, estimate)
     - Total (mW)
   * - TT, 0.7 V, 25 C
     - 32.3
     - 0.15
     - 263.3
     - 295.7 (sign-off)
   * - SS, 0.63 V, 100 C
     - 26.9
     - 1.14
     - 263.3
     - 290.2
   * - FF, 0.77 V, 0 C
     - 41.9
     - 0.09
     - 263.3
     - 305.2

As for the release, the macros are counted at their model's figure (103.0 mW
for 32) plus the 5 mW each of the sign-off configuration at every corner, and
glitch power is left out.


Release 1.2
-----------

The die should take ``dunnock_pwl4_eco1``, the four-lane block with functional ECO 1
(specification, Functional ECO 1). Its module, GDS top cell, LEF macro and Liberty cell
keep the name ``dunnock_pwl4``, so it replaces the derivative in place. ``make
LEVEL=dunnock_pwl4_eco1 handoff`` writes its views into
``build/dunnock_pwl4_eco1/handoff/`` with the checks above, and compares its LEF and
Liberty with the derivative's (run handoff-7). Everything not listed here is as for the
derivative.

What changes for the die
~~~~~~~~~~~~~~~~~~~~~~~~

* **Registers.** ``NOT_CONVERGED_COUNT`` at 0x020 and the ``STATUS`` NOT_CONVERGED bits
  16 + L (interface, Registers). ``ID`` is unchanged, and firmware tells release 1.2 by a
  read of 0x020, which answers SLVERR at release 1.1.
* **LEF.** Identical to the derivative's line for line, its header comment aside, so the
  die's floorplan, pin access and power connection stand.
* **Views to replace.** The GDS, both Liberty models, both SPEF files, the netlist and the
  four standalone SDCs. The cell-list script and its list are unchanged.
* **Scan.** The 38 new flops joined chains 13 and 14, which now hold 1,579 and 1,615
  flops, so a pattern loads in 1,615 shift cycles (16.2 us at 100 MHz). The ports and the
  other chains are unchanged.
* **Power.** The workload power at TT is 295.8 mW against 295.7 mW, an estimate as before.
  The grid and its feed points are the derivative's.

Liberty arcs that moved
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/handoff_compare.py`` compares each table of the two models at the grid points
that both share. At SS 1,015 of 3,676 tables on 255 pins moved by more than 0.5 ps, and at
FF 79 tables on 24 pins. The largest changes by port group (run handoff-7):

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Pins
     - Arc
     - SS (ps)
     - FF (ps)
   * - ``clk``
     - longest clock tree path
     - +14.5
     - +1.9
   * - ``clk``
     - minimum pulse width
     - +0.6
     - +11.1
   * - ``east_data`` (worst ``[144]``)
     - clock to output
     - +13.5
     - +6.0
   * - ``east_valid``
     - clock to output
     - +11.4
     - +6.3
   * - ``east_ready``
     - hold, setup
     - +9.4, +3.1
     - +4.4, +1.7
   * - ``aclk``
     - minimum period
     - +6.2
     - +2.6
   * - ``scan_out`` (worst ``[13]``)
     - clock to output
     - +4.0
     - +2.7
   * - ``west_strobe``, ``west_ready``
     - setup, clock to output
     - +1.3
     - +0.8
   * - every other input and output
     - all
     - under 0.2
     - under 0.1

The longest clock path grew because new flops hang on two leaf buffers that the ECO
added (runs/eco-1.rst). The east outputs moved although their cells and wires are the
derivative's: the extraction gives their nets and the east register's clock branch up to
1.2 fF more coupling to wires that the ECO routed beside them. At SS the output of
``beat_register[144]`` carries 10.8 fF against 9.6 fF, and its arrival at ``east_data[144]``
moves from 615.1 to 626.1 ps in the router's timer. Sign-off timed the block's own port budgets on the ECO
layout and passed them (run signoff-19), so the east budget of 390 ps still holds inside
the block. A die that was timed with the derivative's views must be timed again with
these. Later east outputs take up to 13.5 ps of the channel's setup at SS and give its
hold up to 6.0 ps more at FF.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock pins reached
     - SS insertion (ps)
     - FF insertion (ps)
     - Skew SS / FF (ps)
   * - ``clk``, 25,284 registers
     - 348.5 to 390.5
     - 206.3 to 230.1
     - 42.0 / 23.8
   * - ``aclk``, 175 registers
     - 364.4 to 368.7
     - 211.5 to 215.0
     - 4.3 / 3.5
   * - ``clk``, 32 table macros
     - 298.2 to 313.5
     - 185.4 to 195.5
     - 15.3 / 10.1

The worst register pair between the two clocks differs by 6.7 ps at SS and 6.3 ps at FF,
within the 30 ps allowance (make clock-report, signoff-19).

Release 1.3
-----------

A die whose network tiles run at 1.2 GHz takes the speed grade ``dunnock_pwl4_f1200``
(specification, 1.2 GHz speed grade) in the place of ``dunnock_pwl4_eco1``. Its function,
registers and module name ``dunnock_pwl4`` are release 1.2's, and its outline, pins, pin
order and M8/M9 grid are release 1.2's too, so the die's floorplan stands and only the
timing views change. ``make LEVEL=dunnock_pwl4_f1200 handoff`` writes its views into
``build/dunnock_pwl4_f1200/handoff/`` with the checks above, and compares its LEF and
Liberty with release 1.2's (run handoff-8). A die at 1.15 GHz keeps release 1.2.

What changes for the die
~~~~~~~~~~~~~~~~~~~~~~~~

* **Clocks.** ``clk`` at 1.2 GHz (833.333 ps) and ``aclk`` at 600 MHz (1,666.667 ps),
  ``aclk`` still rising with every other ``clk`` rise. The uncertainties, the 30 ps
  allowed between the two clock pins and the port budgets in picoseconds are as before.
* **Step.** The 1 us step is 1,200 core cycles. The results still leave 1,150 cycles after
  the strobe (958 ns), so the network tile has 50 more cycles of the step for its own
  solution.
* **Standalone SDCs.** The four SDCs are written at 833.333 ps and 1,666.667 ps. Their
  scan and ``rst_n`` budgets are half a core period (416.667 ps) and those of
  ``scan_in[16]``, ``scan_out[16]`` and ``aresetn`` half an AXI period, and each port
  delay holds the grade's own clock arrivals.
* **LEF.** Identical to release 1.2's line for line, its header comment aside.
* **Views to replace.** The GDS, both Liberty models, both SPEF files, the netlist and
  the four SDCs. The cell-list script and its list are unchanged.
* **Scan.** The chains are stitched anew. The 16 ``clk`` chains hold 1,580 or 1,581
  flops and the ``aclk`` chain 173, so a pattern loads in 1,581 shift cycles (15.8 us at
  100 MHz), against 1,615 in release 1.2.
* **Firmware.** ``ID`` reads 0x50574C04 as in release 1.2, since the function is the
  same, so firmware can't tell the grade from release 1.2 by its registers.

Port timing that moved
~~~~~~~~~~~~~~~~~~~~~~

The grade is a new layout, so every port's path changed. The table gives, by port
group, how the block's own part of each path moved against release 1.2, from the flat
timing of each level's hand-off check with no external delay. For inputs and outputs it
is the path from the clock to the pin or from the pin to the register (positive: longer),
and the hold column is the change of the hold slack with no external delay.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Ports
     - Path at SS (ps)
     - Hold at SS (ps)
     - Path at FF (ps)
     - Hold at FF (ps)
   * - ``east_data``
     - -96.6 to +49.6
     - -75.4 to +52.5
     - -23.0 to +57.5
     - -21.5 to +54.8
   * - ``east_valid``
     - -22.0
     - +19.7
     - -1.2
     - +24.0
   * - ``east_ready``
     - -2.0
     - +42.7
     - +0.8
     - +12.5
   * - ``west_data``
     - -173.4 to +141.4
     - -139.1 to +115.3
     - -73.7 to +62.1
     - -59.4 to +56.5
   * - ``west_valid``, ``west_strobe``
     - +38.0, +28.3
     - +21.4, +57.0
     - +23.2, -4.2
     - +11.8, +18.5
   * - ``west_ready``
     - -29.6
     - -42.6
     - +17.7
     - +10.7
   * - AXI inputs
     - -58.9 to +196.4
     - -50.6 to +171.9
     - -24.4 to +92.6
     - -21.4 to +85.7
   * - AXI outputs
     - -65.7 to +26.3
     - -88.6 to +43.7
     - -11.1 to +26.6
     - -23.3 to +30.2
   * - ``rst_n``, ``aresetn``
     - +30.7, +8.6
     - not timed
     - +4.7, +1.4
     - not timed

Sign-off timed the grade's port budgets on its own layout and passed them (run
signoff-22). The Liberty tables moved on every pin, by up to 397 ps in the output
transition tables of ``east_data`` at the largest loads of their grid at SS. The grade
keeps ``BUFx3_ASAP7_75t_SL`` port buffers, where release 1.2's repair had sized many
down to ``BUFx2``, so its outputs switch faster at large loads. A die that was timed with
release 1.2's views must be timed again with the grade's.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock pins reached
     - SS insertion (ps)
     - FF insertion (ps)
     - Skew SS / FF (ps)
   * - ``clk``, 25,284 registers
     - 328.3 to 351.4
     - 208.5 to 225.4
     - 23.1 / 16.9
   * - ``aclk``, 175 registers
     - 352.8 to 355.9
     - 212.4 to 217.2
     - 3.1 / 4.7
   * - ``clk``, 32 table macros
     - 277.9 to 291.9
     - 174.1 to 184.2
     - 14.0 / 10.1

The register trees are built of SLVT buffers, so the insertion delay is shorter than
release 1.2's. The worst register pair between the two clocks differs by 21.2 ps at SS and
8.1 ps at FF, within the 30 ps allowance (make clock-report, signoff-22).
