Dunnock-PWL specification
=========================

Design
------

Dunnock-PWL resolves the switch states of the piecewise-linear subsystems in our
real-time power-electronics simulator. The simulator die carries eight of these
tiles beside its network-solution tiles. In each 1 us time step, the network
tile on the west side sends the open-circuit voltages of four six-port
subsystems and then a step strobe. Each subsystem goes to one solver lane.

A lane loads the 6x6 port impedance matrix of the subsystem's network
configuration, adds each port's present segment resistance on the diagonal and
solves for the six port currents by LU in FP32. It then checks each current
against the breakpoints of its port's segment. Ports that have left their
segment move one segment and the lane solves again, up to five solves in all.
The result of lane 0 leaves on the east port 1,150 core cycles after the
strobe, whatever the number of solves, and the other lanes follow on the next
cycles. The network tiles downstream therefore see a fixed latency.

The block is one flat sign-off level, ``dunnock_pwl``, on ASAP7 at 1.15 GHz
(SS, 0.63 V, 100 C). The top parameter ``LANES`` sets the number of lanes. It is
4, and may be set from 2 to 5 after the first synthesis to come nearest the
85,000 instances of the block requirements. We keep the block flat even though
the lanes are identical. At this size it fits one sign-off run, the input and
output units sit against the lanes without partition pins, and no budget has to
be split between levels.

The ports, beat formats, register map and the ordering rules seen at the pins
are given in the interface document.

Units
-----

The unit figures below are estimates. The first synthesis replaces them with
counts, and those counts set ``LANES``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 12 42

   * - Unit
     - Module
     - Count
     - Instances
     - Contents
   * - Input
     - ``pwl_input``
     - 1
     - 3,000
     - west port, strobe acceptance, step counter, a next and a current input
       bank for each lane
   * - Lane
     - ``pwl_lane``
     - LANES
     - 20,000
     - one subsystem, made of the five units below and eight macros
   * - Lane control
     - ``pwl_lane_ctrl``
     - in lane
     - 1,200
     - step sequence, solve count, re-solve turn, result register
   * - Matrix load
     - ``pwl_matrix_load``
     - in lane
     - 4,500
     - matrix macro reads, the 1,344-bit matrix register file and its read
       ports
   * - LU solver
     - ``pwl_lu_solver``
     - in lane
     - 10,000
     - operation schedule, one FMA pipeline (``pwl_fma``, about 6,000) and one
       reciprocal pipeline (``pwl_recip``, about 2,500)
   * - Segment state
     - ``pwl_segment_state``
     - in lane
     - 2,600
     - segment index of each port, its present entry (128 bits) and the
       resistance and offset of both neighbours (128 bits)
   * - Breakpoint check
     - ``pwl_breakpoint_check``
     - in lane
     - 1,000
     - twelve FP32 compares and the next-segment choice
   * - Output
     - ``pwl_output``
     - 1
     - 800
     - east port register and the beat sequencer
   * - AXI target
     - ``pwl_axi``
     - 1
     - 800
     - AXI4-Lite protocol on ``aclk``
   * - Registers
     - ``pwl_regs``
     - 1
     - 1,200
     - control, status, counters and the table access path into the lanes
   * - Wrappers
     - ``pwl_sram``, ``pwl_clock_gate``, ``pwl_sync``
     -
     -
     - table macro, integrated clock gate, two-flop synchronizer

With four lanes this comes to about 86,000 instances, 6,000 of them in the common
units. A lane may well come out nearer 21,500, mostly in the segment state.

The lane's result register doubles as its output buffer. It holds the currents,
segments, solve count, flags and the step number taken at the strobe, so the
output unit needs only the east port register and a sequencer.

Arithmetic
----------

All lanes compute bit for bit what the reference model computes. The rules
below fix each rounding.

Number format
~~~~~~~~~~~~~

Numbers are IEEE 754 binary32. A NaN produced by the block is always the
canonical NaN 0x7FC00000.

An input operand whose exponent field is 0 and whose fraction is not zero (a
subnormal) is read as a zero with its own sign. A result is first rounded to 24
significant bits, to nearest with ties to even, as if the exponent range were
unbounded. If the magnitude of the rounded value is below 2\ :sup:`-126`, the
result is a zero with the sign of the exact result. If it is 2\ :sup:`128` or
more, the result is an infinity with that sign.

