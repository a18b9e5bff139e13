Dunnock-PWL specification
=========================

Design
------

Dunnock-PWL resolves the switch states of the piecewise-linear subsystems in our
real-time power-electronics simulator. The simulator die carries eight of these
tiles beside its network-solution tiles. In each 1 us time step, the network
tile on the west side sends the open-circuit voltages of the six-port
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
(SS, 0.63 V, 100 C). The top parameter ``LANES`` sets the number of lanes. It was
planned at four, with 2 to 5 allowed after the first synthesis so as to come
nearest the 85,000 instances of the block requirements. We build three (see
Units), so a tile solves three subsystems a step, and the Makefile, the flow,
the reference model and the testbench all use ``LANES`` = 3. We keep the block
flat even though the lanes are identical. At this size it fits one sign-off
run, the input and output units sit against the lanes without partition pins,
and no budget has to be split between levels.

The ports, beat formats, register map and the ordering rules seen at the pins
are given in the interface document.

Units
-----

The cell counts below are those of the synthesis at ``LANES`` = 3 (run record
synth-2), by instance path in the flat netlist. Synthesis optimizes
across module borders and then gives each cell back to a module, so a count can
move by a few cells between builds, and small units can look smaller than they
are. The three lanes differ by less than 1%, and the table gives lane 0.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 12 42

   * - Unit
     - Module
     - Count
     - Cells
     - Contents
   * - Input
     - ``pwl_input``
     - 1
     - 2,161
     - west port, strobe acceptance, step counter, a next and a current input
       bank for each lane (401 cells a lane)
   * - Lane
     - ``pwl_lane``
     - LANES
     - 23,035
     - one subsystem, made of the five units below, the table read path
       (2,395 cells) and eight macros
   * - Lane control
     - ``pwl_lane_ctrl``
     - in lane
     - 562
     - step sequence, solve count, result register
   * - Matrix load
     - ``pwl_matrix_load``
     - in lane
     - 2,892
     - matrix macro reads, the 1,344-bit matrix register file and its read
       ports
   * - LU solver
     - ``pwl_lu_solver``
     - in lane
     - 15,167
     - operation schedule and operand selection (4,918), one FMA pipeline
       (``pwl_fma``, 6,913) and one reciprocal pipeline (``pwl_recip``, 3,336)
   * - Segment state
     - ``pwl_segment_state``
     - in lane
     - 1,962
     - segment index of each port, its present entry (128 bits) and the
       resistance and offset of both neighbours (128 bits)
   * - Breakpoint check
     - ``pwl_breakpoint_check``
     - in lane
     - 57
     - twelve FP32 compares and the next-segment choice (most of the compare
       logic is counted with its readers)
   * - Output
     - ``pwl_output``
     - 1
     - 795
     - east port register and the beat sequencer
   * - AXI target
     - ``pwl_axi``
     - 1
     - 549
     - AXI4-Lite protocol on ``aclk``
   * - Registers
     - ``pwl_regs``
     - 1
     - 1,537
     - control, status, counters and the table access path into the lanes
   * - Top
     - ``dunnock_pwl``, ``pwl_reset``
     - 1
     - 742
     - reset sequencing and the buffers that synthesis adds on wide nets
   * - Wrappers
     - ``pwl_sram``, ``pwl_clock_gate``, ``pwl_sync``
     -
     -
     - table macro, integrated clock gate, two-flop synchronizer

The block has 75,114 standard cells (23,035 to 23,179 a lane and 5,784 in the
common units) and 24 macros. The plan's estimate of 20,000 a lane was low,
mostly because the solver's schedule and operand selection came out at three
times its share.

The first synthesis was at ``LANES`` = 4 (run record synth-1). It gave 101,164
standard cells, 19% over the 85,000 of the block requirements. The layout adds
close to a fifth to a synthesized netlist (buffers, hold repair and scan), which
would put four lanes near 120,000 cells, above the 110,000 that sign-off can
take on this machine in one level. Three lanes give 75,114 cells after
synthesis, 12% under, and 89,187 in the layout's final netlist, so 3 is the
value nearest 85,000. The 16 ``clk`` scan chains and the one ``aclk`` chain do
not change with ``LANES``.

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
     - a check of the step held a port at segment 0 or 31

HELD is set by any check of the step, not only the last one, and it stays set
when a later solve ends in ERROR. For example, a step whose first check holds
port 2 at segment 31 and whose third solve meets a zero pivot gives ERROR and
HELD together. NOT_CONVERGED is set only by the fifth check, so it is clear on
an ERROR result. STALE does not depend on the solve.

Without ERROR, the result carries the currents of the last solve, the segments
that solve used and the number of solves done. With ERROR in solve n it carries
all currents +0, the segments as they stood at the strobe, and n as the solve
count. The lane's segment state is also put back to the strobe's values, so
one bad step does not carry into the next. Here "at the strobe" means after any
start-segment load that the strobe made.

Segment indices persist from step to step. After a core reset, and whenever the
host sets ``CONTROL.START_LOAD``, the ports of lane L take their start segments
from ``START_SEGMENT_L`` at the next accepted strobe, before the first solve.

Memories and table layouts
--------------------------

Each lane has eight ``fakeram_256x64`` macros, 24 in all. The macro is 16.72 x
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
     - strobe accepted, each lane's input bank taken, step number captured
   * - step cycle 0
     - lanes start, start segments loaded if requested
   * - step cycles 1 to 4
     - three matrix reads, reads of the present segment entries and their
       neighbours begin
   * - step cycle 4
     - solve 1 starts with the diagonals and right-hand sides
   * - 166 cycles a solve
     - formation, factorization, forward elimination, back substitution
   * - 1 cycle a check
     - breakpoint compares and the next-segment choice
   * - step cycle 839 at the latest
     - last check done after five solves
   * - edge s + 1140
     - all lanes write their result registers, whatever the solve count or error
   * - edge s + 1149
     - the output pass starts and lane 0 is loaded into the east register
   * - edge s + 1150
     - earliest edge at which the next strobe is accepted
   * - edge s + 1150 + L
     - lane L's beat is accepted when ``east_ready`` is high

A solve takes 166 cycles and the check after it one more, and a re-solve
starts in the cycle of the check. Five solves therefore end with the check in
step cycle 4 + 5 x 166 + 5 = 839, which the lane testbench measures
(``tests/unit/lane/run_lane.sh``, figures ``lane_solve_cycles_max`` 166 and
``lane_finish_cycle_max`` 839). The lane's own macro reads have priority over
host table accesses, so this timing does not depend on AXI traffic. The result
write at s + 1140 leaves 300 cycles of margin, and the solver keeps its
finished result in its registers until then.

