Dunnock-PWL interface
=====================

Dunnock-PWL has three ports. The west port takes the network tile's voltage
beats and the step strobe, the east port sends one result beat for each lane and
step, and an AXI4-Lite target on the north edge gives the host the tables, the
control and status registers and the counters. The west and east ports run on
``clk``, and the AXI target on ``aclk``, which rises with every other rise of
``clk``.

The rules that a testbench can see at the pins are given here. Edge s, step
cycles and the result contents are defined in the specification under Step
timing and Segment loop and flags.

Ports
-----

The timing budget gives the delay allowed outside the block, measured from the
clock edge at the block's clock pin, and the part of the period left inside
after the 26 ps setup uncertainty. The minimum external delay is 0 for all
ports.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 8 46

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Timing budget (outside / inside)
   * - ``clk``
     - 1
     - in
     -
     - south
     - 869.565 ps period
   * - ``rst_n``
     - 1
     - in
     - none
     - south
     - asynchronous, synchronized inside, timed at 435 / 408 ps on ``clk``
   * - ``aclk``
     - 1
     - in
     -
     - north
     - 1,739.13 ps period
   * - ``aresetn``
     - 1
     - in
     - none
     - north
     - asynchronous, synchronized inside, timed at 870 / 843 ps on ``aclk``
   * - ``west_data``
     - 256
     - in
     - ``clk``
     - west
     - 305 / 538 ps
   * - ``west_valid``
     - 1
     - in
     - ``clk``
     - west
     - 305 / 538 ps
   * - ``west_strobe``
     - 1
     - in
     - ``clk``
     - west
     - 305 / 538 ps
   * - ``west_ready``
     - 1
     - out
     - ``clk``
     - west
     - 305 / 538 ps
   * - ``east_data``
     - 256
     - out
     - ``clk``
     - east
     - 390 / 453 ps
   * - ``east_valid``
     - 1
     - out
     - ``clk``
     - east
     - 390 / 453 ps
   * - ``east_ready``
     - 1
     - in
     - ``clk``
     - east
     - 390 / 453 ps
   * - ``axi_awaddr``
     - 20
     - in
     - ``aclk``
     - north
     - 870 / 843 ps
   * - ``axi_awvalid``
     - 1
     - in
     - ``aclk``
     - north
     - 870 / 843 ps
   * - ``axi_awready``
     - 1
     - out
     - ``aclk``
     - north
     - 870 / 843 ps
   * - ``axi_wdata``
     - 32
     - in
     - ``aclk``
     - north
     - 870 / 843 ps
   * - ``axi_wstrb``
     - 4
     - in
     - ``aclk``
     - north
     - 870 / 843 ps
   * - ``axi_wvalid``
     - 1
     - in
     - ``aclk``
     - north
     - 870 / 843 ps
   * - ``axi_wready``
     - 1
     - out
     - ``aclk``
     - north
     - 870 / 843 ps
   * - ``axi_bresp``
     - 2
     - out
     - ``aclk``
     - north
     - 870 / 843 ps
   * - ``axi_bvalid``
     - 1
     - out
     - ``aclk``
     - north
     - 870 / 843 ps
   * - ``axi_bready``
     - 1
     - in
     - ``aclk``
     - north
     - 870 / 843 ps
   * - ``axi_araddr``
     - 20
     - in
     - ``aclk``
     - north
     - 870 / 843 ps
   * - ``axi_arvalid``
     - 1
     - in
     - ``aclk``
     - north
     - 870 / 843 ps
   * - ``axi_arready``
     - 1
     - out
     - ``aclk``
     - north
     - 870 / 843 ps
   * - ``axi_rdata``
     - 32
     - out
     - ``aclk``
     - north
     - 870 / 843 ps
   * - ``axi_rresp``
     - 2
     - out
     - ``aclk``
     - north
     - 870 / 843 ps
   * - ``axi_rvalid``
     - 1
     - out
     - ``aclk``
     - north
     - 870 / 843 ps
   * - ``axi_rready``
     - 1
     - in
     - ``aclk``
     - north
     - 870 / 843 ps
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - south
     - held at 0 in ``func`` (435 / 408 ps), 3.0 ns in ``shift``
   * - ``scan_in``
     - 17
     - in
     - ``clk``, ``aclk`` for bit 16
     - south
     - 3.0 ns / 6.97 ns of the 10 ns shift period
   * - ``scan_out``
     - 17
     - out
     - ``clk``, ``aclk`` for bit 16
     - south
     - 3.0 ns / 6.97 ns of the 10 ns shift period