Fused multiply-add
~~~~~~~~~~~~~~~~~~

``fma(a, b, c)`` is ``a*b + c`` with a single rounding and the flushing above.
The special cases are:

* A NaN operand gives the canonical NaN.
* An infinity times a zero gives the canonical NaN.
* An infinite product plus an infinity of the other sign gives the canonical NaN.
* Otherwise an infinite product or an infinite ``c`` gives that infinity.

When the exact sum is zero, its sign is that of the product and ``c`` if both
are zeros of the same sign, and +0 in all other cases. A nonzero exact sum that
rounds below 2\ :sup:`-126` is flushed to a zero with the sign of the exact sum.

The solver runs all its operations on the one FMA pipeline:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Operation
     - Issued as
     - Note
   * - multiply ``x*y``
     - ``fma(x, y, -0.0)``
     - keeps the sign of a zero product
   * - add ``x + y``
     - ``fma(x, 1.0, y)``
     -
   * - ``x - y*z``
     - ``fma(-y, z, x)``
     - the issuer flips the sign bit of ``y``

The pipeline has a latency of five cycles and takes one operation a cycle.

Reciprocal
~~~~~~~~~~

``recip(x)`` is applied to ``x`` after flushing:

* NaN gives the canonical NaN, an infinity gives a zero of its sign, and a zero
  gives an infinity of its sign.
* Otherwise let E be the biased exponent (1 to 254) and M the 24-bit significand
  with its hidden bit. If M is 2\ :sup:`23`, the result is exactly 1/x, with
  biased exponent 254 - E and fraction 0. Else q = floor(2\ :sup:`47` / M),
  which lies in [2\ :sup:`23`, 2\ :sup:`24`), and the result has biased
  exponent 253 - E and significand q.
* The result takes the sign of x. A result biased exponent of 0 or less gives a
  zero of that sign.

This is 1/\|x\| rounded toward zero to 24 bits, so it can differ from the
correctly rounded reciprocal in the last place. The pipeline has a latency of
eight cycles and takes one operation a cycle.

Solve
~~~~~

A solve uses the lane's input bank (voltages v\ :sub:`0..5` and configuration
c), the configuration's matrix Z (entry z\ :sub:`ij` at row i, column j), and
for each port i the entry of its present segment (lower, upper, r\ :sub:`i`,
off\ :sub:`i`). It is formed as::

    A[i][j] = z[i][j]                  for i != j
    A[i][i] = z[i][i] + r[i]           add
    b[i]    = fma(off[i], -1.0, v[i])  that is, v[i] - off[i]

Factorization and forward elimination run in place::

    for k = 0 to 5
        p = A[k][k]                    ERROR if NaN, infinite, zero or sign bit set
        d[k] = recip(p)
        for i = k+1 to 5
            l = A[i][k] * d[k]                          multiply
            for j = k+1 to 5
                A[i][j] = fma(-l, A[k][j], A[i][j])
            b[i] = fma(-l, b[k], b[i])

Back substitution runs by columns::

    for k = 5 down to 0
        x[k] = b[k] * d[k]                              multiply
        for i = 0 to k-1
            b[i] = fma(-A[i][k], x[k], b[i])

The currents x\ :sub:`0..5` are in amperes, positive into the port, so a device
on its segment obeys v = r·i + off. The updates of any one element happen in
exactly this order. Updates of different elements may be interleaved in any
way, which is what the schedule in ``pwl_lu_solver`` does to keep the FMA
pipeline full.

A solve also ends in ERROR if any v\ :sub:`i` or b\ :sub:`i` is NaN or infinite
at formation, or if any x\ :sub:`k` is NaN or infinite. A solve takes 12
formation operations, 106 elimination and substitution operations and six
reciprocals. We use LU without pivoting because Z plus a positive diagonal is
positive definite for a passive network.

Example
~~~~~~~