The re-solve turn is the one loop that cannot be pipelined. In turn cycle 0 the
last current is registered. In cycle 1 the six compares run on the registered
currents and the registered breakpoints of each port's present segment, and the
next segment is chosen. In cycle 2 the new first pivot's diagonal add is issued
with the neighbour's resistance that is already held, and the reciprocal of the
sum, which starts the factorization, follows. The lane testbench measures 7
cycles from the end of a solve to that reciprocal issue on every re-solve
(``lane_resolve_turn_max``), against the 8 that the block requirements allow.
The other five diagonal adds and the six right-hand sides follow while the
reciprocal runs.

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

The core reset is sequenced in ``pwl_reset`` so that nothing is accepted at a
port while the logic behind it is in reset. The synchronized core reset first
raises an early tap. The AXI target, the input unit (west port and input banks)
and the output unit (east port and beat sequencer) take their reset from that
tap. The lanes and the register unit take the core reset proper, which follows
two core cycles later and is released together with the tap. The input banks
therefore clear two cycles before the lanes do. A core reset keeps the table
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
whatever the value of ``LANES``. No chain crosses a clock domain, so no lockup latch is
needed, which matters because latches are not on the cell list. Scan is inserted
after placement, so in the RTL ``scan_out`` is tied to 0 and ``scan_in`` is
unread.

The synthesized netlist has 19,274 registers. The layout flow deals the
``clk`` flops into a 4 x 4 grid of tiles with equal counts and runs each tile's
chain in a serpentine, which gives chains of 1,193 or 1,194 flops on ``clk`` and
173 on ``aclk`` (the floorplan and scan check ``scripts/check_floorplan.tcl`` on
the placed design). A ``clk`` chain loads in about 12 us at 100 MHz.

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

The floorplan script (``flow/floorplan.tcl``) places the macro fields, the
stripes and the pins by query from the netlist and ``LANES``, and the power
grid script (``flow/pdn.tcl``) builds the grid and the feed points. The figures
below are those of the layout flow at ``LANES`` = 3. The macro size comes from
the abstract SRAM model, so the outline and the fields change when a real
memory replaces it.

Outline and core
~~~~~~~~~~~~~~~~

The outline is a 1.5:1 rectangle with west and east as the short edges, and the
core is inset 1.08 um (four rows, twenty sites) from it. The outline was derived once, at RTL
freeze, so that cells and macros fill 62% of the core, and it is now fixed: the
die owner builds around it, and a new synthesis result must not move the die
or the LEF by a few sites. The derivation from the frozen netlist (75,054
synthesized cells) is:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - macros
     - 24 x 702.24 um\ :sup:`2` = 16,854 um\ :sup:`2`
   * - standard cells (synthesized netlist)
     - 11,701 um\ :sup:`2`
   * - core at 62%
     - 28,555 / 0.62 = 46,056 um\ :sup:`2`
   * - core height, 46,056 / 1.5 to the square root, in 0.27 um rows
     - 649 rows, 175.23 um
   * - core width, 46,056 / 175.23 in 0.054 um sites
     - 4,867 sites, 262.818 um
   * - core box
     - (1.08, 1.08) to (263.898, 176.31) um
   * - die box
     - (0, 0) to (264.978, 177.39) um, 47,004 um\ :sup:`2`

The floorplan stage takes these boxes as fixed figures, reports the utilization
that the netlist it reads gives in them, and stops outside 60% to 64%. The band
is two points either side of 62%, about 920 um\ :sup:`2` of cells or 7% of the
standard-cell area, which covers a local RTL fix or a change of synthesis
settings. Below it the die would carry area that the block does not need. Above
it the final utilization, which scan, the clock trees and timing repair raise by
about 6.5 points (68.5% in run signoff-2), would pass 70%, where the rows beside
the macros stop routing cleanly, and the outline must be derived again. The
floorplan check (``make check-floorplan``) holds the die and core boxes to the
figures above to the nanometre.

Macro fields and stripes
~~~~~~~~~~~~~~~~~~~~~~~~

The macros stand in two fields, one against each short edge, each behind a
10 um port column. The west field holds M0 to M3 of every lane and the east
field M4, M5, S0 and S1. The segment macros sit next to the logic because their
reads feed the re-solve loop.

Each lane owns a horizontal stripe, lane 0 at the north. The script puts as
many macro rows in the core height as fit with at least 6 um between them, but
no more than ``LANES``. With 42.0 um macros that is three rows, one a lane,
so lane 0's macros touch the north edge of the core and lane 2's the south
edge. The rows are 66.62 um apart, which leaves a 24.62 um channel between
neighbouring rows. A field holds four macros of each lane, so each row of a
field is two pairs wide.

In a pair, the west macro is mirrored about the vertical axis (``MY``) so that
its pins face east, and the east macro is unmirrored (``R0``) so that its pins
face west, across an 8 um pin channel. Widths are whole sites, so a macro takes
16.74 um and the channel 7.99 um, and a pair is 41.47 um wide. The pinless
edges of the two pairs stand 1.08 um apart, because their M4 obstructions break
the spacing rule when closer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - From the edge inwards
   * - west
     - 10 um port column, pair M0 and M1, pair M2 and M3
   * - east
     - 10 um port column, pair M4 and M5, pair S0 and S1

A field is 2 x 41.47 + 1.08 = 84.02 um wide, so the logic field between the two
is 262.82 - 2 x (10 + 84.02) = 74.77 um wide. The cell rows are cut around every
macro with a 2 um halo. The pin channels hold no rows and lie under a hard
blockage, so that the router has them to itself. The cells may use the logic
field, the channels between the macro rows and the port columns, which give
22,369 um\ :sup:`2` of rows for 11,701 um\ :sup:`2` of cells, a density of 52%.
The logic field alone would be 89% full, which is why the channels between the
macro rows are left to the cells.

The AXI target and the registers sit at the north edge of the logic field. Each
lane's logic fills its stripe of the logic field and the channels next to its
macros.

Routing across the fields
~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. The macros block M1 to M4, and M5 and M7 run
north-south, so M6 is the only layer that carries the west-to-east datapath over
the macros. The channels between the macro rows add M4. A lane's share of a
field's height is one macro row and, on average, 16.41 um of channel (two
channels of 24.62 um for three lanes).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Horizontal tracks crossing a field, per lane
     - Count
   * - M6 over 58.41 um at 64 nm
     - 912
   * - M4 in 16.41 um of channel, at 48 nm
     - 342
   * - M6 under the M8 straps (4 um in every 10 um), taken by the via stacks
     - -365
   * - total (M2 left to the cells)
     - 889