``east_ready`` enables the load of the 256-bit east register and the sequencer's
choice of the next lane, so it has the shortest inside budget of any input with
the largest fanout. The AXI outputs are driven from ``aclk`` registers, since a
path from ``clk`` would have no room after the 870 ps output delay.

West port
---------

A beat is taken at a ``clk`` edge where ``west_valid`` and ``west_ready`` are
both high. ``west_ready`` is high at all times except during a core reset (see
Resets).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Content
   * - 191:0
     - voltages
     - open-circuit voltage of port p in bits 32p+31:32p, FP32, volts
   * - 197:192
     - configuration
     - network configuration index, 0 to 63
   * - 199:198
     -
     - ignored
   * - 202:200
     - lane
     - destination lane
   * - 255:203
     -
     - ignored

Each lane has a next bank and a current bank, each holding six voltages and a
configuration. A beat for lane L writes L's next bank and marks it valid. A beat
whose lane field is ``LANES`` or more is discarded.

``west_strobe`` has no handshake. Each ``clk`` edge that samples it high is one
strobe. A strobe is accepted if it is the first since the core reset ended, or
if it comes at least 1,150 edges after the previous accepted strobe. At an
accepted strobe (edge s), each lane whose next bank is valid copies it to the
current bank and clears the mark. A lane whose next bank is not valid keeps its
current bank and its result is flagged STALE. The lanes solve from the current
bank, which stays unchanged until the next accepted strobe.

The first accepted strobe after a core reset starts step 0, and each further one
adds 1. ``STEP_COUNT`` reads the number of accepted strobes, and each beat
carries the low 16 bits of its step number. After a core reset both banks of
each lane hold configuration 0 and voltages +0, and neither is valid.

East port
---------

A beat leaves at a ``clk`` edge where ``east_valid`` and ``east_ready`` are both
high. While ``east_valid`` is high, ``east_data`` holds its value until the beat
leaves. ``east_data`` has no meaning while ``east_valid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Content
   * - 191:0
     - currents
     - current of port p in bits 32p+31:32p, FP32, amperes into the port
   * - 221:192
     - segments
     - segment index of port p in bits 192+5p+4:192+5p
   * - 224:222
     - solve count
     - 1 to 5
   * - 227:225
     - lane
     - lane that computed the result
   * - 228
     - ERROR
     - flag
   * - 229
     - STALE
     - flag
   * - 230
     - NOT_CONVERGED
     - flag
   * - 231
     - HELD
     - flag
   * - 247:232
     - step
     - low 16 bits of the step number
   * - 255:248
     -
     - zero

The specification defines the currents, segments, count and flags of a
result, ERROR results included.

At edge s + 1140 all lanes write their result registers. The output sequencer
starts a pass at edge s + 1149 with lane 0 and walks the lanes in order to
``LANES`` - 1. At each edge it loads the next lane of the pass whose result
register holds a result that has not yet been loaded, provided the east
register is empty or its beat leaves at that edge. A lane without such a result
costs no cycle. Every lane writes a result in every step, so when ``east_ready``
stays high, lane L's beat is presented in step cycle 1149 + L and leaves at
edge s + 1150 + L. Its latency, less its place L in the order, is 1,150 cycles.

When ``east_ready`` is low the beats wait. A beat that is in the east register
stays there, however long ``east_ready`` stays low.

Drops
~~~~~

If a lane's result register still holds a result that has not been loaded into
the east register when the lane writes its next result at s' + 1140, where s'
is the next step's edge s, the old result is dropped and ``DROP_COUNT`` counts
it. A result that is loaded into the east register at that same edge is sent,
not dropped.

A pass that is still waiting on backpressure at s' + 1140 goes on. As the east
register frees, it loads the lanes it had not yet reached, which now hold the
new step's results. The next pass starts at lane 0 at s' + 1149 and loads only
the lanes whose results have not been loaded, so the beats of one step can leave
out of lane order under long backpressure. Each beat carries its lane and step
number.