Take ports 0 and 1 of a system with z\ :sub:`00` = 2.5, z\ :sub:`01` =
z\ :sub:`10` = 1.0, z\ :sub:`11` = 2.5, r\ :sub:`0` = r\ :sub:`1` = 0.5,
v\ :sub:`0` = 1.0, off\ :sub:`0` = 0.25, v\ :sub:`1` = 2.0 and
off\ :sub:`1` = 0. The first pivot and the update of row 1 run as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Step
     - Operation
     - Result
   * - A\ :sub:`00`
     - ``fma(2.5, 1.0, 0.5)``
     - 3.0 (0x40400000)
   * - b\ :sub:`0`
     - ``fma(0.25, -1.0, 1.0)``
     - 0.75 (0x3F400000)
   * - d\ :sub:`0`
     - ``recip(3.0)``
     - 0x3EAAAAAA (M = 0xC00000, q = 0xAAAAAA, exponent 125)
   * - l
     - ``fma(1.0, d0, -0.0)``
     - 0x3EAAAAAA
   * - A\ :sub:`11`
     - ``fma(-l, 1.0, 3.0)``
     - 0x402AAAAB
   * - b\ :sub:`1`
     - ``fma(-l, 0.75, 2.0)``
     - 0x3FE00000 (1.75)

Note that d\ :sub:`0` is one unit in the last place below the correctly rounded
1/3 (0x3EAAAAAB). The exact value of 3.0 - d\ :sub:`0` lies three quarters of
the way between two binary32 neighbours, so A\ :sub:`11` rounds up, and the
exact 2.0 - 0.75·d\ :sub:`0` (1.75 plus one eighth of a unit) rounds to 1.75.

Segment loop and flags
----------------------

Port i is inside its segment when lower <= x\ :sub:`i` < upper, using IEEE
compares with table values flushed as above. After solve n (n = 1 to 5) the
breakpoint check looks at each port:

* If x < lower, the port wants to go down one segment. In segment 0 it is held
  instead.
* Else, if x >= upper, the port wants to go up one segment. In segment 31 it is
  held instead.

A NaN breakpoint never makes a compare true, so it never moves a port. If no
port wants to move, the step has converged and the loop ends. If some port wants
to move and n < 5, each such port moves one segment and solve n + 1 follows. A
held port alone never causes a re-solve. If some port wants to move after the
fifth solve, no port moves and the loop ends not converged.

Each lane ends its step with one result. Its flags are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Flag
     - Set when
   * - ERROR
     - a solve ended in ERROR (see Solve). The loop ends at that solve.
   * - STALE
     - the lane's next input bank held no beat at this step's strobe
   * - NOT_CONVERGED
     - a port still wanted to move after the fifth solve
   * - HELD
     - the check that ended the loop held a port at segment 0 or 31

HELD and NOT_CONVERGED describe the check that ended the loop, so both are clear
on an ERROR result. STALE does not depend on the solve.

Without ERROR, the result carries the currents of the last solve, the segments
that solve used and the number of solves done. With ERROR in solve n it carries
all currents +0, the segments as they stood at the strobe, and n as the solve
count. The lane's segment state is also put back to the strobe's values, so
one bad step does not carry into the next. Here "at the strobe" means after any
start-segment load that the strobe made.

Segment indices persist from step to step. After a core reset, and whenever the
host sets ``CONTROL.START_LOAD``, all ports of all lanes take their start
segment from the ``START_SEGMENT`` registers at the next accepted strobe, before
the first solve.

Memories and table layouts
--------------------------

Each lane has eight ``fakeram_256x64`` macros, 32 in all. The macro is 16.72 x
42.0 um, single port with no write mask. Its signal pins are all on one long
side on M4, and its supply pins are M4 stripes across it. Its Liberty is typical
only (218 ps clock to output, 50 ps setup and hold at all corners), so any
figure that passes through a macro is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 14 36 32

   * - Table
     - Macros
     - Word
     - Address
   * - Matrix
     - M0 to M5
     - z\ :sub:`r,2k` in bits 31:0, z\ :sub:`r,2k+1` in bits 63:32
     - 3c + r/2 for configuration c and row r, in macro k for even rows and
       3 + k for odd rows
   * - Segment
     - S0, S1
     - S0 holds lower (31:0) and upper (63:32), S1 holds resistance (31:0) and
       offset (63:32)
     - 32p + s for port p and segment s, the same in both macros

Breakpoints are in amperes, resistance in ohms and offset in volts. One read of
all six matrix macros at one address gives two rows, so a configuration loads in
three reads, and 64 configurations fill addresses 0 to 191. S0 and S1 are read
together as one 128-bit entry. Ports 0 to 5 fill addresses 0 to 191 of the
segment macros.

