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
host sets ``CONTROL.START_LOAD``, all ports of all lanes take their start
segment from the ``START_SEGMENT`` registers at the next accepted strobe, before
the first solve.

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
