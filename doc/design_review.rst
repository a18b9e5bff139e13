Dunnock-PWL design review
=========================

The plan was reviewed before design work, from the block requirements and the
plan alone. The reviewers worked concrete cases through it (area and pin counts,
timing budgets across boundaries and corners, clocks, power and the design's
hazards) and reported only faults that they could show. Findings R1 to R9 come
from that review. A second review of the completed plan found S1 to S4. The
specification and the interface document carry the fixes below. The plan of the
four-lane derivative ``dunnock_pwl4`` (specification, Four-lane derivative) was
reviewed in the same way, from the block requirements and that section alone,
and D1 to D8 are its findings. V1 was found later, when the reference model was
checked edge by edge against the interface document. The change of release
1.2 (interface, Registers, and specification, Functional ECO 1) was reviewed
before its patch was written, from the block requirements, the interface
change and the ECO plan, and E1 to E9 are its findings. The cases that gave no
finding were a counter increment beside ``CLEAR_COUNTERS``, a core reset
between s + 1137 and s + 1141, a read of 0x020 at the edge it changes, four
lanes at one edge near saturation, and results that are STALE, ERROR or
dropped. The plan of the 1.2 GHz speed grade (specification, 1.2 GHz speed
grade) was reviewed from the block requirements, the grade's locked limits and
the plan, with release 1.2's layout timed at 833.333 ps and the grade's first
layouts as data, and G1 to G4 are its findings. The cases that gave no finding
were hold at FF on the direct scan hops and the AXI inputs, the ``clk``/``aclk``
crossings at 600 MHz, the macro paths at the shorter period, the drop with more
SLVT at the faster clock, the port budgets (east outputs at +136.5 ps against
their 390 ps), the pin copy and the grid, the SLVT share and the latency in
cycles.