The signals of all four macros of a lane in a field pass over the macro next to
the logic field, at most 4 x 138 = 552 nets (64 read data, 64 write data, 8
address, enable and write). A third of a port bus crosses with them, about 86
nets. The crossing therefore needs about 640 of the 889 tracks (72%), fewer
where the write data and address are common to the macros of a field.

Pins
~~~~

The pins are placed by the layout flow on their edges with at least 0.5 um
between them.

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
     - along the whole edge on M4, about 0.68 um apart
   * - east
     - ``east_*``
     - 258
     - along the whole edge on M4, about 0.69 um apart
   * - north
     - ``axi_*``, ``aclk``, ``aresetn``
     - 124
     - along the whole edge on M5, about 2.1 um apart
   * - south
     - ``clk``, ``rst_n``, ``scan_*``
     - 37
     - within 40 um of the middle of the edge on M5, about 1.1 um apart

Power grid
~~~~~~~~~~

The grid runs from the M1 and M2 rails through M5 straps to straps on M8 and
M9, which carry the current. The M5 straps cross the core and also lie over
each macro, where they meet its M4 supply pins. Via stacks take M5 straight up
to M8, so that M6 and M7 keep their tracks apart from the landing pads.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Layer
     - Width
     - Pitch (pair)
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails along the cell rows
   * - M5
     - 0.12 um
     - 2.7 um
     - north-south straps over the core and the macros
   * - M8
     - 2.0 um
     - 10 um
     - east-west straps
   * - M9
     - 1.5 um
     - 5 um
     - north-south straps, the feed layer

M8 stays at a 10 um pitch because every M8 strap adds a row of landing pads on
M6, the layer that carries the datapath over the macros.

The die feeds each rail from bumps on a 40 um pitch over the block, and
sign-off's feed points are the M9 straps under the bumps. The VSS lattice is
offset from the VDD lattice by half a pitch in both directions, and the two sit
a quarter pitch either side of the die centre, so each rail gets 7 x 4 = 28
bumps. Each bump is centred on the nearest M9 strap of its rail. Sign-off feeds
a rail at four points on every strap of that rail under each 16 um bump, 320
points a rail, which the power grid script writes for the sign-off
configuration.

The static drop on each rail must stay within 3% of the supply at the workload's
power, which is 18.9 mV at 0.63 V and 21 mV at the typical 0.70 V. The macros
alone draw 24 x 5 mW = 120 mW (an estimate, since the SRAM model is abstract),
or 190 mA, about 7 mA a bump. The logic's power comes from the workload run on
the routed netlist.

Verification figures
--------------------

A Python reference model, bit-exact with the arithmetic above, writes the test
vectors. The self-checking testbench runs a sustained workload with strobes
every 1,150 cycles to all lanes and re-solves in each step (``make bench``, run
``test=workload``), and prints three figures. The lane testbench
(``tests/unit/lane/run_lane.sh``) measures the solve timing on the same
arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 28 40 16 16

   * - Figure
     - Measures
     - Target
     - Measured
   * - ``latency_min``
     - smallest (acceptance edge of lane L's beat) - s - L over all beats
     - at least 1,150
     - 1,150
   * - ``latency_max``
     - largest of the same
     - at most 1,150
     - 1,150
   * - ``step_cycles``
     - strobe interval sustained with all results on time and correct
     - at most 1,150
     - 1,150
   * - ``lane_solve_cycles_max``
     - cycles from the start to the end of one solve
     - about 160
     - 166
   * - ``lane_resolve_turn_max``
     - cycles from the end of a solve to the first factorization cycle of the
       re-solve
     - at most 8
     - 7
   * - ``lane_finish_cycle_max``
     - step cycle of the last check, five solves
     - at most 900
     - 839

These are cycle counts of the RTL, so they do not depend on the SRAM model's
timing. The workload run exercises every lane with one to five solves a step
and no east backpressure.

Four-lane derivative
--------------------

The block requirements plan four lanes, because each tile on the simulator die
resolves four six-port subsystems every step. The release closes three, so we
also build ``dunnock_pwl4``, which has the four lanes that the die description
asks for. It is made of the same frozen RTL units with ``LANES`` = 4. Its top,
``rtl/dunnock_pwl4.sv``, is written by ``scripts/derive_top.tcl`` from
``rtl/dunnock_pwl.sv``, and the two differ only in the module name and the
``LANES`` default. The derivative is a sign-off level of its own, built from the
same checkout as the release, and its GDS top cell, LEF macro and Liberty cell
are all named ``dunnock_pwl4``.

The ports, the port prefixes (``west_``, ``east_``, ``axi_``, ``scan_``), the
clocks, the two modes, the port budgets and the behaviour at the pins are those
of ``dunnock_pwl``. The sections above hold for the derivative with
``LANES`` = 4 except where they give a figure of the three-lane netlist or
layout. This section gives the four-lane figures and their derivations.

Lanes and macros
~~~~~~~~~~~~~~~~

Each lane keeps its eight ``fakeram_256x64`` macros, the matrix macros M0 to M5
and the segment macros S0 and S1, so the block has 32. The register map and the
table windows follow ``LANES`` as the interface document defines them.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - ``dunnock_pwl``
     - ``dunnock_pwl4``
   * - lanes, subsystems solved a step
     - 3
     - 4
   * - table macros
     - 24
     - 32
   * - macro area (16.72 x 42.0 um each)
     - 16,854 um\ :sup:`2`
     - 22,472 um\ :sup:`2`
   * - ``ID`` register
     - 0x50574C03
     - 0x50574C04
   * - lane table windows
     - 0x10000 to 0x1BFFF
     - 0x10000 to 0x1FFFF
   * - ``START_SEGMENT_L`` registers
     - 0x040 to 0x048
     - 0x040 to 0x04C
   * - ``STATUS`` lane error bits
     - 10:8
     - 11:8
   * - west beats needed a step (lane field 0 to ``LANES`` - 1)
     - 3
     - 4
   * - east beats sent a step
     - 3
     - 4

Size
~~~~

The first synthesis of the derivative (run synth-3) used the release's script
and settings.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - synth-3
   * - instances
     - 101,233 (101,201 standard cells and 32 macros)
   * - registers
     - 25,421
   * - Liberty area, cells and macros
     - 37,553 um\ :sup:`2`

The block requirements estimate about 85,000 instances (20,000 a lane and 6,000
shared). The derivative has 101,201 standard cells, 19% over that estimate,
which is the same overshoot that made the release take three lanes (see Units).
The release's own synthesis predicts the derivative more closely. Its lanes
have 23,125, 23,084 and 23,060 cells (23,090 on average), and its shared units
and top have 75,054 - 69,269 = 5,785 cells. Four average lanes and the same
shared logic give 4 x 23,090 + 5,785 = 98,144 cells. The derivative has 3,057
cells (3.1%) more, and the table shows where they are.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Release (``LANES`` = 3)
     - synth-3 (``LANES`` = 4)
     - Over the prediction
   * - each lane
     - 23,060 to 23,125
     - 23,415
     - +1,301 for four
   * - input, ``u_input``
     - 2,157
     - 2,784
     - +627
   * - output, ``u_output``
     - 788
     - 801
     - +13
   * - registers, ``u_regs``
     - 1,537
     - 1,806
     - +269
   * - AXI target, ``u_axi``
     - 550
     - 521
     - -29
   * - top (reset, inverters and buffers between units)
     - 753
     - 1,629
     - +876
   * - whole block
     - 75,054
     - 101,201
     - +3,057

The input unit grows by a fourth input bank (402 cells) and 225 cells elsewhere
in the unit, most likely buffers for the west bits, which now drive four banks.
The register unit has a fourth ``START_SEGMENT`` register and a four-way table
read path, and its four event counters come out 90 cells larger (447 to 537)
although their RTL does not depend on ``LANES``. The four lanes come out
identical at 23,415 cells, 325 (1.4%) above the release average, mostly in the
reciprocal (3,517 cells against 3,398 in release lane 0). The top's cells are
nearly all inverters and buffers that synthesis leaves between the units (1,433
inverters against 568), and they more than double where the prediction scales
the shared logic by one. Synthesis gives cells back to modules after optimizing
across their borders, so the split between lanes and top is a guide only.

The limit for this level is 170,000 cells in the sign-off configuration, twice
the requirements' estimate, as for the release. The layout added 24% to the
release's synthesized netlist (75,054 to 93,233 cells in run signoff-4, with
scan, the scan enable tree, the clock trees and timing and hold repair), so the
derivative's final netlist should come near 101,201 x 1.24 = 125,700 cells. The
synthesized netlist is also within the 110,000 synthesized cells that the block
requirements give for one sign-off level on this machine.