For example, with three lanes, let ``east_ready`` be low from edge s + 1149,
with lane 0's beat in the east register, until it is high again at edge
s' + 1143. Lanes 1 and 2 drop their step s results at s' + 1140. Lane 0's old
beat leaves at s' + 1143, and the old pass loads lane 1's new result at that
edge and lane 2's at s' + 1144. The pass of step s' loads lane 0 at s' + 1149.
The beats of step s' therefore leave in the order lane 1, lane 2, lane 0.

AXI4-Lite target
----------------

The target is AXI4-Lite on ``aclk`` with 20-bit addresses and 32-bit data. It
has no protection ports. Address bits 1:0 are ignored. The responses are OKAY
(2'b00) and SLVERR (2'b10). A read that answers SLVERR returns 0.

The target has a one-entry slot for each of the AW, W and AR channels. A
channel's ready is high while its slot is empty and the target is accepting
(see Resets). A slot empties when its access is handed to the core. AW and W
may arrive in either order or together.

The target performs one access at a time. An access is handed to the core when
its request is complete (AW and W for a write, AR for a read), no other access
is running and no response is waiting to be taken. With the target idle, that
is the ``aclk`` edge after the handshake that completes the request. After the
host takes a response at an ``aclk`` edge, the next access is handed over at the
following edge at the earliest. When a complete write and a read are both
waiting, the write goes first. Because the slots empty at the hand-over, one more write and one more read can be accepted
while an access runs. Response latency is not fixed, but a response is presented within 1,150
``clk`` cycles of the hand-over.

Registers
~~~~~~~~~

Release 1.2 adds ``NOT_CONVERGED_COUNT`` and the ``STATUS`` NOT_CONVERGED bits
to the four-lane block by a functional ECO, at the level ``dunnock_pwl4_eco1``.
The release levels ``dunnock_pwl`` and ``dunnock_pwl4`` stay as they were in
release 1.1, so at those levels 0x020 answers SLVERR and ``STATUS`` bits 16 and
up read 0. ``ID`` is the same at ``dunnock_pwl4`` and ``dunnock_pwl4_eco1``, so
firmware tells release 1.2 by a read of 0x020, which answers OKAY only there.
The last column gives the first release of each field.

.. list-table::
   :header-rows: 1
   :widths: 11 19 7 12 41 10

   * - Offset
     - Name
     - Access
     - Reset value
     - Content
     - From
   * - 0x000
     - ``ID``
     - RO
     - 0x50574C00 + ``LANES``
     - lane count in bits 7:0
     - 1.0
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000001
     - bit 0 ``START_LOAD``, bit 1 ``CLEAR_COUNTERS``
     - 1.0
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000000
     - bit 0 ``STEP_ACTIVE``, bit 8 + L lane L's result has ERROR, bit 16 + L
       lane L's result has NOT_CONVERGED
     - 1.0, bits 16 + L 1.2
   * - 0x00C
     - ``STEP_COUNT``
     - RO
     - 0x00000000
     - accepted strobes since the core reset, 32 bits, wraps
     - 1.0
   * - 0x010
     - ``OVERRUN_COUNT``
     - RO
     - 0x00000000
     - ignored strobes
     - 1.0
   * - 0x014
     - ``DROP_COUNT``
     - RO
     - 0x00000000
     - dropped results
     - 1.0
   * - 0x018
     - ``STALE_COUNT``
     - RO
     - 0x00000000
     - lane-steps flagged STALE
     - 1.0
   * - 0x01C
     - ``ERROR_COUNT``
     - RO
     - 0x00000000
     - lane-steps with ERROR
     - 1.0
   * - 0x020
     - ``NOT_CONVERGED_COUNT``
     - RO
     - 0x00000000
     - lane-steps with NOT_CONVERGED
     - 1.2
   * - 0x040 + 4L
     - ``START_SEGMENT_L``
     - RW
     - 0x00000000
     - start segment of port p in bits 5p+4:5p, for L < ``LANES``
     - 1.0

