handoff-3 and handoff-4: pin access at the top and the SDCs in the open timer
=============================================================================

Two points of the hand-off were open: no top-level router had reached the block's pins, and the
standalone SDCs had been compared with the block's own constraints only in the router's timer.

Pin access (handoff-3)
----------------------

``flow/handoff_top.tcl`` builds a top-level design from the kit's technology and cell LEFs and the
hand-off LEF alone. The block sits unrotated in a die 25.92 um larger on every side (three times
8.64 um, the common multiple of the track patterns, so its pins stay on the top's tracks). Each
signal pin gets a net to a port at the nearest die edge, on M6 for the M4 pins and on M7 for the
M5 pins, so that the router must come down to the pin's layer outside the outline. It routes on M2
to M7 and fails on global-route overflow, on any detailed-route violation, and on a pin that is
not joined to its port by metal clear of the abstract's obstructions. The last test is the
script's own, because the router wires into a pin under an obstruction without a violation.
``make handoff`` now runs it.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level
     - West, M4
     - East, M4
     - North, M5
     - South, M5
     - Overflow
     - Violations
   * - ``dunnock_pwl``
     - 259 of 259
     - 258 of 258
     - 124 of 124
     - 37 of 37
     - 0
     - 0
   * - ``dunnock_pwl4``
     - 259 of 259
     - 258 of 258
     - 124 of 124
     - 37 of 37
     - 0
     - 0

Each level used about 17,600 um of wire and 1,368 vias, and the trial takes under two seconds.
The bad abstract (``tests/cases/handoff/covered_pins.sed``, M4 obstructed over the whole outline)
fails as it must::

    FAIL top: east_data[0] (east edge, M4 at 290.814 103.728) is reached across an obstruction, ...
    top: 161 of 678 pins reached, global route overflow 0 (H 0, V 0), 0 router DRC violations, 0.8 s

Standalone SDCs in the open timer (handoff-4)
---------------------------------------------

``scripts/handoff_sdc_sta.tcl`` times the hand-off netlist and SPEF in OpenSTA, once with the
block's own constraints and once with each standalone SDC, and holds every port's setup and hold
slack to the limits of the router's-timer check (at most 0.05 ps optimistic, at most 40 ps
pessimistic). It failed at both levels, on the views of the signed-off layouts:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Level
     - Mode, corner
     - Router's timer, opt. / pess. (ps)
     - Open timer, opt. / pess. (ps)
   * - ``dunnock_pwl``
     - func SS
     - 0.000 / 28.603
     - 0.038 / 39.943
   * - ``dunnock_pwl``
     - func FF
     - 0.000 / 18.192
     - 0.879 / 22.815, fails
   * - ``dunnock_pwl``
     - shift SS
     - 0.000 / 28.603
     - 0.039 / 40.158, fails
   * - ``dunnock_pwl``
     - shift FF
     - 0.001 / 18.192
     - 0.296 / 22.232, fails
   * - ``dunnock_pwl4``
     - func SS
     - 0.000 / 19.889
     - 0.186 / 41.897, fails
   * - ``dunnock_pwl4``
     - func FF
     - 0.000 / 23.763
     - 0.011 / 23.397
   * - ``dunnock_pwl4``
     - shift SS
     - 0.001 / 19.889
     - 0.719 / 43.381, fails
   * - ``dunnock_pwl4``
     - shift FF
     - 0.001 / 23.763
     - 0.706 / 24.469, fails

The path reports of both timers give two causes. OpenSTA counts an output budget with a reference
pin from that register's late arrival for setup and its early arrival for hold, with no common
clock path credit, where the router's timer does the opposite and gives the credit back. On
``scan_out[4]`` the router's timer shows 41.9 ps of credit and OpenSTA none. This makes the SDC
more pessimistic in OpenSTA, which is safe, but beyond the 40 ps limit. On inputs, which both
timers treat alike, ``at_mean_arrival`` picks another register in each timer, since their
arrivals at one pin differ by about 0.1 ps and the registers next to the mean differ by up to
3.4 ps. The SDC, which holds the router's pick, is then up to 0.9 ps optimistic in OpenSTA.

The limits were not changed. The comparison stays in as ``make handoff-sdc-sta``, which fails at
both levels, and ``make handoff`` and CI leave it out. Closing it needs the SDC writer to hold in
both timers, for example with each input number made pessimistic by the spread of arrivals near
the mean, and the pessimism bound taken from the reference register's early-to-late spread
(52 to 54 ps at SS) rather than from a flat 40 ps. The integration notes ask the die to read the
SDCs with 2 ps of extra input margin in OpenSTA until then.

``make handoff-sdc-sta-bad`` appends the optimistic west budget and the unmatched port of
``tests/cases/handoff`` to the func SDC at SS and fails on both at both levels. At the four-lane
level the FAIL lines that it prints for the optimistic budget are ones that the clean SDC already
has, so there it does not show that the bad line itself was caught. A missing ``sta`` makes all
four sessions fail.
