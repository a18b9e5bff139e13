# Dunnock-PWL

Dunnock-PWL is the piecewise-linear switch-state solver tile of a real-time power-electronics
simulator die. At every 1 us time step the network tile on its west side sends the open-circuit
port voltages of its six-port subsystems and a step strobe. Each solver lane loads the port
impedance matrix of its subsystem's network configuration from SRAM, adds each port's segment
resistance, solves for the six port currents by LU in FP32, moves every port that has left its
segment and solves again, up to five times. The results leave on the east port exactly 1,150 core
cycles after the strobe, whatever the number of solves. Tables are loaded over AXI4-Lite.

The block is closed flat on ASAP7 at 1.15 GHz (SS, 0.63 V, 100 C) with the fab's restricted cell
list. This checkout builds two levels of it side by side, from the same RTL units:

| Level | Lanes | Table macros | Die (um) | Build | State |
|---|---|---|---|---|---|
| `dunnock_pwl` | 3 | 24 | 264.978 x 177.390 | `make ...`, in `build/` | release 1.0 (commit 6180c52); signed off again with the current scripts and tests, run signoff-12 |
| `dunnock_pwl4` | 4 | 32 | 305.802 x 203.850 | `make LEVEL=dunnock_pwl4 ...`, in `build/dunnock_pwl4/` | four-lane derivative, signed off, run signoff-11 |

The derivative gives a tile the four subsystems of the die's description and the 32 macros of the
block requirements. Its top, `rtl/dunnock_pwl4.sv`, is generated from the release top by
`make derived-top` and differs only in its name and `LANES = 4`; its plan is the specification's
section Four-lane derivative, reviewed in doc/design_review.rst (D1 to D8).

![Routed layout of dunnock_pwl4](doc/layout.png)

*Routed layout of `dunnock_pwl4`, 306 x 204 um: the macro fields at the west and east edges, four
lane stripes of four macros a field, and the logic field between them (made by `make
LEVEL=dunnock_pwl4 pnr-pictures`, flow/picture.tcl, from the layout of run signoff-5).*

## Targets and results

Figures come from the whole sign-off runs on one clean checkout of commit 4122287 with an empty
build folder (`make LEVEL=... signoff SIGNOFF_FLAGS=--record`: signoff-6 for `dunnock_pwl`,
signoff-5 for `dunnock_pwl4`) and from the project's own checks on the same layouts. Clean
checkouts of commit bd2983a (signoff-8 and signoff-7) and of commit c2f3252, which adds the
east_reset run (signoff-12 and signoff-11, [runs/signoff-11.rst](runs/signoff-11.rst)), gave the
same layouts and figures. Figures that rest on the abstract, typical-only SRAM model are
estimates.

| Target (block requirements) | `dunnock_pwl` (signoff-6) | `dunnock_pwl4` (signoff-5) | Source |
|---|---|---|---|
| Core clock 1.15 GHz at SS, 0.63 V, 100 C | met: setup +25.7 ps (SS), +148.0 (TT), +202.8 (FF) | met: setup +25.9 ps (SS), +137.8 (TT), +196.7 (FF) | signoff slack |
| AXI clock 575 MHz, 2:1 with the core clock | met | met | signoff slack |
| Setup / hold uncertainty 26 / 8 ps, 5% OCV | applied; hold +8.3 ps (FF), +24.4 ps (SS) | applied; hold +7.4 ps (FF), +32.0 ps (SS) | signoff sdc, slack |
| West 305 ps, east 390 ps, AXI 870 ps port delays | applied; port skew 8.9 ps | applied; port skew 10.8 ps | signoff sdc, clocks |
| Scan shift at 100 MHz | met in `shift`; 17 chains flush (19,270 flops) | met in `shift`; 17 chains flush (25,417 flops) | signoff slack, `make scan-shift` |
| Static IR drop within 3% per rail | 1.73% (12.1 mV), estimate | 1.58% (11.0 mV), estimate | signoff ir |
| SLVT on at most 32% of instances | 7.8% (7,108 of 90,844) | 7.3% (9,209 of 126,055) | `make check-cells`, final netlist |
| No removed cell in the final netlist | none | none | `make check-cells` |
| Fixed latency of 1,150 cycles on every step | 1,150 min and max, 1,150-cycle steps | 1,150 min and max, 1,150-cycle steps, all four lanes | bench workload run |
| About 85,000 instances, 32 SRAM macros | 75,054 synthesized, 90,844 final; 24 macros | 101,201 synthesized, 126,055 final; 32 macros | signoff size, placement |
| Outline 1.5:1, 62% starting utilization | 264.978 x 177.390 um, 62.0% | 305.802 x 203.850 um, 62.1% | `make check-floorplan` |
| Die area goal of the locked limits | 47,004 um2 (at most 47,005) | 62,337.7 um2; no goal in the limits yet | signoff goals |
| Signals on M1 to M7, M8 and M9 for power | met (signals on M2 to M7) | met (signals on M2 to M7) | signoff routing, `make check-floorplan` |
| DRC and LVS | 0 markers; LVS clean (macros as black boxes) | 0 markers; LVS clean (macros as black boxes) | signoff drc, lvs |
| Clock skew and insertion delay (SS) | clk 25.6 ps, 326.1 to 351.7 ps; clk/aclk 13.3 ps | clk 27.6 ps, 348.4 to 376.0 ps; clk/aclk 7.4 ps | `make clock-report` |
| Scan enable settle time (SS / FF) | 350.1 / 188.4 ps | 435.4 / 231.7 ps | `make scan-enable-report` |
| Workload power TT / SS / FF | 221.5 / 217.5 / 228.5 mW (macros 197.4, estimate) | 295.7 / 290.2 / 305.2 mW (macros 263.3, estimate) | signoff power, `make power-corners` |
| Coverage and mutants | 99.4% lines, 98.1% branches; 28 of 30, 18 of 20 | 99.4% lines, 98.1% branches; 30 of 30, 18 of 20 | signoff coverage, mutants |