Bits that the table does not name read 0 and ignore writes. Register writes
honour byte strobes, so byte k changes only when ``axi_wstrb[k]`` is 1, and a
write to an RW register with no strobe bit set changes nothing and answers
OKAY. A write to an RO register answers SLVERR whatever its strobes. When the
target and the register unit are idle, a register write whose request
completes at edge T takes effect at ``clk`` edge T + 6, counted in ``clk``
edges. This places the rows on counters and ``CLEAR_COUNTERS`` below. The reset values
are those after a core reset, which is the only reset the registers see.

``START_LOAD`` reads 1 while a start-segment load is pending. Writing 1 requests
a load, and writing 0 has no effect. A core reset sets it. A strobe accepted at
edge s loads the start segments if ``START_LOAD`` is 1 in step cycle 0, and
``START_LOAD`` is cleared at edge s + 1. The load copies ``START_SEGMENT_L``, as
held in step cycle 0, into the six ports of lane L.

Writing 1 to ``CLEAR_COUNTERS`` clears the event counters, which are the four
of release 1.0 and ``NOT_CONVERGED_COUNT``. It reads 0 and does not clear
``STEP_COUNT``.

The event counters are 16 bits wide in bits 15:0 and saturate at 0xFFFF. When
several lanes give an event at one edge, the counter adds their number.
``OVERRUN_COUNT`` counts each ignored strobe, ``STALE_COUNT`` the lanes flagged
STALE at edge s, and ``DROP_COUNT``, ``ERROR_COUNT`` and
``NOT_CONVERGED_COUNT`` the lanes that drop a result, write an ERROR result or
write a NOT_CONVERGED result at edge s + 1140. A counter changes two edges after
its event, for example at s + 1142 for a drop. ``STEP_COUNT`` changes at edge
s + 1. A result is counted by each flag that it carries, so a result that is
both STALE and NOT_CONVERGED adds one to each of the two counters. A result is
never both ERROR and NOT_CONVERGED (see Segment loop and flags in the
specification). A dropped result has already been counted by its flags when it
was written.

``STEP_ACTIVE`` is 1 from edge s until edge s + 1150, and stays 1 when the next
strobe is accepted at that edge. The ERROR bit of lane L is 1 while L's result
register holds an ERROR result, and the NOT_CONVERGED bit while it holds a
NOT_CONVERGED result. Both change at edge s + 1140, and a core reset clears
them.

A write to an RO register, any access to another address below 0x10000, to a
lane window with L >= ``LANES``, or at 0x10000 + 0x4000 x ``LANES`` or above
answers SLVERR and changes nothing.

Table map
~~~~~~~~~

Lane L's tables are in a 16 KiB window at 0x10000 + 0x4000 x L. The tables are
made of 64-bit words, one macro word each, and bit 2 of the address selects the
upper (1) or lower (0) half.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Window offset
     - Table
     - Word to macro
   * - 0x0000 to 0x2FFF
     - matrix
     - w = offset >> 3, macro M(w >> 8), address w & 255
   * - 0x3000 to 0x3FFF
     - segment
     - w = (offset - 0x3000) >> 3, macro S0 if w is even and S1 if odd,
       address w >> 1

Entry z\ :sub:`ij` of configuration c is at window offset 0x800 x (3 x (i mod 2)
+ j div 2) + 8 x (3c + i div 2) + 4 x (j mod 2). For example, z\ :sub:`34` of
configuration 1 in lane 2 is in M5 at address 4, lower half, which is AXI
address 0x10000 + 0x8000 + 0x2820 = 0x1A820.

The entry of port p and segment s starts at window offset 0x3000 + 16 x (32p +
s) and holds the lower breakpoint (+0), the upper breakpoint (+4), the
resistance (+8) and the offset (+12). The first two form one S0 word and the
last two one S1 word. For example, segment 5 of port 2 starts at 0x3450.

Macro addresses that the lanes never read (matrix addresses 192 to 255, and
segment entries of ports 6 and 7 at 0x3C00 to 0x3FFF) are read and written like
the others.