Outline
~~~~~~~

The outline is derived as the release's was (see Outline and core), from the
cell area that the floorplan stage reads from the LEF sizes of the synth-3
netlist, at 62% starting utilization. The outline is the die box, so we hold the
die box, not the core, to 1.5:1.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - standard cells (LEF sizes)
     - 15,538 um\ :sup:`2`
   * - macros
     - 32 x 16.72 x 42.0 = 22,472 um\ :sup:`2`
   * - cells and macros
     - 38,010 um\ :sup:`2`
   * - core at 62%
     - 38,010 / 0.62 = 61,306 um\ :sup:`2`
   * - die height h for a 1.5:1 die, from (1.5h - 2.16)(h - 2.16) = 61,306
     - 203.97 um
   * - core height, h - 2.16 in 0.27 um rows
     - 747 rows, 201.69 um
   * - core width, 1.5 x 203.85 - 2.16 in 0.054 um sites
     - 5,623 sites, 303.642 um
   * - core box
     - (1.08, 1.08) to (304.722, 202.77) um, 61,241 um\ :sup:`2`
   * - utilization in that core
     - 38,010 / 61,241 = 62.1%
   * - die box
     - (0, 0) to (305.802, 203.85) um, 62,337.7 um\ :sup:`2`
   * - die aspect
     - 305.802 / 203.85 = 1.5001

The inset is 1.08 um (four rows, twenty sites) on every side, as in the
release. The release outline is 264.978 x 177.39 um (47,004 um\ :sup:`2`, 649
rows by 4,867 sites), derived with the core at 1.5:1, which leaves its die at
1.494:1. The derivative's die is 33% larger, for 33% more cell area and 33% more
macro area.

The same 60% to 64% band applies at the floorplan stage. In this core it takes
14,273 to 16,723 um\ :sup:`2` of cells, 8% either side of the synth-3 figure.
The floorplan check holds the derivative's die and core boxes to the figures
above to the nanometre, as it does the release's.

Stripes, pins and routes
~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script derives the macro grid from ``LANES`` and the core (see
Macro fields and stripes), so the derivative uses the release's arrangement with
one more stripe. Lane 0's stripe is at the north and lane 3's at the south. Each
stripe has its eight macros in one macro row, M0 to M3 in the west field and
M4, M5, S0 and S1 in the east field. In a field the macros stand in facing
pairs across an 8 um pin channel, the west macro of a pair mirrored (``MY``) and
the east one unmirrored (``R0``), and the two pairs stand back to back about
1 um apart. A 10 um port column lies between each field and its edge.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Floorplan stage figure
     - ``dunnock_pwl``
     - ``dunnock_pwl4``
   * - macro rows, with at least 6 um between them
     - 3
     - 4
   * - pair columns in a field
     - 2
     - 2
   * - field width, 2 x 41.47 + 1.08 um
     - 84.02 um
     - 84.02 um
   * - channel between macro rows
     - 24.61 um
     - 11.23 um
   * - logic field, core width - 2 x (10 + 84.02)
     - 74.77 um
     - 115.59 um
   * - rows left after the cuts
     - 22,369 um\ :sup:`2`
     - 29,281 um\ :sup:`2`
   * - cell density in those rows
     - 52.3%
     - 53.1%
   * - cell density in the logic field alone
     - 89%
     - 67%

The channel is (201.69 - 4 x 42.0) / 3 = 11.23 um, so the four macro rows fill
the core height with lane 0's macros at the north edge of the core and lane
3's at the south edge. After the 2 um halos, a channel keeps 7.23 um (26 rows)
for cells. The logic field is 40.8 um wider than the release's, because the
fields keep their width while the core grows. It alone could hold the cells at
67%, so the channels are a reserve here rather than a necessity.

The pins are placed by prefix and edge as in the release (see Pins), and their
counts do not change. The edges are longer, so the pins spread further apart.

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
     - whole edge on M4, about 0.79 um apart
   * - east
     - ``east_*``
     - 258
     - whole edge on M4, about 0.79 um apart
   * - north
     - ``axi_*``, ``aclk``, ``aresetn``
     - 124
     - whole edge on M5, about 2.5 um apart
   * - south
     - ``clk``, ``rst_n``, ``scan_*``
     - 37
     - within 40 um of the middle of the edge on M5

West beats enter along the whole west edge, cross the port column and the west
field, and reach the input unit in the logic field. Each west bit goes to the
next register of all four input banks, and each lane reads its own current bank
at the strobe. A lane's result register lies in its stripe. The output unit
selects one lane a cycle into the east register, and the east data leaves
across the east field to the east pins. Both buses cross their field over the
macros on M6 and in the channels between the macro rows on M4, as in the
release (see Routing across the fields). The AXI target and the register unit
sit at the north edge of the logic field, under the north pins, and the table
access path runs south from them to all four stripes.

