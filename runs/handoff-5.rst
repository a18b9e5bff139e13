handoff-5: standalone SDCs from the sign-off timer
===================================================

Run handoff-4 left the standalone SDCs outside the limits in OpenSTA at both levels. They were
written in the router's timer, which turns each budget given against the mean-arrival register
into a number from its own arrivals. The path reports of the block's own constraints for
``east_data[14]`` setup at SS on the release show the difference. OpenSTA takes the late
arrival at its reference register and no credit::

    1208.493 ^ g_lane[1].u_lane.u_ctrl.result[196]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.000 1182.493   clock reconvergence pessimism
    219.544   slack (MET)

The router's timer takes the early arrival at another register and gives back 13.3 ps::

    1155.230 ^ g_lane[2].u_lane.table_read_data[26]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     13.321 1142.551   clock reconvergence pessimism
    179.662   slack (MET)

For hold OpenSTA takes the early arrival (286.563 ps). Inputs are counted alike in both timers,
late for ``-max`` and early for ``-min``, but from the two registers, which differ by up to
3.4 ps in one arrival.

``scripts/handoff_sdc.tcl`` now runs in OpenSTA on the hand-off netlist and SPEF of its corner.
It reads the block's own constraints, keeps the reference pin that each port delay was given,
and writes every number from that pin's late arrival for ``-max`` and its early arrival for
``-min``, without credit. The same session writes the block's own port slack, with the clock of
each port's budget. ``make handoff`` now includes the OpenSTA comparison (``handoff-sdc-sta``).
Its pessimism limit came down from 40 ps to 0.05 ps, because the SDC now holds the arrivals that
OpenSTA applies to the block's budgets and nothing but rounding may separate the two.

The router's timer now reads the SDC as optimistic, by the credit that OpenSTA does not give.
``scripts/handoff_sdc_check.tcl`` compares there against that timer's reading of the block's
constraints. An input's gap must equal the difference of the two timers' reference arrivals, and
an output's must lie between its figures for full credit and for none, both within 0.05 ps.
Every port of both levels met this. The comparison in OpenSTA is the one that holds the SDCs,
and the integration notes give the margin for a die that reads them in the router's timer.

Before and after, largest gap in ps, optimistic / pessimistic, over every port's setup and hold
slack:

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 17 17 17 17

   * - Level
     - Mode
     - Corner
     - Router's timer, before
     - Router's timer, after
     - OpenSTA, before
     - OpenSTA, after
   * - ``dunnock_pwl``
     - func
     - SS
     - 0.000 / 28.603
     - 39.942 / 0.038
     - 0.038 / 39.943
     - 0.001 / 0.001
   * - ``dunnock_pwl``
     - func
     - FF
     - 0.000 / 18.192
     - 22.814 / 0.879
     - 0.879 / 22.815
     - 0.001 / 0.001
   * - ``dunnock_pwl``
     - shift
     - SS
     - 0.000 / 28.603
     - 40.158 / 0.038
     - 0.039 / 40.158
     - 0.001 / 0.001
   * - ``dunnock_pwl``
     - shift
     - FF
     - 0.001 / 18.192
     - 22.232 / 0.297
     - 0.296 / 22.232
     - 0.001 / 0.001
   * - ``dunnock_pwl4``
     - func
     - SS
     - 0.000 / 19.889
     - 41.896 / 0.187
     - 0.186 / 41.897
     - 0.001 / 0.001
   * - ``dunnock_pwl4``
     - func
     - FF
     - 0.000 / 23.763
     - 23.396 / 0.410
     - 0.011 / 23.397
     - 0.001 / 0.001
   * - ``dunnock_pwl4``
     - shift
     - SS
     - 0.001 / 19.889
     - 43.380 / 0.719
     - 0.719 / 43.381
     - 0.001 / 0.001
   * - ``dunnock_pwl4``
     - shift
     - FF
     - 0.001 / 23.763
     - 24.469 / 2.161
     - 0.706 / 24.469
     - 0.001 / 0.001

After the fix the optimism in the router's timer sits on outputs. Inputs read there up to
3.4 ps optimistic (``scan_in[5]`` setup on the release and ``rst_n`` setup on the derivative,
both in shift at SS) and up to 0.9 ps pessimistic. The pessimistic 2.161 ps of the derivative's shift mode at FF
is ``scan_out[14]`` setup, where OpenSTA's reference register has a late arrival 2.161 ps below
the router's. The figures in OpenSTA are the rounding of the SDC's numbers.

Both levels' views were regenerated from the existing routed databases (``make handoff`` and
``make LEVEL=dunnock_pwl4 handoff``, with placement and routing left as they were). Run times,
with the four modes and corners side by side in one thread each and other work on the machine:

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Level
     - Writing the SDCs in OpenSTA
     - Comparison in OpenSTA
     - ``make handoff``
   * - ``dunnock_pwl``
     - 114 to 172 s
     - 105 to 138 s (108 s alone)
     - 382 s with parasitics and models
   * - ``dunnock_pwl4``
     - 186 to 229 s
     - 101 to 154 s (143 s alone)
     - 586 s with parasitics and models

Each session loads the views in 40 to 63 s and peaks at 1.6 GB on the release. The router's
sessions take about 5 s each. In run ci-4 the hand-off step took 105 s, and its stream of steps
ended at about 1,420 s, beside 1,738 s for the longest group. The 220 to 310 s that the release
adds bring that stream to about 1,640 to 1,730 s, still within the half-hour aim but with little
to spare. CI's hand-off step therefore includes the comparison, and ``handoff-sdc-sta-bad`` (88 to
126 s) runs beside the bad LEF, GDS and abstract (113 s in ci-4). CI itself was not run with
these changes, so these times are an estimate.

The bad inputs still fail at both levels. ``make handoff-sdc-sta-bad`` stops the unmatched port
at ``get_ports west_redy matches nothing`` and prints for the optimistic west budget::

    FAIL func slow west_data[0] max: slack 311.896 ps here, 267.967 ps with the block's constraints

The clean SDCs now pass at both levels, so these lines show that the bad line itself is caught.
``make handoff-sdc-bad`` fails on the same two, with the west gap of 44.670 ps (69.910 ps on the
derivative) against an expected 0.741 ps (0.765 ps). With ``STA`` naming a missing program the
comparison fails in all four sessions.

Not checked: the sign-off command reads the budgets in its own OpenROAD session on freshly
extracted parasitics, and was not run on these SDCs. The die has not read them.