## Status

Both levels are signed off on commit c2f3252 (runs signoff-11 and signoff-12,
[runs/signoff-11.rst](runs/signoff-11.rst)) and, with the same layouts and figures, on commits
bd2983a (signoff-7 and signoff-8) and 4122287: one clean checkout with an empty build folder gave
SIGNOFF PASS for `dunnock_pwl` (run signoff-6, [runs/signoff-6.rst](runs/signoff-6.rst)) and for
`dunnock_pwl4` (run signoff-5, [runs/signoff-5.rst](runs/signoff-5.rst)) at SS, TT and FF in `func`
and `shift`, with the lock check comparing the locked limits, and the project's own checks passed on
the same layouts: floorplan and scan targets, routing against the pending list, scan shift through
all 17 chains, the four-state reset simulation, the cell list and SLVT share, the clock and
scan-enable reports, the worst paths by class, the power per corner and the hand-off views with their
checks (run handoff-2). Both runs recorded their figures to runs/signoff.csv. `signoff/pending` is
empty. Commit c2f3252 adds the east_reset run, in which core resets cut the east burst at every
beat ([runs/bench-5.rst](runs/bench-5.rst)); the commits after it change only hand-off checks, CI
and records. The hand-off views have since been routed at a top level from the abstract alone,
678 of 678 pins reached at both levels ([runs/handoff-3.rst](runs/handoff-3.rst)).

Release 1.0 is the three-lane block of commit 6180c52 (run signoff-4, [doc/release.rst](doc/release.rst)).
Since then the GDS of both levels carries `VDD` and `VSS` pin shapes with labels on the M9 straps,
checked against the LEF, and the hold ECO repairs only the ends that miss its margin, so the release
level now has 90,844 cells and +8.3 ps of hold margin at FF (+14.4 ps at 1.0). The four-lane
derivative was planned in the specification (Four-lane derivative), reviewed (doc/design_review.rst,
D1 to D8), synthesized (run synth-3, [runs/synth-3.rst](runs/synth-3.rst)), laid out
([runs/layout-4.rst](runs/layout-4.rst)) and tested at four lanes ([runs/bench-4.rst](runs/bench-4.rst)).
The RTL units are frozen at commit a95807b ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)); the
derivative adds only its generated top.

Open points, none of which fails a check:

- The derivative's locked limits carry no die-area goal yet. Its outline, 305.802 x 203.850 um
  (62,337.7 um2), is held by `make LEVEL=dunnock_pwl4 check-floorplan`; release 1.1 waits for it to
  stand in the limits, and the release bars (`--release`) were not run on this commit.
- The SRAM model is abstract and typical only, so the macro paths, the power and the drop are
  estimates, and both levels must be signed off again with a real memory's views.
- Two control mutants survive sign-off's draw at both levels (`pwl_lu_solver.sv:366` and `:477`),
  and at the release level also `pwl_recip.sv:108` and `pwl_lu_solver.sv:90`. Checkers bound into
  the lanes catch a patch written from each (`make bench-faults`), but the sign-off bench can't
  compile them.
- In the east order lanes 1 to 3 leave 1 to 3 cycles after lane 0, and the latency figures count
  from each lane's place, as the interface specifies (design review D1).