A lane's share of a field's height is one macro row and, on average, 8.42 um
of channel (three channels of 11.23 um for four lanes). It has fewer horizontal
tracks than in the release, while a lane's macro signals are the same.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Horizontal tracks crossing a field, per lane
     - ``dunnock_pwl``
     - ``dunnock_pwl4``
   * - M6 over the lane's share of the height, at 64 nm
     - 912
     - 787
   * - M4 in the lane's share of channel, at 48 nm
     - 342
     - 175
   * - M6 under the M8 straps (4 um in every 10 um)
     - -365
     - -315
   * - total
     - 889
     - 647

The signals of a lane's four macros in a field are at most 4 x 138 = 552 nets,
and a quarter of a port bus, about 65 nets, crosses with them. That is 617 of
647 tracks (95%) if every macro had its own write data. The table write data is
one 64-bit bus for every macro (``table_write_data``), so a field carries
4 x 74 + 64 = 360 macro nets a lane, and with the bus about 425 tracks (66%).
The release needs about 446 of 889 (50%) by the same count. The crossing is
tighter here, and a placement that gives each macro its own copy of the write
data would leave little room, so the global route's congestion over the fields
must be checked on the derivative's first routed layout.

Clock trees
~~~~~~~~~~~

The clock scheme is the release's (see Clocks). The ``clk`` tree starts at the
middle of the south edge and the ``aclk`` tree on the north edge. The ``aclk``
root gets delay buffers until its registers' mean arrival is within 6 ps of
``clk``'s, or within half the delay of the last buffer added. The macro clock pins come off the register tree and get an early
branch of their own from the ``clk`` port, with its mean arrival brought to
about 40 ps ahead of the registers, so that the macros' 50 ps hold costs few
buffers.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Clock tree figure
     - ``dunnock_pwl``
     - ``dunnock_pwl4``
   * - ``clk`` register sinks (scan flops and two synchronizer stages)
     - 19,099
     - 25,246
   * - ``aclk`` register sinks
     - 175
     - 175
   * - macro clock pins on the early branch
     - 24
     - 32
   * - farthest core corner from the ``clk`` port, Manhattan
     - 308 um
     - 355 um
   * - trunk width, east to west
     - 264.98 um
     - 305.80 um

The early branch has a third more sinks and reaches the outer macros of lane 0
about 47 um further from the port than in the release. The register tree has
32% more sinks and 15% more distance to its farthest corner. Both insertion
delays therefore grow, and the delay buffers ahead of the early branch and at
the ``aclk`` root take up the difference as in the release. The budgets count from the mean clock arrival at the registers, so the
insertion delay costs a port budget only through the 5% OCV on it, and the
spread of the port registers about that mean grows with the edges of the die.
The paths between ``clk`` and ``aclk`` take whatever offset is left between the
two trees after the ``aclk`` delay chain. A buffer adds about 25 ps, so the
chain ends within about 12 ps of ``clk`` at the tree stage, and the extracted
``clk`` tree comes out faster than its estimate by more than the short ``aclk``
tree does (runs/layout-4.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Budget
     - Outside the block
     - Left inside at SS
   * - ``clk`` and ``aclk`` setup and hold uncertainty
     - 26 ps, 8 ps
     -
   * - ``clk`` to ``aclk`` paths, setup and hold uncertainty
     - 56 ps, 38 ps
     - 869.565 - 56 = 813.6 ps a path
   * - west inputs and ``west_ready``
     - 305 ps
     - 869.565 - 305 - 26 = 538.6 ps
   * - ``east_ready`` and east outputs
     - 390 ps
     - 869.565 - 390 - 26 = 453.6 ps
   * - AXI inputs and outputs
     - 870 ps
     - 1,739.13 - 870 - 26 = 843.1 ps

The fields keep their widths, so a port bit travels as far from its pin to the
logic field as in the release. The west fan-out to four banks and the east
register's select from four stripes spread over 201.69 um are longer than in the
release. The east register is the last register before the east pins, so its
select path from a lane's result register is a register-to-register path of a
whole cycle and not part of the port budget.

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid script is unchanged (see Power grid). The M9 straps stand at the
same offsets from the core, ``VSS`` at x = 2.08 + 5k um and ``VDD`` at
x = 4.58 + 5k um. The bump lattices are placed from the die centre, which is now
(152.901, 101.925) um. Each rail's lattice sits a quarter pitch (10 um) from
the centre and steps 40 um until the die edge, and each bump column is moved to
the nearest M9 strap of its rail.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Rail
     - x (um)
     - y (um)
     - Bumps
   * - ``VDD``
     - 24.58 + 40i, i from 0 to 7
     - 11.93 + 40j, j from 0 to 4
     - 8 x 5 = 40
   * - ``VSS``
     - 2.08 + 40i, i from 0 to 7
     - 31.93 + 40j, j from 0 to 4
     - 8 x 5 = 40

The release has 7 x 4 = 28 bumps on each rail. Sign-off feeds a rail at four
points, 2 and 6 um either side of the bump centre, on every strap of that rail
within 8 um of the bump centre. A bump therefore covers three straps (12 points)
unless it lies at the die edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Feed points
     - ``VDD``
     - ``VSS``
   * - 40 bumps x 3 straps x 4 points
     - 480
     - 480
   * - edge column with two straps (five bumps x 4 points)
     - -20 (x = 304.58)
     - -20 (x = 2.08)
   * - south row with its lowest point (y = 5.93) below the straps' ends
     - -23
     -
   * - sign-off feed points
     - 437
     - 460

The power grid stage of the derivative writes the same 437 and 460 points. The
release has 320 points on each rail. The bumps at x = 2.08 and x = 304.58
reach past the west and east edges of the die by 5.9 and 6.8 um, as the
release's edge bumps do, and the die's bump map must match the table above or
the drop must be analysed again.

The static drop on each rail must stay within 3% of the supply, which is
18.9 mV at 0.63 V and 21 mV at 0.70 V, and the block keeps the whole 3% as its
own share. The release measured 1.73% (12.1 mV at 0.70 V) on its worse rail
(run signoff-4), at a macro of the west field. The derivative's power below is
scaled from the release's workload power, so it is an estimate twice over. The
macros are counted, as in the release, at their model's typical figure (3.22 mW
each in the workload) plus the 5 mW each of the block requirements.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - ``dunnock_pwl`` (signoff-4)
     - ``dunnock_pwl4`` (estimate)
   * - macros, model figure and 5 mW each
     - 24 x 8.22 = 197.4 mW
     - 32 x 8.22 = 263.2 mW
   * - of which the 5 mW estimate
     - 120 mW
     - 160 mW
   * - standard cells, scaled by cell count
     - 24.1 mW
     - 32.5 mW
   * - total at TT
     - 221.5 mW
     - 295.7 mW
   * - current at 0.70 V
     - 316 mA
     - 422 mA
   * - current a bump
     - 11.3 mA
     - 10.6 mA
   * - current a feed point
     - 0.99 mA
     - 0.97 mA
   * - power density over the die
     - 4.71 mW per 1,000 um\ :sup:`2`
     - 4.74 mW per 1,000 um\ :sup:`2`

