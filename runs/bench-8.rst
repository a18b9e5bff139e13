bench-8: long core resets and pairs of resets
=============================================

Run west_reset (bench-6) used single core resets of 8 cycles, and no run made a second core
reset begin soon after the release of the one before. We extended two runs at both levels.

West port
---------

west_reset keeps its 26 short resets and adds six more parts. A west beat and a strobe are
offered on every listed edge. Beats that must be lost go to lane 0, and beats taken from a + 3
on go to the highest lanes, one each, so that the step after shows exactly which were taken.

.. list-table::
   :header-rows: 1
   :widths: 26 16 26 32

   * - Reset
     - Core
     - Edges offered
     - Outcome from the interface
   * - 40 cycles
     - idle
     - a - 1 to a + 4
     - ready low up to a + 2; the strobe at a + 3 starts step 0 and the one at a + 4 is an overrun
   * - 100 cycles
     - mid-step
     - a - 1 to a + 2, a + 4
     - step 0 starts at a + 4
   * - pair, second at a + 1
     - mid-step
     - a1 - 1 to a2 + 4
     - ready high only at a1 + 3, which is b2 + 2, so that beat and strobe are lost
   * - pair, second at a + 2
     - mid-step
     - the same
     - a1 + 3 taken and then cleared; a1 + 4 lost
   * - pair, second at a + 3
     - mid-step
     - the same
     - a1 + 3 to a1 + 5 taken and then cleared
   * - pair, second at a + 4
     - mid-step
     - the same
     - step 0 starts at a1 + 3 and dies in the second reset

Every pair opens the port at a2 + 3. The testbench kept only the latest reset, so a second reset
erased the closed window of the first, and the new vectors failed at edge b2 of each pair
("west_ready low at edge b + 0 of the core reset, where the port is open"). It now keeps the
reset before the latest as well, and the port is closed wherever either reset closes it. The
model needed no change in behaviour. It now refuses a reset that begins at or before the edge a
of the one before, since a single pin cannot give one. The run grew from 48,446 to 64,841 edges.

AXI target
----------

The interface did not say what the target does when edge A + 1 of one reset is edge B of the
next. Because the target acts on the tap at each ``aclk`` edge, B wins, and the Core reset section
now says so. This happens for a second reset at a + 1 or a + 2 of the first, and at a + 3 when
a + 3 is not an ``aclk`` edge.

core_reset now ends with 16 such pairs, with the lanes idle: gaps of 1 to 4 edges, each with
a + 3 on and off an ``aclk`` edge, and each with a waiting register write or a waiting upper table
half. In each pair a write and a read of the same address wait in the target across the pair, a
lower table half is offered in the first reset and its upper half in the second, and everything
is read back afterwards. Where B wins, the waiting write answers OKAY after the pair and the read
returns the new value. Where it does not (gap 3 with a + 3 on ``aclk``, and gap 4), the write is
handed over at A1 + 1 and answered SLVERR at B2, and the read returns 0. The testbench now also
checks that all three readies are low after every ``aclk`` edge that sees the tap asserted.

The model had no rule for pairs. Applied to the first reset alone, it gave a hand-over at A1 + 1
where B wins. It now derives the target's view of the tap, and its self-test checks the rule for
gaps 1 to 4 at both parities (8 failures with the rule broken).

Known faults
------------

- ``late_second_reset``: the reset unit re-arms the early tap only once its delay line has
  drained. Only the pair at a + 1 catches it::

      west_ready high at edge b + 3 of the core reset, where the port is closed

- ``axi_open_into_reset``: the target decides at A that it opens at A + 1 and does not look at the
  tap again. core_reset fails with the readies message, ``write 0004x answers 10, expected 00``
  and a wrong handshake edge.
- ``late_west_open`` now also names west_reset.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Command
     - ``dunnock_pwl``
     - ``dunnock_pwl4``
   * - ``make cases-check``
     - matches; only west_reset and core_reset changed
     - the same
   * - ``make model-test``
     - 0 failures
     - level-independent
   * - ``make bench``, ``make bench-four-state``
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - ``make bench-bad``
     - three wrong expectations found
     - three wrong expectations found
   * - ``make bench-faults``
     - 21 of 21 faults caught
     - 21 of 21 faults caught
   * - sign-off bench (``--only bench``), after both changes
     - 16 of 16 items, 10.8 s of simulation
     - 16 of 16 items, 16.7 s of simulation

The whole sign-offs with the west_reset change alone (signoff-15 and -16) and with both changes
(signoff-17 and -18) are in runs/signoff-15.rst.

Not run: resets near the power-up reset, and AXI resets overlapping a core reset pair. The new
fault patches were run in the two-state bench only, as ``make bench-faults`` runs them.
