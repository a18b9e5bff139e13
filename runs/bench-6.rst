bench-6: the west port through a core reset
===========================================

The interface (Resets, Core reset) releases the early tap at edge a + 2 and takes the first west
beat or strobe at a + 3, but the reference model took them from edge a, and no run drove the
port at a to a + 2 (design review V1). The new run ``west_reset`` offers a west beat and a strobe
on one edge of each core reset, for every edge from b to a + 4. Each reset is 8 cycles, the
shortest allowed, so a = b + 8 and the run has 13 resets with the core idle and 13 in mid-step,
where the reset falls 40 + 61k cycles after the step's strobe for offset k. The beats carry
voltages of their own, so a beat taken too early changes a later step, and a strobe taken too
early moves step 0.

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - Offered at
     - ``west_ready``
     - Beat and strobe
     - Step 0 after the reset
   * - b, b + 1, b + 2
     - high
     - taken, then lost to the reset
     - strobe at a + 3, every lane stale
   * - b + 3 to a - 1
     - low
     - refused
     - the same
   * - a, a + 1, a + 2
     - low
     - refused
     - the same, and the next step shows the offered lane stale
   * - a + 3
     - high
     - taken, the beat for step 1
     - starts at a + 3, and step 1 shows the offered lane fresh
   * - a + 4
     - high
     - taken
     - starts at a + 4, with no strobe at a + 3

Every step 0 left 1,150 cycles after its strobe at lane 0 and matched the model, and after each
one the step, overrun and stale counters read 1, 0 and the lane count. The run is 48,446 edges
with 108 beats at three lanes and 144 at four.

The model now drops west beats and strobes up to a + 2 (``WEST_OPEN_DELAY``), and every earlier
vector file is unchanged (``make cases-check`` at both counts). The testbench now checks
``west_ready`` on every edge of a core reset and of the power-up reset, high at b to b + 2, low
from b + 3 to a + 2 and high from a + 3, and no longer fails a beat or strobe refused while the
port is closed. The RTL already followed the interface and was not changed.

The solver's bound checker failed on the first runs. When a core reset clears the lanes in the
cycle in which the first solve after power-up would start, the clear wins and nothing is loaded,
but the checker marked its streams as loaded and then judged the reset values. It now takes a
load only from a solve start without a clear.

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
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - ``make bench-bad``
     - three wrong expectations found
     - three wrong expectations found
   * - ``make bench-faults``
     - 19 of 19 faults caught
     - not run
   * - sign-off bench (``--only bench``)
     - 16 of 16 items, 30.6 s of simulation
     - 16 of 16 items, 42.6 s of simulation

The new fault ``early_west_open`` lets the input unit leave reset one edge early, so the port
opens after a + 1 and takes the beat and strobe at a + 2. The run fails on it::

    west_ready high before the core reset has ended, at edge a + 2 of the core reset

with the overrun counter reading 1 and a wrong beat in the following step.

The four-lane runs now take 42.6 s of simulation together, above the sign-off's guide of 40 s
for all runs of the bench, measured on a busy machine on which the unchanged runs took about 30%
longer than in run signoff-11. Not covered by this run: overlapping resets, resets longer than
8 cycles, and AXI traffic near these resets, which the core_reset run covers on its own.