The grid, the bump pitch and the power density are nearly the same, so the
drop should stay near the release's, with one difference. The worst drop lies
at a macro, and the derivative's fields hold four macro rows in 201.69 um where
the release holds three in 175.23 um, 16% more macro current per unit of field
height. Scaling the release's drop by that gives 1.73 x 1.16 = 2.0% (14 mV at
0.70 V). Scaling it by the whole block's power, with no credit for the twelve
more bumps a rail, gives 1.73 x 1.335 = 2.3% as an upper bound. Both are within
3%, the upper bound with about 4.8 mV of margin at 0.70 V. The lattice meets
the macros at other points than in the release, so the measured figure can move
by a few tenths of a point either way.

Scan
~~~~

There are 16 chains on ``clk`` and one on ``aclk``, on the same ports as in the
release (see Modes, scan and clock gating). Every register is a scan flop except
the four synchronizer stages, and the placement deals the ``clk`` flops into a
4 x 4 grid of tiles with equal counts.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``dunnock_pwl``
     - ``dunnock_pwl4``
   * - registers after synthesis
     - 19,274
     - 25,421
   * - scan flops (less four synchronizer stages)
     - 19,270
     - 25,417
   * - ``aclk`` chain
     - 173
     - 173
   * - ``clk`` flops
     - 19,097
     - 25,244
   * - ``clk`` chains, 25,244 / 16 = 1,577.75
     - 1,193 or 1,194
     - 1,577 or 1,578
   * - one load at 100 MHz, longest chain
     - 11.9 us
     - 15.8 us

The ``aclk`` chain holds only the AXI target, which does not depend on
``LANES``. A pattern loads in 1,578 shift cycles while the previous one unloads,
so a pattern takes about 15.8 us of shift.

Latency and the east order
~~~~~~~~~~~~~~~~~~~~~~~~~~

The step timing is the release's (see Step timing), because the input unit
counts fixed cycles from the strobe (result write at s + 1140 and the output
pass from s + 1149) whatever ``LANES`` is. Each lane has its own macros and
solver, and its own reads have priority over host accesses, so the four lanes
run the same schedule side by side.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Worst case of one lane
     - Cycles or edge
   * - five solves of 166 cycles and five checks, from step cycle 4
     - last check in step cycle 4 + 5 x 166 + 5 = 839
   * - with every re-solve turn at the 8-cycle bound (7 measured)
     - last check in step cycle 843
   * - result registers written
     - edge s + 1140
   * - margin before the result write
     - 300 cycles, step cycles 840 to 1139 (296 at the bound)

Without backpressure the output pass loads lane L into the east register in
step cycle 1149 + L, and its beat leaves at edge s + 1150 + L. A step sends
exactly four east beats, in the order lane 0, 1, 2, 3. Lane 3's beat leaves at
edge s + 1153, 1,153 cycles after the strobe, and three edges after the
earliest next strobe at s + 1150. Its latency less its place in the order is
1,150 cycles, as for every lane, and this is the figure that ``latency_min``
and ``latency_max`` measure (see Verification figures). The 256-bit east port
carries one result a cycle, so the four results of a step cannot leave at one
edge. With a strobe every 1,150 cycles, lanes 1 to 3 leave after the next step
has started, each carrying its own step number.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Port use in a step of 1,150 cycles
     - Cycles
   * - west beats (one a lane)
     - 4
   * - east beats
     - 4, at s + 1150 to s + 1153
   * - east cycles without a beat
     - 1,146
   * - east backpressure absorbed without a drop
     - 1,138

The last figure comes from the drop rule (see Drops in the interface
document). If ``east_ready`` is low for k cycles from edge s + 1150, lane 3 is
loaded at s + 1152 + k, and it must be loaded no later than the next result
write at s' + 1140 = s + 2290 when strobes come every 1,150 cycles. So k can
be up to 1,138 cycles, one fewer than with three lanes. A longer stall drops the
results that were not yet loaded, as in the release.

What stays open
~~~~~~~~~~~~~~~

The RTL units and the constraints are the release's. The flow takes the level's
name and ``LANES`` from the Makefile, and only the generated top, the outline in
the floorplan script and the sign-off configuration belong to the derivative
alone. Its limits are the release's, except that they carry no die-area goal
yet. The release's goal holds its outline (47,005 um\ :sup:`2`), and the
derivative's outline gives 62,337.7 um\ :sup:`2`. The figures in this section
come from synthesis (run synth-3), the floorplan and power grid stages and the
release's measurements. The routed and signed-off layout (run signoff-5) gave
the rest:

* setup +25.9 ps at SS and hold +7.4 ps at FF, with the ``aclk`` delay chain
  ended nearest ``clk``'s arrival (8 buffers), so the crossings are 7.4 ps apart
  at SS (runs/layout-4.rst);
* global routing from 10,278 tracks of overflow down to 1, and detailed routing
  with no violation;
* 126,055 standard cells at the end, 7.3% of them SLVT;
* 295.7 mW of workload power at TT and a static drop of 1.58% on the worse
  rail, both resting on the abstract SRAM model.

The die's bump map must still match the derivative's lattice.

As in the release, the macro timing and power come from the abstract model
with a typical view only, and every figure that passes through a macro is an
estimate. The GDS holds no layout for the macros.

Functional ECO 1
----------------

The host firmware of the die has to watch the solver's convergence. In release
1.1 NOT_CONVERGED travels only in the east beats, which go to the next network
tile, and the register unit counts every other result flag. Release 1.2 adds
``NOT_CONVERGED_COUNT`` at 0x020 and the ``STATUS`` bits 16 + L, as the
interface document defines them under Registers, to the four-lane block. The
derivative's layout is frozen at release 1.1, so the change is made as a
functional ECO on that layout, and the result is the sign-off level
``dunnock_pwl4_eco1``. Its module, GDS top cell, LEF macro and Liberty cell keep
the name ``dunnock_pwl4``. The three-lane release and the derivative stay at
release 1.1 and are still built from the same checkout.

RTL change
~~~~~~~~~~

The change is a set of patches in ``eco/dunnock_pwl4_eco1/`` that the build
applies to copies of the RTL, the testbench and the model under the level's
build folder. The RTL follows the ERROR flag, which already has the same
timing:

