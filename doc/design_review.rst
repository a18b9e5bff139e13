Dunnock-PWL design review
=========================

The plan was reviewed before design work, from the block requirements and the
plan alone. The reviewers worked concrete cases through it (area and pin counts,
timing budgets across boundaries and corners, clocks, power and the design's
hazards) and reported only faults that they could show. Findings R1 to R9 come
from that review. A second review of the completed plan found S1 to S4. The
specification and the interface document carry the fixes below.

Each finding needs a test or a run. Until it exists, the last column names the
planned one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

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
     - The core reset is sequenced. The target sees an early tap, the core
       registers enter reset two core cycles later, accesses inside the core
       answer SLVERR, and the target accepts again only after it has sampled the
       core out of reset.
     - planned: core reset alone in mid-traffic with AXI reads and writes at the
       reset edge, then an access in the first cycle after the reset ends
   * - R2
     - AXI reset alone while a table write waits behind a lane's 18 segment
       reads. ``aresetn`` clears the target's request state, and the first read
       after the reset takes the write's completion or replaces it, so it
       returns data from the wrong address.
     - high
     - The record of an access handed to the core lives on the core side under
       ``rst_n`` alone. After ``aresetn`` the target keeps its readies low until
       the core reports nothing pending.
     - planned: AXI reset alone with a table write pending behind lane reads,
       then a read-back in the first ``aclk`` cycle after the reset ends
   * - R3
     - Strobes every 1,150 cycles. Lanes 1 to 3 of step N are loaded into the
       east register in cycles 1,150 to 1,152, after strobe N + 1 has moved the
       live step counter, so they leave with step N + 1's number.
     - medium
     - Each lane's result register takes the step number at the strobe, and the
       beat sequencer counts from its own step's strobe.
     - planned: workload run checking the step number and lane of every beat at
       full rate
   * - R4
     - A core reset clears both the start-segment register and the segment
       state, and nothing copies the host's later write into the lanes. A port
       meant to start in segment 12 starts in 0, and the first step ends
       unconverged.
     - medium
     - A core reset sets ``START_LOAD``, the host can set it too, and each port
       takes its ``START_SEGMENT`` value at the next accepted strobe.
     - planned: ports started mid-table after a core reset, with the first step
       compared against the model
   * - R5
     - A +inf input voltage or a zero pivot gives infinite or NaN currents, and
       the walk of one segment a solve is still committed, so the next clean
       step starts four segments away.
     - medium
     - A pivot error or any non-finite input or current ends the loop, the beat
       is sent with ERROR, and all segment indices return to their values at the
       strobe.
     - planned: a +inf voltage step and a zero pivot step, each followed by a
       clean step that must match the model
   * - R6
     - With ``LANES`` at 2, 3 or 5, four chains a stripe no longer match
       ``scan_in[16:0]``, and the fixed-width macro fields leave a logic field
       86% full at 3 lanes (172% at 2) or stripes without channels at 5.
     - medium
     - 16 ``clk`` chains and one ``aclk`` chain whatever the ``LANES``. Each
       field's macro grid is derived from ``LANES`` and the outline, and a new
       ``LANES`` is taken only after its floorplan closes at 62%.
     - planned: the floorplan and scan target check in CI (chain count, macro
       legality, utilization), and a trial floorplan run for the chosen
       ``LANES``
   * - R7
     - The segment state holds 6 x 256 bits of entries plus the indices, more
       than its 2,000-instance budget, and the twelve FP32 compares need about
       1,000 cells, so a lane is nearer 21,500 instances than 20,000.
     - medium
     - Unit figures corrected and marked as estimates, to be replaced by the
       counts of the first synthesis, which set ``LANES``.
     - planned: first synthesis, with the cell count of each unit in the run
       table
   * - R8
     - An upper-half table write with ``axi_wstrb`` = 4'b1100 stores all 64
       bits, with bytes that the master marked invalid and a staged half that may
       belong to another word, and answers OKAY.
     - medium
     - Table writes need ``axi_wstrb`` = 4'hF and a staged lower half of the
       same word, or they answer SLVERR and write nothing. Registers honour
       byte strobes.
     - planned: AXI error cases (partial strobe, mismatched halves, unmapped
       address)
   * - R9
     - The plan had the datapath crossing the macro fields on M5 to M7, but M5
       and M7 run north-south, so only M6 can carry it over the macros.
     - low
     - The crossing uses M6 over the macros and M4 in the channels, and its
       track need is derived (about 610 of 975 horizontal tracks a stripe).
     - planned: global-route congestion map of the first placement, kept with
       its run record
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
     - planned: ``east_ready`` held low across the next step's result write,
       checking which lanes drop, ``DROP_COUNT`` and the latency of the
       following steps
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
       never causes a re-solve and sets HELD.
     - planned: an oscillating port and a port held at segment 31, compared with
       the model over the step and the one after it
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
     - planned: sign-off timing in ``func`` at both corners, with the paths
       between ``clk`` and ``aclk`` reported against the added uncertainty
   * - S4
     - The undefined error beat. A zero pivot in the third solve ends the loop
       and restores the segments, but the plan left the beat's currents, segment
       field and solve count open. The RTL could send solve 3's NaN currents or
       solve 2's currents, with a count of 2 or 3, so the testbench cannot check
       an error beat.
     - medium
     - An ERROR result carries all currents +0, the segments as at the strobe
       and the failing solve's number, with HELD and NOT_CONVERGED clear.
     - planned: zero pivots in solve 1 and in solve 3 and a NaN segment offset,
       each beat compared with the model