The matrix register file holds the 6x7 augmented matrix, 42 entries of 32 bits
(1,344 bits). The macros fill 36 of them and the formation step the six
right-hand sides. Factorization overwrites the file in place, so a re-solve
reloads the matrix from the macros. The reload of each row pair is issued as
soon as back substitution has used it.

The segment state keeps, for each port, the present entry and the resistance
and offset of both neighbours, which are read during the solve. A move then
needs no macro read before the next diagonal add. The new neighbours are read
during the following solve.

The host reaches the tables over the AXI target. Lane reads have priority on a
macro, and a host access takes the next free cycle.

Step timing
-----------

Edge s is the rising ``clk`` edge that samples ``west_strobe`` high and accepts
it as a strobe. Step cycle n is the clock period between edge s + n and edge
s + n + 1.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - When
     - Event
   * - edge s
     - strobe accepted, each lane's input bank taken, step number captured,
       ``START_LOAD`` sampled and cleared
   * - step cycle 0
     - lanes start, start segments loaded if requested
   * - step cycles 1 to 4
     - three matrix reads, reads of the present segment entries and their
       neighbours begin
   * - by step cycle 30
     - diagonals and right-hand sides of solve 1 formed
   * - about 160 cycles a solve
     - factorization, forward elimination, back substitution
   * - at most 8 cycles a re-solve
     - from the last current registered to the first factorization cycle
   * - by step cycle 900
     - final check done after at most five solves
   * - edge s + 1140
     - all lanes write their result registers, whatever the solve count or error
   * - edge s + 1149
     - the output pass starts and lane 0 is loaded into the east register
   * - edge s + 1150
     - earliest edge at which the next strobe is accepted
   * - edge s + 1150 + L
     - lane L's beat is accepted when ``east_ready`` is high

Five solves take about 30 + 5 x 160 + 4 x 8 = 862 cycles. The fixed result
write at s + 1140 therefore has at least 240 cycles of margin over the
900-cycle bound. The solver keeps its finished result in its registers until
that edge.

The re-solve turn is the one loop that cannot be pipelined. In turn cycle 0 the
last current is registered. In cycle 1 the six compares run on the registered
currents and the registered breakpoints of each port's present segment, and the
next segment is chosen. In cycle 2 the new first pivot's diagonal add is issued
with the neighbour's resistance that is already held, and the reciprocal of the
sum is issued by cycle 8, which is the first factorization cycle. The other five
diagonal adds and the six right-hand sides follow while the reciprocal runs.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Clock
     - Frequency
     - Period
     - Registers
   * - ``clk``
     - 1.15 GHz
     - 869.565 ps
     - lanes, input, output, registers and all SRAM macros
   * - ``aclk``
     - 575 MHz
     - 1,739.13 ps
     - AXI target only

The die's clock generator delivers ``aclk`` rising with every other rise of
``clk``. The two clocks are synchronous and all paths between them are timed as
single-cycle paths at the core period in both directions, with no
synchronizer. Because ``aclk`` samples only every other core edge, a signal
from ``clk`` to ``aclk`` is held for at least two core cycles. The private
handshake between ``pwl_axi`` and ``pwl_regs`` is a four-phase level request
and acknowledge. The request comes from an ``aclk`` register with its
address and data held, and the acknowledge from a ``clk`` register with the read
data and response held.

Setup uncertainty is 26 ps and hold uncertainty 8 ps on both clocks. Paths
between ``clk`` and ``aclk`` get another 30 ps on both setup and hold, which
covers the skew allowed between the two clock pins. The ``aclk`` tree is built
to the insertion delay of ``clk`` because the skew between them comes straight
off those paths.

The macro clock pins hang on an early branch of the ``clk`` tree, about 40 ps
ahead of the registers that drive them. The macros need 50 ps of hold, and the
early clock lets us meet it with few buffers. Paths into the macros lose 40 ps
of setup, and paths out of them, which start with the 218 ps clock to output,
gain it.

Resets
------

``rst_n`` and ``aresetn`` are active low and asynchronous at the pin. Each
enters its domain through a two-flop synchronizer (``pwl_sync``), and the
registers behind it reset synchronously. The cell list has no flop with an
asynchronous set or reset. Datapath registers have no reset, control registers
do.

