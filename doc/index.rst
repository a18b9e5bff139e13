Dunnock-PWL
===========

Dunnock-PWL is the piecewise-linear switch-state solver of the real-time
power-electronics simulator, a flat ASAP7 block that closes at 1.15 GHz with
three solver lanes and 24 table macros.

* `Specification <specification.html>`_: the design, its arithmetic, timing,
  clocks, resets, floorplan and power grid
* `Interface <interface.html>`_: ports, beats, registers, table map and the
  behaviour at the pins
* `Integration notes <integration.html>`_: views, clocks, port budgets, scan
  and power for the die
* `Design review <design_review.html>`_: the review findings, their fixes and
  the tests that cover them