The macros have no write mask, so a table word is written whole. A write to a
lower half with ``axi_wstrb`` = 4'hF is held in a stage together with its word
(lane, macro and address) and answers OKAY, and the macro is not written. A
write to an upper half with ``axi_wstrb`` = 4'hF, when the stage holds the lower
half of the same word, writes {upper, staged lower} to the macro, empties the
stage and answers OKAY. Any other table write answers SLVERR and changes
nothing, the stage included. A table read returns the addressed half of the word
as stored in the macro, not the stage. There is one stage for the block. It
lies in the core, so a core reset empties it and an AXI reset alone keeps it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - lane read and AXI table access on one macro in one cycle
     - The lane reads. The AXI access is performed in the next cycle in which
       the lane leaves that macro free. Lane timing does not depend on AXI
       traffic.
   * - AXI write to a configuration or segment entry that a lane uses in the
       same step
     - No error. Each macro word that the lane reads is the old or the new one,
       word by word, so the step's result cannot be predicted and the order is
       free. Two matrix entries in one word are both old or both new, while the
       breakpoints (S0) and the resistance and offset (S1) of one segment entry
       can mix. Later steps use the new contents.
   * - two beats for one lane in one step
     - The second replaces the first.
   * - beat accepted at the strobe's edge s
     - It belongs to the next step.
   * - strobe less than 1,150 edges after the last accepted one
     - Ignored and counted in ``OVERRUN_COUNT``. It has no other effect, and a
       beat taken at that edge is handled as usual.
   * - east backpressure against the next result
     - At s' + 1140 a result not yet loaded into the east register is dropped and
       counted, and a pass still waiting goes on with the new results, as given
       under Drops.
   * - read and write waiting at the AXI target together
     - The write goes first when both its AW and W have arrived, so a read of
       the same address returns the new value. A read that started before the
       write was complete returns the old value.
   * - new lower half while one is staged
     - The new lower half replaces the stage.
   * - upper half whose stage is empty or holds another word
     - SLVERR, nothing written, the stage kept.
   * - ``START_LOAD`` write near an accepted strobe
     - A write of 1 that takes effect at edge s or before is used by this
       strobe and cleared at s + 1. One that takes effect at s + 1 keeps
       ``START_LOAD`` set, so the following strobe loads again. Seen from the
       AXI port the order is free.
   * - counter change and ``CLEAR_COUNTERS`` at one edge
     - The counter reads 0 and the event is lost.
   * - AXI read of a counter or of ``STATUS`` near the edge at which it changes
     - The read returns the value from before or from after that edge. Response
       latency is not fixed, so the order is free at the AXI port.
   * - AXI access when a core reset begins
     - An access handed to the core whose answer the target has not taken
       before B gets SLVERR. A table write among them is made if it reaches
       its macro by edge b + 4, and lost otherwise, whatever its answer. An
       access still in the target waits and is performed after the reset. See
       Core reset.

Resets
------

Each reset enters its domain through a two-flop synchronizer. The edges below
assume that the pin changes at least a setup time before a clock edge. Edge b
and edge a are the ``clk`` edges at which the first synchronizer stage samples
``rst_n`` low and high, and edge c and edge d the ``aclk`` edges at which it
samples ``aresetn`` low and high. A reset must be held low for at least eight
cycles of its own clock, with both clocks running.

Core reset
~~~~~~~~~~