- Listed miss: `make handoff-sdc-sta`, which compares the standalone SDCs with the block's own
  constraints in the open timer, fails at both levels (run handoff-4). Inputs read up to 0.9 ps
  optimistic there, because the two timers pick different reference registers near the mean
  arrival, and outputs up to 43.4 ps pessimistic, beyond the 40 ps limit, because the open timer
  gives a reference-pin budget no common clock path credit. `make handoff` and CI leave the
  comparison out; the integration notes ask the die for 2 ps of extra input margin meanwhile.
- The reference model accepts west beats from the release edge of a core reset, where the
  interface opens the port three edges later. No run drives the port in those edges.
- Margins are thin: setup +25.7 and +25.9 ps at SS, hold +8.3 and +7.4 ps at FF.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs four groups of steps side by side.
The first holds the reference model and vectors, the function checks of the sign-off command
(lock, design, bench, coverage, mutants), the top-level testbench in both simulators and the unit
benches. The second holds the testbench against 18 known faults (`make bench-faults`). The third
runs synthesis with the cell-list check and the equivalence proof, and the full-size layout
through detailed routing and GDS. After the layout two streams share the routed release: the
floorplan, routing and feed-point checks, the early sign-off run on the placed design, the
equivalence proof and cell check of the routed netlist and the scan-shift and reset simulations
in one, the clock, scan-enable and worst-path reports and the hand-off views with their checks,
the top-level routing trial among them, in the other. The fourth carries the four-lane derivative
`dunnock_pwl4` through synthesis, the equivalence proofs, layout through detailed routing, its
floorplan, feed-point and routing checks, its early sign-off run and its scan-shift and reset
simulations, while its function checks and testbench follow the second group. Each check that
the project writes also runs on a bad input, on which it must fail. It ends with a `N passed, N
failed` line. On a fresh clone of commit bd2983a, `.ci/run` with an empty HOME passed all 54
steps of both levels in 1,886 s (run ci-2). A trial on commit 8934f34 (ci-3) failed its floorplan
step, because the two streams of the routed release raced on a stage stamp, which commit f819d27
mends. On a fresh clone of commit f819d27, `.ci/run` with an empty HOME passed all 55 steps of
both levels in 1,738 s (29 minutes, run ci-4), the last of them while the derivative's whole
sign-off ended beside it.

`make signoff` rebuilds everything from the sources to GDS and runs the whole sign-off command
(`SIGNOFF_FLAGS=--record` records its figures), then the project's own checks on the final layout.
`LEVEL=dunnock_pwl4` does the same for the derivative, and `make signoff-levels` runs both levels
one after the other.
`make handoff` writes the views for the die's top-level owner into `build/handoff/` (the
derivative's into `build/dunnock_pwl4/handoff/`) and checks them: GDS with its supply pins,
abstract LEF, a Liberty timing model and a SPEF for each corner, the netlist, stand-alone SDC for
each mode and corner, and the cell-list script (doc/integration.rst, Views), and routes every
signal pin from a top level that sees only the abstract. `make handoff-sdc-sta` times the
standalone SDCs in the open timer as well and fails at present (run handoff-4). The derivative's GDS
top cell, LEF macro and Liberty cell are named `dunnock_pwl4`, so the die can hold both blocks'
views in one library.

Useful targets: `make cells synth equiv check-cells`, `make pnr` (floorplan to GDS),
`make bench`, `make bench-four-state` and `make bench-faults` (top-level testbench),
`make model-test cases-check` (reference model and generated vectors), `make scan-shift reset-sim`,
`make check-floorplan`, `make clock-report scan-enable-report`, and, after a sign-off run,
`make worst-paths power-corners`. `build/` may be a link to a cache folder; a fresh checkout makes
its own.

## What the project needs

- The installed `signoff` command, which is the project's sign-off; only SIGNOFF PASS is signed off.
- The synthesis, layout, four-state simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions; OpenROAD for pictures, view checks and
  the power at each corner,
  Verilator, KLayout's Python module (`$PYTHON_EXE`), Python 3 and tclsh.
- The ASAP7 platform of the flow scripts in `$FLOW_HOME/platforms/asap7`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; tops `dunnock_pwl.sv` and the generated `dunnock_pwl4.sv` |
| `designs/` | the derivative's design description (the release's is `design.json`) |
| `tb/`, `tests/` | top-level testbench, unit benches, netlist simulations, test vectors in `tests/cases/` |
| `model/` | bit-exact Python reference model and the vector generator |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts by stage (floorplan, power grid, placement and scan, clock trees, routing, finish, hand-off) |
| `scripts/` | the cell list and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, feed points, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tools/` | everything that names a particular tool |
