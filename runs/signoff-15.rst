signoff-15 to signoff-18: both levels with the new reset runs
==============================================================

The testbench gained long core resets and pairs of resets in west_reset, and AXI accesses
across such pairs in core_reset (runs/bench-8.rst). The RTL, constraints and layout scripts are
those of release 1.1. Each level was signed off again from a fresh clone with an empty build
folder and the locked limits in reach, both levels side by side in one clone, with ``make
LEVEL=... signoff SIGNOFF_FLAGS=--record``. These were the first runs on a newly set-up
machine, with the tool versions of tools/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Run
     - Level
     - Commit
     - Result
   * - signoff-15
     - ``dunnock_pwl4``
     - 843b02c
     - SIGNOFF PASS, 28 passed, lock compared, 4 of 4 goals met; 52 minutes to the verdict,
       64 minutes for the whole ``make signoff``
   * - signoff-16
     - ``dunnock_pwl``
     - 843b02c
     - SIGNOFF PASS, 28 passed, lock compared, 4 of 4 goals met; 39 and 48 minutes
   * - signoff-17
     - ``dunnock_pwl4``
     - 3ba71fa
     - SIGNOFF PASS, 28 passed, lock compared, 4 of 4 goals met; 59 and 71 minutes
   * - signoff-18
     - ``dunnock_pwl``
     - 3ba71fa
     - SIGNOFF PASS, 28 passed, lock compared, 4 of 4 goals met; 42 and 52 minutes
   * - release-4
     - ``dunnock_pwl``
     - 3ba71fa
     - ``signoff run signoff/dunnock_pwl.toml --release -j 4`` on the signoff-18 build: SIGNOFF
       PASS, 29 passed with lock, goals and record, 46 minutes
   * - release-5
     - ``dunnock_pwl4``
     - 3ba71fa
     - the same on the signoff-17 build, beside release-4: SIGNOFF PASS, 29 passed, 61 minutes

The last lines of signoff-17 and signoff-18::

    PASS  gatesim      24 of 24 items passed, 2567 s
    PASS  drc          3 of 3 items passed, 3322 s
    PASS  mutants      2 of 2 items passed, 3512 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dunnock_pwl4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  gatesim      24 of 24 items passed, 2031 s
    PASS  drc          3 of 3 items passed, 2278 s
    PASS  mutants      2 of 2 items passed, 2540 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dunnock_pwl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure is that of signoff-13 and signoff-14 (release 1.1), and the recording left
runs/signoff.csv unchanged. The routed DEFs of the two clones are the same byte for byte, and the
derivative's layout picture is byte for byte doc/layout.png. The gate simulations ran the new
reset runs on both netlists and passed, and the mutant verdicts and survivors are those of
runs/mutants-2.rst. The sign-off command took about half the time it took in signoff-13 and
signoff-14, where it ran beside the layout of the other level on a busier machine.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (signoff-17 and signoff-18)
     - ``dunnock_pwl``
     - ``dunnock_pwl4``
   * - Setup slack at SS
     - +25.7 ps
     - +25.9 ps
   * - Hold slack at FF
     - +8.3 ps
     - +7.4 ps
   * - Cells, synthesized / final
     - 75,054 / 90,844
     - 101,201 / 126,055
   * - Static drop, estimate
     - 1.73%
     - 1.58%
   * - Workload power at TT, estimate
     - 221.5 mW
     - 295.7 mW
   * - Mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - Simulation of the bench on the RTL
     - 12.1 s
     - 19.9 s

The project's checks that ``make signoff`` runs after the command passed on both layouts::

    check_floorplan: all passed
    check_route: all passed
    SCAN SHIFT PASS: 17 chains, 25417 flops, build/dunnock_pwl4/pnr/final.v
    RESET SIM PASS: every control output known after reset (scan_out reported only), build/dunnock_pwl4/pnr/final.v
    pass: clk register skew 27.6 ps within 43.5 ps
    worst_paths: PASS
    check_cells: PASS build/dunnock_pwl4/pnr/final.v

    SCAN SHIFT PASS: 17 chains, 19270 flops, build/pnr/final.v
    RESET SIM PASS: every control output known after reset (scan_out reported only), build/pnr/final.v
    pass: clk register skew 25.6 ps within 43.5 ps
    worst_paths: PASS
    check_cells: PASS build/pnr/final.v

The clock and scan-enable reports give the figures of signoff-6, the first run on the layout of
release 1.1. The clock table of the integration notes, which still held the figures of the
release 1.0 layout, now gives these.

A first pair of runs on the release sources (de7e488) was stopped after 35 minutes, before any
verdict, so that the machine could sign off the new testbench instead.