The last column names the tests and runs that cover each finding. The
testbench runs are those of the top-level testbench (``make bench``, one run
each), and the unit testbenches are in ``tests/unit``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Core reset alone. ``rst_n`` falls and the ``clk`` registers are in reset
       by edge 3, but the AXI target can only see it at edge 3 or 4. It still
       completes a handshake, and an access already handed to the core waits for
       an answer that does not come, so ``axi_rvalid`` or ``axi_bvalid`` stays
       low.
     - high
     - The core reset is sequenced. The target and both port units take an
       early tap, the rest of the core enters reset two core cycles later, an
       access inside the core answers SLVERR, an access still in the target
       waits, and the target accepts again only after it has sampled the core
       out of reset.
     - Run ``core_reset`` (a reset in mid-step with a read, a register write
       and a table write at its edge, accesses in the first ``aclk`` cycle
       after it, a write waiting in the target through a second reset, and a
       strobe on the first edge after the reset that can take one). The unit
       testbench ``tests/unit/shared`` checks the SLVERR, the waiting write
       and the first handshake in the second ``aclk`` cycle after the target
       sees the core out of reset. ``scripts/reset_sim.tcl`` finds no control
       output unknown after reset in the routed netlist.
   * - R2
     - AXI reset alone while a table write waits behind a lane's 18 segment
       reads. ``aresetn`` clears the target's request state, and the first read
       after the reset takes the write's completion or replaces it, so it
       returns data from the wrong address.
     - high
     - The record of an access handed to the core lives on the core side under
       ``rst_n`` alone. After ``aresetn`` the target keeps its readies low until
       the core reports nothing pending.
     - Run ``axi_reset`` (the upper half of a segment-table write reaches the
       core as lane 0 reads its segment table, then read-backs from the first
       ``aclk`` cycle after the reset). ``tests/unit/shared`` checks that the
       core completes the write, that its response is dropped and that the
       read is taken no earlier than the second ``aclk`` cycle after the core
       reports nothing pending.
   * - R3
     - Strobes every 1,150 cycles. Lanes 1 to 3 of step N are loaded into the
       east register in cycles 1,150 to 1,152, after strobe N + 1 has moved the
       live step counter, so they leave with step N + 1's number.
     - medium
     - Each lane's result register takes the step number at the strobe, and the
       beat sequencer counts from its own step's strobe.
     - Run ``workload``, which checks the data, lane, step number and accept
       edge of every beat over 36 steps at a 1,150-cycle strobe interval.
   * - R4
     - A core reset clears both the start-segment register and the segment
       state, and nothing copies the host's later write into the lanes. A port
       meant to start in segment 12 starts in 0, and the first step ends
       unconverged.
     - medium
     - A core reset sets ``START_LOAD``, the host can set it too, and each port
       takes its ``START_SEGMENT`` value at the next accepted strobe.
     - Run ``start_segments`` (start segments written after a core reset and
       on a host request, each step compared with the model) and run
       ``core_reset``.
   * - R5
     - A +inf input voltage or a zero pivot gives infinite or NaN currents, and
       the walk of one segment a solve is still committed, so the next clean
       step starts four segments away.
     - medium
     - A pivot error or any non-finite input or current ends the loop, the beat
       is sent with ERROR, and all segment indices return to their values at the
       strobe.
     - Run ``error_steps`` (infinite and NaN voltages, zero and negative pivots
       after segment moves, each followed by clean steps compared with the
       model) and the errors vectors of the lane testbench
       (``tests/unit/lane``).
   * - R6
     - With ``LANES`` at 2, 3 or 5, four chains a stripe no longer match
       ``scan_in[16:0]``, and the fixed-width macro fields leave a logic field
       86% full at 3 lanes (172% at 2) or stripes without channels at 5.
     - medium
     - 16 ``clk`` chains and one ``aclk`` chain whatever the ``LANES``. Each
       field's macro grid is derived from ``LANES`` and the outline. At
       ``LANES`` = 3 the fields are three rows of two pairs, and the cells also
       use the channels between the macro rows (52% of the rows at 62%
       utilization).
     - ``LANES`` = 3, with its floorplan placed and routed by the layout flow
       (runs layout-2 and signoff-2). ``scripts/check_floorplan.tcl``
       checks utilization, macro fields and orientation, pin sides and the
       16 + 1 chains in CI, and ``scripts/scan_shift.tcl`` shifts through all
       17 chains of the routed netlist.
   * - R7
     - The segment state holds 6 x 256 bits of entries plus the indices, more
       than its 2,000-instance budget, and the twelve FP32 compares need about
       1,000 cells, so a lane is nearer 21,500 instances than 20,000.
     - medium
     - Unit figures marked as estimates and replaced by the counts of the first
       synthesis, which set ``LANES``.
     - The synth-1 (``LANES`` = 4) and synth-2 (``LANES`` = 3) run records in
       runs/, with the cell count of each unit. A lane is about 23,100 cells.
   * - R8
     - An upper-half table write with ``axi_wstrb`` = 4'b1100 stores all 64
       bits, with bytes that the master marked invalid and a staged half that may
       belong to another word, and answers OKAY.
     - medium
     - Table writes need ``axi_wstrb`` = 4'hF and a staged lower half of the
       same word, or they answer SLVERR and write nothing. Registers honour
       byte strobes.
     - Run ``axi_errors`` (every partial strobe on both halves in each channel
       order, halves of another word and lane, unmapped addresses, read-only
       registers, lanes beyond ``LANES``) and ``tests/unit/shared``.
   * - R9
     - The plan had the datapath crossing the macro fields on M5 to M7, but M5
       and M7 run north-south, so only M6 can carry it over the macros.
     - low
     - The crossing uses M6 over the macros and M4 in the channels, and its
       track need is derived (about 640 of 889 horizontal tracks a lane at
       ``LANES`` = 3).
     - The global route of run layout-2, with no overflow on any layer, and its congestion map (``make pnr-pictures``).
   * - S1
     - The result register overwritten before its beat left. Results were
       written when each lane finished. A lane that converges in one solve
       writes step N + 1's result about 190 cycles after strobe N + 1, while its
       step N beat may still wait behind a short east stall. That beat is lost
       after only about 200 cycles of backpressure, and whether it is lost
       depends on the next step's solve count.
     - medium
     - Every lane writes its result register at the fixed edge s + 1140. A
       result still pending then is dropped and counted in ``DROP_COUNT``, and
       the output pass starts at s + 1149.
     - Runs ``east_stall`` (the same long stall over steps of one and of five
       solves) and ``backpressure`` (short waits lose nothing, and passes that
       wait across the next result write). ``tests/unit/shared`` checks the
       drops and ``DROP_COUNT``.
   * - S2
     - The undefined outcome at the end of the loop. A port that alternates
       between two segments still wants to move after the fifth solve. The plan
       did not say whether that move is committed, which currents, segments and
       count the beat carries, or whether a port held at segment 0 or 31 forces
       another solve, so the model and the RTL could start the next step from
       different segments.
     - medium
     - After the fifth solve no port moves and the result is flagged
       NOT_CONVERGED with the fifth solve's currents and segments. A held port
       never causes a re-solve and sets HELD for the rest of the step.
     - Run ``segment_limits`` (steps that do not converge, ports held at both
       table ends, HELD from an earlier check only and before an error, each
       compared with the model over the step and the next) and the limits
       vectors of ``tests/unit/lane``.
   * - S3
     - The ``clk``/``aclk`` pin skew. Paths between the two clocks are
       single-cycle paths with hold checked at the same edge, and nothing
       bounded the skew between the two clock pins. A short ``clk``-to-``aclk``
       path that meets hold inside the block with a few picoseconds to spare
       fails at the fast corner once the die delivers ``aclk`` 40 ps after
       ``clk``.
     - high
     - The constraints add 30 ps of uncertainty to setup and hold on all paths
       between ``clk`` and ``aclk``, and the integration notes allow at most
       30 ps of skew between the two pins.
     - ``constraints/func.sdc`` (56 ps setup and 38 ps hold uncertainty between
       ``clk`` and ``aclk``), so every timing run of the layout flow checks
       these paths at both corners.
   * - S4
     - The undefined error beat. A zero pivot in the third solve ends the loop
       and restores the segments, but the plan left the beat's currents, segment
       field and solve count open. The RTL could send solve 3's NaN currents or
       solve 2's currents, with a count of 2 or 3, so the testbench cannot check
       an error beat.
     - medium
     - An ERROR result carries all currents +0, the segments as at the strobe
       and the failing solve's number. NOT_CONVERGED is clear, and HELD tells
       whether an earlier check of the step held a port.
     - Run ``error_steps`` (non-finite voltages, a zero first pivot and a NaN
       entry of a loaded impedance matrix in solve 1, zero and negative pivots
       after segment moves, each beat compared with the model) and the errors
       vectors of ``tests/unit/lane``.
   * - D1
     - East order with four lanes. After a strobe at edge s the beats leave at
       s + 1150 to s + 1153, so lanes 1 to 3 leave 1 to 3 cycles after 1,150,
       and lane 3 leaves after the next strobe. The latency figures subtract
       the lane's place, so they read 1,150 by construction. A core reset at
       s + 1151 to s + 1153 cuts the burst short.
     - high
     - None to the design. One 256-bit port carries one result a cycle, and
       the order and the measure are those of the release (interface,
       east port), where lane 0 leaves at exactly s + 1150 and lane L at
       s + 1150 + L. The derivative section states this reading. A core
       reset drops the beats not yet accepted, as in the release.
     - Run ``workload`` at both levels checks the edge of every beat against
       s + 1150 + L (figures ``bench_latency_min`` and ``bench_latency_max``).
       Run ``east_reset`` at both levels puts edge b + 2 of a core reset one
       edge before the first beat and on each beat of the burst, so 0 to
       ``LANES`` beats are sent. Two more resets come under backpressure,
       where the waiting beat leaves if ``east_ready`` returns at b + 2 and
       is lost if it returns at b + 3. The step after each reset comes out
       whole. ``make bench-faults`` sees the run fail when the east port
       closes an edge late.
   * - D2
     - Two designs. The release keeps three lanes and 24 macros while the
       derivative adds a second sign-off level, whose top is generated.
     - high
     - None. Release 1.0 is handed over and stays buildable, and the
       derivative is the four-lane block of the requirements as a level of
       its own. Its top is generated from the release top, so both keep one
       body, and only the module name and the ``LANES`` default differ.
     - ``make check-derived-top`` in CI, and each level's equivalence proof
       of its netlists against its own top.
   * - D3
     - Tracks across the macro fields. With the channel M4 under the M8 via
       stacks and the north AXI pins counted, a lane's band has about 577
       tracks, and a per-macro copy of the table write data would need 617 to
       655.
     - medium
     - The table write data stays one bus, and the layout is judged at global
       route before detailed routing.
     - Run layout-4: global route of the placed derivative and its
       congestion map, then detailed routing with no violation.
   * - D4
     - West fan-out. Each west bit and the strobe reach the next-state logic
       of all four banks, up to about 300 um from the pin, inside the 305 ps
       west budget, and the plan gave no figure for it.
     - medium
     - None before layout. The port paths are timed like all others.
     - Sign-off slack at SS and FF with 5% OCV (run signoff-5) and the worst
       paths by class, ``west input`` among them.
   * - D5
     - Insertion delay under OCV. Port paths lose about 5% of the insertion
       delay, and ``clk`` to ``aclk`` paths about 5% of both trees, so the
       added 30 ps of crossing uncertainty is used up near 300 ps of insertion.
     - medium
     - The crossing paths are timed with the tree's own delays and the 5%
       OCV, so the sign-off slack already counts this loss. The insertion and
       the ``aclk`` offset are reported at both corners.
     - ``make LEVEL=dunnock_pwl4 clock-report`` (insertion, skew and the
       crossing offset at SS and FF) and sign-off slack at both corners.
   * - D6
     - Static drop at 0.63 V. The plan's currents were at 0.70 V, and the
       macros were counted at 8.22 mW, not the 5 mW of the requirements.
     - medium
     - The plan's estimate is only a guide. The limit that counts is the
       sign-off drop analysis, with 5 mW for each macro from the limits.
     - Sign-off ``ir`` on the routed derivative (run signoff-5).
   * - D7
     - No die-area goal. The derivative's limits carry none, so a layout on
       any outline could pass.
     - medium
     - The outline stands in the floorplan script and is held by the
       floorplan check, die and core boxes to the nanometre. The die area
       (62,337.7 um2) is to join the limits.
     - ``make LEVEL=dunnock_pwl4 check-floorplan`` in CI, and its bad case of
       a die one site wider.
   * - D8
     - Latency margin. 1140 - 839 = 301 was given as 300 and 1140 - 843 as
       297, so the two figures counted differently.
     - low
     - Both count the step cycles after the last check up to the write,
       840 to 1139, so 300 and 296 at the 8-cycle bound.
     - Lane testbench figure ``lane_finish_cycle_max`` (839).
   * - V1
     - West port after a core reset. The interface releases the early tap at
       edge a + 2 and takes the first west beat or strobe at a + 3, but the
       reference model took them from edge a. A strobe at a to a + 2 would
       have started step 0 there in the model, and a beat would have made its
       lane fresh, while the block refuses both. No run drove the port on
       those edges, so the testbench could not see the difference.
     - medium
     - None to the design, whose port follows the interface. The model drops
       west beats and strobes up to a + 2 and takes them from a + 3. The
       testbench checks ``west_ready`` on every edge of a core reset (high at
       b to b + 2, low from b + 3 to a + 2, high from a + 3) and treats a
       beat or strobe refused while the port is closed as no fault.
     - Run ``west_reset`` at both levels offers a west beat and a strobe on
       every edge from b to a + 4 of a core reset, 13 resets with the core
       idle and 13 in mid-step. Step 0 after each reset must start at a + 3,
       or at a + 4 when that is the first strobe, and leave 1,150 cycles
       later. For offers from a on, the following step shows the offered
       lane fresh only if its beat was taken. The same run holds resets of
       40 and 100 cycles, and pairs whose second reset begins 1 to 4 edges
       after the first ends, with a beat and a strobe on every edge from a - 1
       of the first to a + 4 of the second. ``make bench-faults`` sees the
       run fail when the west port opens an edge early or late, and when a
       reset at a + 1 of the one before closes it an edge late.
   * - E1
     - New clock sinks. The tree was built with clusters of at most 24 sinks,
       and 448 of the 2,239 leaves are full, among them all five leaves of the
       error counter. With the nearest-sink rule, 19 of the new counter's
       flops would land on ``clknet_leaf_613_clk`` (24 to 43 sinks on a BUFx8
       that the ECO may not size), slowing existing registers that no repair
       can reach. The nearest ungated sink can also be a macro pin on the
       early branch, 58.4 ps ahead at SS.
     - high
     - Each new flop goes on a leaf that drives only registers of the ``clk``
       register tree. Only 20 of the 458 such leaves have room, and the first
       layout with the rule put 23 flops on one distant leaf (hold -82 ps), so
       an old leaf takes at most two new flops, and where the nearest leaf
       with room is over 10 um further than the nearest leaf, a copy of the
       nearest leaf's buffer is added on its branch net for the new flops.
     - Run eco-1 (leaf loads), make clock-report at SS and FF on the ECO
       layout.
   * - E2
     - Scan chains. The nearest chain flop ignores the clock: 11 of the 463
       register-unit flops have an ``aclk`` flop nearest (``access_address[17]``
       is 0.54 um from ``u_axi.request_address[9]`` in chain 16), so a new flop
       could join the ``aclk`` chain. The plan also wrote no chain list for the
       ECO level, which the scan shift simulation reads.
     - medium
     - Only ``clk`` chain flops are taken, and the stage writes the level's
       chain list with the new lengths.
     - make scan-shift and make check-floorplan at the ECO level.
   * - E3
     - Dead-gate sweep. "Every gate that drives nothing" matches only physical
       cells in the frozen netlist (5,936 taps, 47,406 decaps, 55,411 fillers),
       and the exceptions were to take whatever was removed, so removed taps
       would pass. The fillers removed for placement were not named at all.
     - medium
     - The sweep goes backwards from the old data nets of the changed
       registers and skips physical cells. Fillers go back at their places and
       names where no new cell lies. Sign-off's placement item skips fillers,
       so the displaced ones are not named, and the removed gates are listed
       by name from the stage's own record.
     - Run eco-1 (removed cells by kind), sign-off frozen and placement.
   * - E4
     - Register names. Names carry the type suffix of synthesis, which already
       differs within one statement (``error_events[0]`` is ``$_DFF_P_``,
       ``[2]`` is ``$_SDFF_PP0_``). A suffix that changes in the new synthesis
       makes an existing register look new, and it would be copied while the
       old one stayed.
     - medium
     - Names are matched without the suffix, and the stage stops unless
       exactly the 38 planned registers are new and none is missing.
     - Run eco-1 (register match), sign-off equiv.
   * - E5
     - Size estimate. The goals were to come from the patch's estimate, and
       the plan gave none.
     - medium
     - The plan gives about 550 cells added and 180 removed from the frozen
       cones, and the goals come from the resynthesized netlist's counts.
     - Sign-off goals of ``dunnock_pwl4_eco1``, runs/eco-1.rst.
   * - E6
     - Testbench and model. Only the RTL was to be patched, but the release
       vectors expect SLVERR on a read of 0x020 (run ``axi_errors``) and the
       model's ``STATUS`` has no bits 16 + L, so the ECO bench would fail or
       leave the new logic untested.
     - medium
     - Model, generator and testbench patches, vectors for the ECO level and
       a new run ``not_converged``.
     - Run ``not_converged`` and every run with the ECO vectors.
   * - E7
     - The change list named no new lane port and no bus in the generated top.
     - low
     - Both are named in the plan and patched in the level's copies.
     - Sign-off rtl and equiv at the ECO level.
   * - E8
     - A write with no strobe bit to an RO register. One rule gave OKAY and
       another SLVERR, and the RTL answers SLVERR.
     - low
     - The interface says that a write to an RO register answers SLVERR
       whatever its strobes, and OKAY with no strobe applies to RW registers.
     - Not run: run ``not_converged`` writes 0x020 with all strobes and with
       two, but no run writes an RO register with none. The decode sets the
       fault from the write and the address alone (``pwl_regs.sv``), which
       rests on reading the RTL.
   * - E9
     - ``ID``. The table gave 0x50574C03 for every level, and ``dunnock_pwl4``
       and ``dunnock_pwl4_eco1`` share 0x50574C04, so firmware could not tell
       release 1.2.
     - low
     - The table gives 0x50574C00 + ``LANES``, and the interface says that a
       read of 0x020 answers OKAY only at release 1.2.
     - Run ``axi_errors`` at the release levels (SLVERR at 0x020) and
       ``not_converged`` at the ECO level.
   * - G1
     - Reset bound. The constraints said that the ``rst_n`` path is bounded by
       one period with the clock latency left out, but the input delay counts
       from the reference register's late clock arrival and only the capture
       latency is left out. In release 1.2 at 833.333 ps the arrival is
       363.4 ps at SS, which leaves 53.3 ps for path and setup (+16.0 ps). The
       grade's first layout, with a tree 29 ps later, missed by 23.7 ps, and the
       SLVT tree of the plan was chosen for this bound.
     - high
     - The comment and the plan say what the bound times. The constraint stays
       as it is at every level, since a change would move the released
       layouts, and the SLVT tree stays for the margin it gives.
     - Runs grade-1 rounds 1 to 4 (``rst_n`` at -23.7, +57.1 and in the final
       layout), sign-off slack and sdc at the grade.
   * - G2
     - Port buffers. With release 1.2's pins copied, the timing-driven
       placer's repair took input port buffers off (270 to 67 cells named
       ``input*``), and sign-off's ``port_buffers`` failed on 29 ports, among
       them ``aresetn`` and ``axi_awaddr[4]``.
     - high
     - The grade holds its port buffers from ``buffer_ports`` on, except that
       of ``scan_en``, which the scan enable tree replaces.
     - Run grade-1 rounds 3 and 4, sign-off electrical at the grade.
   * - G3
     - Flop swaps. The plan said that the flops are not swapped, but repair
       swaps them: 664 SLVT scan flops in one layout, and 135 of the hops under
       20 ps of hold at FF start at one (worst +13.8 ps).
     - low
     - The plan says that repair may swap flops, and gives the hold of the hops
       that leave them.
     - Worst-path hold lists of run grade-1 at FF.
   * - G4
     - Records. The plan cited a run record that was not written, and gave 39
       endpoints below 0 where the sign-off counts 35.
     - low
     - runs/grade-1.rst holds the study, and the plan says which count is whose.
     - runs/grade-1.rst.