* Each lane's control unit gets a register ``result_not_converged`` on
  ``clk``. It loads the lane's NOT_CONVERGED flag at ``result_write``, the same
  edge s + 1140 and the same value that the result register takes, and the
  core reset clears it, as it clears ``result_error``. The result register
  itself has no reset, so it can't drive the status bit. The lane passes the
  register out on a new port, and the top (``dunnock_pwl4.sv``, patched in its
  copy like the units) gathers the lanes' bits into a new bus
  ``lane_not_converged`` into the register unit.
* The register unit registers the number of lanes that hold the flag in the
  cycle after ``result_write`` (``not_converged_events``, at s + 1141), as it
  does for ERROR, and a fifth ``pwl_event_counter`` adds it at s + 1142. The
  counter is cleared by ``CLEAR_COUNTERS`` and by the core reset.
* The decode selects word 0x8 (offset 0x020) as a read-only register, so a read
  returns the count and a write answers SLVERR. ``STATUS`` gains the lane flags
  in bits 16 + L.

That is 38 new registers at ``LANES`` = 4: four flag registers, three event
bits, the decode's select flag for word 0x8, and the counter's 30 bits (low 4,
high 12, the registered increment 12, the all-ones flag and the saturation
flag). Two existing registers change their
next-state logic: the decode's ``fault`` flag and the 32-bit read snapshot
``register_snapshot``, whose multiplexer takes the new count and status bits.

The model gains the new register and bits, and its generator writes the vectors
of every run again for the ECO level under ``tests/cases/eco1/lanes4``, because
``STATUS`` reads and the reads of 0x020 (SLVERR in release 1.1) change. A new
run ``not_converged`` gives NOT_CONVERGED results in all four lanes at one edge,
the counter near saturation, ``CLEAR_COUNTERS`` at the edges around an
increment, results that are STALE as well, dropped NOT_CONVERGED results, core
resets near the count, and a write to 0x020. The testbench patch points the ECO
level at those vectors.

Size
~~~~

The frozen netlist gives the old cones of the two changed registers as 246
cells (``register_snapshot``) and 94 (``fault``), and about 180 of them feed
nothing else. The copied cones are somewhat larger than the old ones, since
the read multiplexer takes one more input, so we expect about 550 cells added
(the two cones, about 115 for the counter, 17 for the event bits, 40 in the
lanes and the 38 flops) and about 180 removed. The resynthesized netlist, read
before the first ECO run, gave 512 cone cells and the 38 flops, and 184 gates
of the old cones that feed nothing else. The goals of the ECO level allow
1,500 cells added (the 550, up to 200 repair buffers and new fill beside the
new cells), 1,500 removed (the 184 and displaced fill, in case sign-off counts
it) and 2,500 nets routed again (about 1,300 on new and removed cells, clock
leaves and chain links, and as many again for neighbours that the router
moves).

ECO stage
~~~~~~~~~

The derivative's flow, RTL, testbench, model and scripts are not changed, and
``make`` rebuilds its routed database as before. The ECO stage starts from that
database and its final DEF, whose digest must equal release 1.1's
(381d982c...18c2a from signoff-13 and signoff-17). It runs these steps, each
ending in a saved database:

#. Synthesis of the patched RTL with the release's synthesis script and cell
   list. This netlist is the ECO level's synthesized netlist, against which
   sign-off proves the ECO layout.
#. Netlist patch. Registers are matched by name without the type suffix that
   synthesis appends (``$_DFF_P_``, ``$_SDFF_PP0_`` and so on), because a
   suffix can change with the logic in front of a register. The new registers
   are those of the patched netlist that the frozen database lacks, and the
   stage stops unless they are exactly the 38 planned and no frozen register
   is missing. The changed registers are named in the patch's own list. The
   fan-in cone of each, traced in the patched netlist back to registers,
   macros and ports, is copied into the database as new cells. The cone's
   inputs are joined to the nets that the same-named registers drive in the
   layout, and an input port's cone input to the net behind its port buffer.
   The old cones of the changed registers are then left without loads. The
   sweep starts from their old data nets and goes backwards, removing each
   logic gate that no longer drives anything, and never touches a register,
   macro, tap, filler or decap cell.
#. Placement. Fillers are removed, each new cell is put at the mean position of
   the pins it connects to, and the detailed placer legalizes the new cells
   with every start cell locked.
#. Clock and scan. Each new flop takes its scan twin and joins the register
   tree of ``clk`` on a leaf that drives only registers (no macro pin, no clock
   gate). The tree was built with clusters of at most 24 sinks, and only 20 of
   the 458 ungated register leaves have room, so the nearest leaf with room is
   often far away. A flop goes on the nearest leaf that has fewer than 24 sinks
   and has taken fewer than two new flops, if that leaf lies within 10 um of
   the distance to the nearest register leaf of all. Otherwise the stage adds
   a copy of the nearest leaf's buffer on the same branch net, which later new
   flops nearby may join up to 24 sinks, and puts it amid its flops. Each new flop is inserted into the chain of the nearest ``clk`` chain
   flop, right after it, never into the ``aclk`` chain, and its scan enable
   comes from that flop's scan-enable net. The stage writes the level's own
   chain list with the new lengths.
#. Routing. Each net whose pins changed loses its wires, and global routing
   (incremental) and detailed routing connect them. Repair follows on the
   routed wires, because the placement estimate missed the copied cones' wires
   by up to 180 ps (a path read +25.6 ps on estimates and -157.7 ps once
   extracted).
#. Repair. With every start cell held by ``set_dont_touch`` and locked, slew,
   capacitance and setup are repaired at both corners on extracted wires, so
   only new cells are sized and new buffers go only on changed nets, and the
   changed nets are routed again. Hold is then repaired at the fast corner
   alone, as in the derivative's own hold ECO. Repair can't place a buffer
   ahead of a held cell's pin, so an end there that still misses gets a buffer
   of the stage's own.