A core reset alone stops the lanes mid-step and clears the input banks, the
output register and sequencer, the result registers, the segment state, the
registers and counters and the table stage. It keeps the table contents. The AXI
target is not reset. The target and both port units take their reset from an
early tap, two core cycles ahead of the rest of the core, so they stop before
any logic behind them is in reset.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Edge
     - Event
   * - b + 2
     - Early tap asserted. ``west_ready`` and ``east_valid`` are low after this
       edge. A west beat or a strobe taken at b + 2 is lost, and no strobe from
       here to the end of the reset is counted. A beat that leaves east at
       b + 2 or earlier is sent, and one still waiting is lost.
   * - b + 3
     - The input and output units take their reset values, so the input banks
       are cleared.
   * - B, the first ``aclk`` edge from b + 3 on
     - The target samples the tap, and its readies are low after B. An access
       handed to the core whose answer the target has not taken before B, one
       answered at B included, is answered at B with SLVERR (a read returns 0).
       A read answered before B returns the values from before the reset. An
       access taken into the target's slots at B or before and not yet handed
       to the core waits.
   * - b + 5
     - The lanes and the register unit take their reset values.
   * - a + 2
     - Early tap and core reset released. This is the last edge at which any
       core register takes its reset value, and ``west_ready`` is high after
       it. ``east_valid`` stays low until the first beat of step 0.
   * - a + 3
     - First edge at which a west beat or a strobe can be accepted. Both are
       handled as at any later edge, so a strobe here is accepted and starts
       step 0.
   * - A, the first ``aclk`` edge from a + 3 on
     - The target samples the tap released.
   * - A + 1 (``aclk``)
     - Readies high after this edge, for each channel whose slot is empty. A
       waiting access is handed to the core at this edge.
   * - A + 2 (``aclk``)
     - First AXI handshake. An access completed here is performed on the reset
       core like any later one. A register write takes effect, a table half is
       staged or written as its rules give, and a read taken at the same edge
       is performed after the write.

A table write handed to the core at ``aclk`` edge H reaches its macro at
``clk`` edge H + 5, or later while the lane reads that macro. The write is made
if that edge is b + 4 or earlier, and lost if it is later, because the lanes
take no table access from b + 5 on. Its answer does not tell which, since the
target answers SLVERR at B if it has not taken the core's answer before B. A
register write or a lower half leaves nothing behind either way, because the reset
clears the registers and the stage. For example, let the W handshake at
``aclk`` edge T complete the upper half of a word while the target is idle and
the lane does not read that macro. The write is handed over at T + 2 and
reaches the macro at T + 7, counted in ``clk`` edges. With b = T + 3 the word is
written and the write answers SLVERR. With b = T + 2 it is lost and also
answers SLVERR.

Responses can be taken at any time during the reset. An access that waited in
the target through the reset is performed on the reset core and answered
normally. For example, an upper-half table write that waited answers SLVERR,
because the reset emptied the stage. A write of which only the address or only
the data had arrived by B is performed normally once the rest arrives. After
the reset, ``START_LOAD`` is 1 and every ``START_SEGMENT_L`` is 0, so the first
strobe loads segment 0 into all ports unless the host has written other start
segments before it.

The target acts on the value of the tap at each ``aclk`` edge. When a second
core reset begins a few edges after the release of the one before, edge A + 1
of the first can be edge B of the second, and then B wins: the readies stay
low, no waiting access is handed over, and the target opens only at A + 1 of
the second reset. This happens when the second reset begins at a + 1 or a + 2
of the first, and at a + 3 when a + 3 is not an ``aclk`` edge. For b = a + 1,
the tap is released for one ``clk`` cycle only, and where a + 3 is not an
``aclk`` edge the target never samples the release at all.

AXI reset
~~~~~~~~~

An AXI reset alone clears the target. The core keeps stepping throughout, and
the table stage is kept.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - ``aclk`` edge
     - Event
   * - c + 1
     - The synchronized reset is asserted. Readies, ``axi_bvalid`` and
       ``axi_rvalid`` are low after this edge, because the reset also gates
       them directly.
   * - c + 2
     - The target registers take their reset values. Responses in flight are
       dropped. Accesses in the slots, including any whose handshake completed
       at c + 1, are dropped without being performed.
   * - d + 1
     - Last edge at which the target takes its reset values.
   * - P, the first edge from d + 2 on at which the target samples that the
       core has no access pending
     - With nothing pending, P = d + 2.
   * - P + 1
     - Readies high after this edge.
   * - P + 2
     - First AXI handshake. An access completed here is performed like any
       later one, so a register or table write takes effect, and a read taken
       at the same edge is performed after the write.

An access that had been handed to the core by edge c + 1 is completed there,
because the core keeps its record under ``rst_n`` alone, and only its response
is lost.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each reset does what it does alone. They may be asserted and released in either
order. The target accepts again after the later of the two releases, by
whichever rule above gives the later edge.

After power-up the macro contents are undefined, and a core reset does not
change them. The host must load each configuration and segment table that a
lane will use before the strobe that uses them. A step that reads unloaded words
gives an unpredictable result, which may be flagged ERROR.