The core reset is sequenced so that the AXI target stops accepting before any
core register is in reset. The synchronized core reset first raises an early
tap, which the target sees. The core registers enter reset two core cycles
later and leave it together with the early tap. A core reset keeps the table
contents. An AXI reset clears only the target, and the core keeps stepping. The
cycle-by-cycle behaviour at the ports is given in the interface document.

Modes, scan and clock gating
----------------------------

There are two modes. In ``func`` both clocks run at speed and ``scan_en`` is 0.
In ``shift`` the tester drives ``clk`` and ``aclk`` at 100 MHz and ``scan_en``
is 1.

The design has full scan. All registers are scan flops except the synchronizer
stages. There are 16 chains on ``clk`` (``scan_in[15:0]`` to
``scan_out[15:0]``) and one on ``aclk`` (``scan_in[16]`` to ``scan_out[16]``),
whatever the value of ``LANES``. The ``clk`` registers are dealt among the 16
chains by placement. No chain crosses a clock domain, so no lockup latch is
needed, which matters because latches are not on the cell list. Scan is inserted
after placement, so in the RTL ``scan_out`` is tied to 0 and ``scan_in`` is
unread.

We expect about 5,000 registers a lane (1,344 in the matrix file, 1,536 in the
segment state, 245 in the result register, two input banks and the pipelines),
so a ``clk`` chain will hold about 1,300 flops and take about 13 us to load at
100 MHz. This is an estimate until the first scan insertion.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``pwl_clock_gate``, with
their test enable on ``scan_en`` so that gated registers shift too. There is
one gate for each register group: each matrix register-file entry, each input
bank, each segment prefetch entry and each result register.

Cell list and thresholds
------------------------

One project script builds the approved cell list from the installed Liberty
files at build time. Synthesis, placement, clock tree, repair and ECOs all read
its dont-use list. The script reads the kit's standard-cell libraries in the
RVT, LVT and SLVT flavours and removes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Removed
     - Rule on the cell name
   * - fractional drives
     - the drive size contains ``xp`` (such as ``INVxp67``, ``NAND2xp33``,
       ``HB1xp67``)
   * - AND-OR and OR-AND gates with a three-input leg
     - ``AO``, ``AOI``, ``OA`` or ``OAI`` followed by leg digits of which at
       least one is 3 or more (such as ``AO32``, ``OAI331``)
   * - standalone latches
     - ``DHL`` and ``DLL``
   * - flops with asynchronous set or reset
     - ``DFFASRHQN``

Sizes above one that are written with ``p``, such as ``NAND2x1p5`` or
``ICGx2p67DC``, are not fractional drives and stay. The integrated clock gates
stay because they are not standalone latches. The kit's hold buffers are all
``xp`` sizes, so hold is fixed with ordinary buffers.

RVT is the base flavour, and repair may swap cells to LVT or SLVT. SLVT cells
must stay at or below 32% of the standard-cell instances in the final netlist,
counting neither macros nor physical-only cells (tap, fill and decap). The
netlist check fails on any removed cell and reports the SLVT share.

Floorplan
---------

Outline and core
~~~~~~~~~~~~~~~~

The outline is a 1.5:1 rectangle with west and east as the short edges. It is
sized so that cells and macros fill 62% of the core, which is inset 1.08 um
(four rows) from the outline. The first estimate is:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - macros
     - 32 x 702.24 um\ :sup:`2` = 22,472 um\ :sup:`2`
   * - standard cells (estimate)
     - 16,000 um\ :sup:`2`
   * - core at 62%
     - 38,472 / 0.62 = 62,050 um\ :sup:`2`
   * - core
     - 305.6 x 203.0 um
   * - outline
     - 307.8 x 205.2 um

The outline is resized with the cell area of the first synthesis, and the
floorplan script derives it in the same way.

Macro fields and stripes
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane owns a horizontal stripe of 203.0 / 4 = 50.75 um, lane 0 at the north.
The macros stand in two fields, one against each short edge. In each stripe a
field holds two facing pairs. In a pair, the west macro is mirrored about the
vertical axis so that its pins face east, the east macro is unmirrored so that
its pins face west, and an 8 um pin channel lies between them. The pinless outer
edges of the two pairs abut. Each macro is centred in its stripe, which leaves
4.38 um above and below it and an 8.75 um channel between the macro rows of
neighbouring stripes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - From the edge inwards
   * - west
     - 10 um port column, pair M0 and M1, pair M2 and M3
   * - east
     - 10 um port column, pair M4 and M5, pair S0 and S1