#. Finish. The fillers go back at their old places and with their old names
   wherever no new cell lies, and only the gaps beside new cells get new fill.
   Supplies are connected, placement and router DRC are checked, antennas are
   checked (the kit's technology LEF has no antenna rule and no diode cell),
   and the stage writes the final database, DEF, netlist, chain list and a
   summary of cells added, removed, resized and moved and nets routed again.
   The GDS and the picture follow as at the other levels.

The sign-off configuration of the ECO level holds a ``[frozen]`` table against
the frozen DEF. Ports, pins, pin order, outline, placement and the clock tree
are kept, with the removed gates and the new clock sinks named as exceptions,
and the power layers M8 and M9 must be unchanged. Sign-off's placement item
skips filler cells, so the fillers that new cells displace are not named. Its
goals bound the cells moved and resized (none), added and removed, and the
nets routed again, from the patch's size estimate.

1.2 GHz speed grade
-------------------

Dies whose network tiles run at 1.2 GHz need the solver tile at that clock.
The speed grade ``dunnock_pwl4_f1200`` is the function of release 1.2 (the
four-lane derivative with functional ECO 1) with ``clk`` at 1.2 GHz and
``aclk`` at 600 MHz, still rising with every other ``clk`` rise. The 1 us step
is then 1,200 core cycles. The results still leave 1,150 cycles after the
strobe (958 ns), so the network tile gains 50 cycles of the step for its own
solution. The grade takes the place of ``dunnock_pwl4_eco1`` on the die without
a change to the die's floorplan: the module name ``dunnock_pwl4``, the outline,
the pins, the pin order and the M8 and M9 grid are those of release 1.2, and
only the timing views change.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Clock
     - Frequency
     - Period
     - Registers
   * - ``clk``
     - 1.2 GHz
     - 833.333 ps
     - lanes, input, output, registers and all SRAM macros
   * - ``aclk``
     - 600 MHz
     - 1,666.667 ps
     - AXI target only

The uncertainties, the 30 ps between the clock pins, the port budgets in
picoseconds (west 305 ps, east 390 ps, AXI 870 ps), the cell list, the 32%
SLVT share, the 3% limit on static IR drop and every latency in cycles are
those of the other levels. The east port's drop rule is unchanged, so with
1,200-cycle steps it absorbs 1,188 cycles of backpressure. The scan ports and
``rst_n`` take half a core period (416.667 ps) as their budget, ``scan_in[16]``, ``scan_out[16]`` and ``aresetn`` half an AXI
period, and the two resets are bounded by one period of their clock. One
constraints file serves every level. It takes the periods from
``SPEED_GRADE``, which only the grade's make and sign-off configuration set,
so the released levels read the values they always had.

Implementation
~~~~~~~~~~~~~~

The grade is a full layout, not an ECO. The build applies the ECO's patches to
copies of the frozen RTL, as the ECO level does, synthesizes them with the same
script and cell list against the 833.333 ps clock and lays the netlist out
anew with the derivative's flow. Two things differ from the derivative's
layout. The floorplan places the pins from a table of release 1.2's pin places
(``flow/pins_dunnock_pwl4.tcl``, generated from its final DEF by
``make pin-table``) instead of placing them itself, and the placement stage
keeps them there. The placement stage also holds the port buffers from
``buffer_ports`` on, because with the copied pins the timing-driven placer's
repair took most input port buffers off (design review G2). The grade's own
layout settings are in ``flow/grade_f1200.tcl``.

Release 1.2 at 833.333 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

Timed at the grade's clocks with the sign-off's parasitics (run record
grade-1, study), release 1.2's routed layout misses setup at SS by 10.3 ps on
39 endpoints by the worst-path lists (the sign-off counts 35), all in the
solver's arithmetic. Hold at FF does not depend on the
period and stays at +7.4 ps. By the classes of run record paths-1:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - Class
     - Setup at SS
     - Endpoints below 0
     - Worst endpoint
   * - FMA
     - -10.3 ps
     - 8
     - lane 2 ``u_fma.sum_2[30]`` from ``b_1[30]``, 16 cells
   * - reciprocal
     - -10.0 ps
     - 31
     - lane 2 ``u_recip.stage_sum[3][13]`` from ``g_stage[1].negative[0]``
   * - port
     - +15.8 ps
     - 0
     - ``u_reset.u_core_sync.stage1`` from ``rst_n``
   * - solver control
     - +21.0 ps
     - 0
     - lane 1 ``u_solver.issue_valid``
   * - registers
     - +22.2 ps
     - 0
     - ``u_regs.register_snapshot[14]``
   * - breakpoint/re-solve
     - +26.5 ps
     - 0
     - lane 2 ``u_solver.formation_active``

The hold classes at FF are led by the AXI write data inputs (+7.4 ps), the
direct scan hops (+10.3 ps) and the lane control's new flag registers
(+12.8 ps). Macro writes have +112.6 ps of setup and +16.3 ps of hold, and the
``clk``/``aclk`` crossings +167.5 ps and +26.2 ps.

Plan
~~~~

The causes and the fixes chosen, class by class:

* FMA and reciprocal. Their paths are as deep as in release 1.0, and the
  layout repaired them to 869.565 ps only. Synthesis and repair at the new
  period size and swap these cones for the shorter clock. Repair may use SLVT
  cells within the 32% share. A swap on a path's cells costs leakage and
  nothing in hold, since the hold ends of these cones have over 17 ps. Repair
  may also swap the flops, and a faster QN shortens the scan hops that leave
  them (run record paths-1). The grade's layout has 723 SLVT scan flops, and
  the 167 hops under 20 ps that leave them keep at least +13.7 ps of hold at FF
  (run signoff-22, design review G3).
* ``rst_n`` to the core synchronizer. The input delay of half a period counts
  from the late clock arrival of the reference register that
  ``at_mean_arrival`` picks, and the one-period bound leaves out only the
  capture latency. The reference register's insertion delay, the path and the
  flop's setup must therefore fit in half a period, 416.7 ps. In release 1.2
  at 833.333 ps that arrival is 363.4 ps at SS and the path has +16.0 ps. The
  grade's first layout came out with a tree 29 ps later and missed by
  23.7 ps. The fix is a shorter tree: SLVT buffers in the ``clk`` and ``aclk``
  register trees in place of LVT take about an eighth off the insertion delay.
  That also takes the same share off the derated uncommon branches of every
  path. It adds about 2,900 SLVT cells (some 2.3 points of the share) and
  raises the tree's leakage from about 0.2 to 0.8 mW. Hold sees less OCV on the
  branches, and the tree builder's skew limit is unchanged. The released
  levels keep this reset constraint as it is, because a change would move
  their layouts (design review G1).
* Hold at FF. The period does not enter, and the flow's hold repair at FF runs
  as at the other levels. The cases to watch are the direct scan hops and the
  AXI write data inputs, whose capture flops sit on a tree of different cells.
* Not chosen. Useful skew would spend the project's 43.5 ps bound on clock
  skew and the 30 ps window of the port registers. A change to the RTL
  (a retimed FMA or reciprocal stage) would move registers that the locked
  testbench and the equivalence check follow. Neither is needed while the
  layout meets the period.

Power grows with the clock (the dynamic part by 4.3%), and the SLVT share and
clock-tree leakage add a little. Drop follows the current, about 1.6% in
release 1.2 against the 3% limit. The macros' estimate for the grid is
5.25 mW each.
