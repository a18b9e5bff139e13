bench-5: core resets inside the east burst
==========================================

Design review finding D1 left a core reset inside the east burst without a run of its own. The
interface (Resets, Core reset) sends a beat that leaves east at edge b + 2 or earlier, loses one
still waiting, and keeps ``east_valid`` low from b + 3 until the first beat of step 0. The new
run ``east_reset`` holds each core reset low for 24 edges and places it so that b + 2 falls at
every place of a burst, at both levels:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Edge b + 2, with s the step's strobe
     - ``east_ready``
     - Beats sent and lost
   * - s + 1149, one edge before the first beat
     - high
     - none sent
   * - s + 1150 + k, on beat k (k = 0 to LANES - 1)
     - high
     - k + 1 sent, the rest lost
   * - s + 1160
     - low from s + 1149, high at b + 2
     - lane 0 leaves at b + 2, lane 1 lost
   * - s + 1165
     - low from s + 1151, high at b + 3
     - lane 0 sent at s + 1150, lane 1 lost while waiting

After each reset the start segments are written again and the next step must come out whole and
match the model. The run has 6 resets and 32 beats at three lanes, 7 resets and 48 beats at four.

The reference model used to reset the whole core at edge b. It now keeps the east port, the
output pass and the result writes going through b + 2, and refuses a core reset shorter than
eight cycles. Every earlier vector file is unchanged (``make cases-check`` at both counts). The
testbench used to skip east beats while ``rst_n`` was low. It now checks every beat and fails
when ``east_valid`` is high from b + 3 to a + 3.

Gate simulation
---------------

The first whole sign-offs with this testbench (runs signoff-9 and signoff-10, on a clean
checkout of commit 853507d) failed only in gate simulation, at both levels::

    FAIL  gatesim      11 of 22 items passed, 3172 s
      fail final/test=workload: fails from seed3: BENCH FAIL, after: ERROR: run workload, 0 ps,
      edge 1: east beat 0 differs

With random initial values ``east_valid`` came up high at edge 1, before the power-up reset had
reached the east registers, and the testbench now judged that as a beat. It now judges the east
port only once ``rst_n`` has been released for the first time. The four-lane gate-level bench of
the synthesized netlist, rebuilt with the corrected testbench, passed workload, east_reset,
core_reset and axi_reset at random seeds 1 and 3 and with all ones, which had failed. The whole
sign-offs were then run again (signoff-11 and signoff-12).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Command
     - ``dunnock_pwl``
     - ``dunnock_pwl4``
   * - ``make cases-check``
     - both sets match
     - both sets match
   * - ``make bench``, ``make bench-four-state``
     - 11 of 11 runs pass
     - 11 of 11 runs pass
   * - ``make bench-bad``
     - fails on all three wrong expectations
     - the same
   * - ``make bench-faults``
     - 18 of 18 faults caught
     - late_east_close caught
   * - ``signoff run ... --only lock,design,bench``
     - 3 passed
     - 3 passed

The new fault ``bench_faults/late_east_close.patch`` takes the output unit's reset one edge late,
and east_reset fails on it::

    caught late_east_close east_reset: ... edge 2700: east_valid high after edge b + 2 of the core reset

The latency figures are unchanged: 1,150 minimum and maximum at 1,150-cycle steps.

Not covered
-----------

The model still accepts west beats and strobes from the release edge a, where the interface's
first accepting edge is a + 3. No run drives the west port in those edges, so no vector changes.
Strobes at b and b + 1 are dropped by the model. The interface does not say whether they are
counted, but nothing of them survives the reset either way. Between a + 3 and the first beat of
step 0 a stray east beat is caught only as an unexpected or wrong beat.