The segment macros sit next to the logic because their reads feed the re-solve
loop. A field is 10 + 2 x (16.72 + 8 + 16.72) = 92.88 um wide, so the logic
field between the two is 305.6 - 2 x 92.88 = 119.8 um wide. Its 24,320
um\ :sup:`2` takes about 14,000 um\ :sup:`2` of lane and common cells, a
density of 58%. The rest of the cell area goes to the port registers in the
edge columns and to buffers in the pin channels. Each macro input needs room for
about five hold buffers, which the 8 x 42 um pin channel has. Standard cells are
kept 1 um from each macro edge that faces cell rows.

The AXI target and the registers sit at the north edge of the logic field. Each
lane's logic fills its stripe of the logic field.

This arrangement is for four lanes. The field widths are fixed by the pairs, so
with fewer lanes the logic field shrinks faster than the logic, and with five
the stripes lose their channels. The floorplan script therefore derives each
field's macro grid (rows and pair columns) from ``LANES`` and the outline, and a
new ``LANES`` is taken only after its floorplan has been placed and shown to
close at 62%.

Routing across the fields
~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. The macros block M1 to M4, and M5 and M7 run
north-south, so M6 is the only layer that carries the west-to-east datapath over
the macros. The channels between stripes add M4.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Horizontal tracks crossing a field in one stripe
     - Count
   * - M6 over the stripe height, 50.75 um at 64 nm
     - 793
   * - M4 in the 8.75 um channel, at 48 nm
     - 182
   * - total (M2 left to the cells)
     - 975

The signals of all four macros of a field pass over the macro next to the logic
field, at most 4 x 138 = 552 nets (64 read data, 64 write data, 8 address,
enable and write). A quarter of a port bus crosses with them, about 52 nets in
the west field and 63 in the east field. The crossing therefore needs about 610
of the 975 tracks (63%), fewer where the write data and address are common to
the macros of a field, and less a few tracks at the power vias.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 34

   * - Edge
     - Ports
     - Pins
     - Placement
   * - west
     - ``west_*``
     - 259
     - along the whole edge on M4, about 0.79 um apart
   * - east
     - ``east_*``
     - 258
     - along the whole edge on M4, about 0.79 um apart
   * - north
     - ``axi_*``, ``aclk``, ``aresetn``
     - 124
     - over the logic field on M5, about 0.97 um apart
   * - south
     - ``clk``, ``rst_n``, ``scan_*``
     - 37
     - middle of the edge on M5

Power grid
~~~~~~~~~~

The grid runs from the M1 rails through M5 straps to straps on M8 and M9, which
carry the current. M5 straps cross the logic field and lie over each macro to
reach its M4 supply pins. The die feeds each rail from bumps on a 40 um pitch
over the block, and sign-off's feed points are the M9 straps under the bumps. An
M9 strap therefore runs under each bump column of each rail, every 40 um. We
assume that the two rails' columns alternate 20 um apart, and M8 straps run
east-west at 20 um for each rail. Over the outline that is about 7 x 5 = 35 feed
points a rail, and their positions come from the die's bump map.

The static drop on each rail must stay within 3% of the supply at the workload's
power, which is 18.9 mV at 0.63 V and 21 mV at the typical 0.70 V. The macros
alone draw 32 x 5 mW = 160 mW (an estimate, since the SRAM model is abstract),
or 254 mA, about 7 mA a feed point. The logic's power comes from the workload
run on the routed netlist.

Verification figures
--------------------

A Python reference model, bit-exact with the arithmetic above, writes the test
vectors. The self-checking testbench runs a sustained workload with strobes
every 1,150 cycles to all lanes and re-solves in each step, and prints three
figures:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Measures
     - Limit
   * - ``latency_min``
     - smallest (acceptance edge of lane L's beat) - s - L over all beats
     - at least 1,150
   * - ``latency_max``
     - largest of the same
     - at most 1,150
   * - ``step_cycles``
     - strobe interval sustained with all results on time and correct
     - at most 1,150
