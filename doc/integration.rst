Dunnock-PWL integration notes
=============================

Dunnock-PWL is a hard block of the simulator die, placed eight times beside the
network-solution tiles. Each copy takes voltage beats from the network tile on
its west edge and sends results to the next network tile across a channel on its
east edge. The host reaches it over AXI4-Lite on the north edge. The block is
closed flat on ASAP7 for 1.15 GHz and is signed off at the slow corner (SS,
0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C). Until the run records
show a sign-off pass, the views are those of the best routed layout. Its signals
route on M1 to M7, and M8 and M9 carry its power, so the die routes nothing over
it.

The block has three solver lanes and 24 table macros. Its outline is 264.98 x
177.39 um, as the layout flow derives it in the specification (Floorplan), and
the LEF handed over is the reference.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - layout of the block with the kit's cells merged in. The kit gives the
       table macro no layout, so the die's merge must supply the memory's
       layout.
   * - LEF
     - abstract with the outline, signal pins on M4 and M5, supply pins on M9
       and obstructions on M1 to M9
   * - Liberty timing model
     - one file for each corner, for the ``func`` mode
   * - netlist
     - final Verilog with the scan chains stitched, physical-only cells left out
   * - SPEF
     - one file for each corner, from the routed layout
   * - SDC
     - one file for each mode (``func``, ``shift``)
   * - cell-list script
     - builds the approved cell list and dont-use list from the installed
       Liberty files, and checks a netlist against it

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
the neighbours' budgets can absorb.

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

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on its M9 straps
(1.5 um wide, a pair every 5 um). The die feeds each rail from bumps on a 40 um
pitch over the block, and the block's sign-off feed points are the M9 straps
under those bumps. The layout flow assumes 16 um bumps centred as below, from
the lower-left corner of the outline, with i from 0 to 6 and j from 0 to 3.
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
the block's 3% on top. The measured figure goes into the run records of the
routed layout.

SRAM model
----------

The 24 table macros are ``fakeram_256x64``, an abstract model. Its Liberty is
typical only and is used at all corners (218 ps clock to output, 50 ps setup and
hold), its LEF obstructs M1 to M4, and it has no layout. For IR analysis each
macro is taken as 5 mW. The figures that depend on the macros are therefore
estimates: the timing of paths into and out of the macros at both corners, the
arcs of the Liberty model that pass through them, the power, and the static
drop. When a real memory replaces the model, the block is closed and signed off
again with the memory's views.
