# Dunnock-PWL

Dunnock-PWL is the piecewise-linear switch-state solver tile of a real-time power-electronics
simulator die. At every 1 us time step the network tile on its west side sends the open-circuit
port voltages of its six-port subsystems and a step strobe. Each solver lane loads the port
impedance matrix of its subsystem's network configuration from SRAM, adds each port's segment
resistance, solves for the six port currents by LU in FP32, moves every port that has left its
segment and solves again, up to five times. The results leave on the east port exactly 1,150 core
cycles after the strobe, whatever the number of solves. Tables are loaded over AXI4-Lite.

The block is one flat level, `dunnock_pwl`, on ASAP7 at 1.15 GHz (SS, 0.63 V, 100 C) with the
fab's restricted cell list. It has three solver lanes (`LANES = 3`, set from the first full-size
synthesis, see [runs/synth-2.rst](runs/synth-2.rst)) and 24 `fakeram_256x64` table macros.

![Routed layout](doc/layout.png)

*Routed layout, 265 x 177 um: the macro fields at the west and east edges, a row of four macros
per lane, and the logic field between them (made by `make pnr-pictures`, flow/picture.tcl, from the
layout of release 1.0, run signoff-4).*

## Release 1.0

Release 1.0 is built from commit 6180c52. A clean checkout of that commit with an empty build folder
was built and signed off by `make signoff` alone: SIGNOFF PASS with the die-area goal in, recorded
to runs/signoff.csv, and the project's own checks passed on the same layout (run signoff-4,
[runs/signoff-4.rst](runs/signoff-4.rst)). On the same build, `signoff run signoff/dunnock_pwl.toml
--release` also gave SIGNOFF PASS, with the lock and record checks in (run release-1), and `make handoff` wrote the views for the die's
top-level owner and passed their checks (run handoff-1). [doc/release.rst](doc/release.rst) lists
what the release holds and what stays open, and [doc/integration.rst](doc/integration.rst) tells the
die's owner how to use it.

## Targets and results

Figures come from run signoff-4 on the build of commit 6180c52 (RTL frozen at a95807b) and from the
project's own checks on the same layout. Figures that rest on the abstract, typical-only SRAM model
are estimates.

| Target (block requirements) | Result | Source |
|---|---|---|
| Core clock 1.15 GHz at SS, 0.63 V, 100 C | met: setup slack +25.7 ps (func, SS); TT +148.9, FF +201.9 ps | signoff slack |
| AXI clock 575 MHz, 2:1 with the core clock | met in the same run | signoff slack |
| Setup / hold uncertainty 26 / 8 ps, 5% OCV | applied; hold slack +14.4 ps (FF), +34.9 ps (SS) | signoff sdc, slack |
| West 305 ps, east 390 ps, AXI 870 ps port delays | applied from the mean clock arrival; port skew 8.8 ps | signoff sdc, clocks |
| Scan shift at 100 MHz | met in `shift` at every corner; 16 clk chains and 1 aclk chain flush | signoff slack, `make scan-shift` |
| Static IR drop within 3% per rail | 1.73% worst rail (12.1 mV), at 221.5 mW of workload power (estimate) | signoff ir |
| SLVT on at most 32% of instances | 7.6% (7,106 of 93,233 standard cells) | `make check-cells` on the final netlist |
| No removed cell in the final netlist | none | `make check-cells` |
| Fixed latency of 1,150 cycles on every step | 1,150 min and max, sustained at a 1,150-cycle strobe interval | bench workload run |
| About 85,000 instances | 75,054 synthesized cells, 93,233 standard cells in the final layout | signoff size, placement |
| Die area at most 47,005 um2 (goal) | 264.978 x 177.390 um, 47,004 um2, frozen outline | signoff goals, `make check-floorplan` |
| Outline 1.5:1, 62% starting utilization | core 262.8 x 175.2 um (1.500), 62.0% at the floorplan | `make check-floorplan` |
| Signals on M1 to M7, M8 and M9 for power | met (signals on M2 to M7) | signoff routing, `make check-floorplan` |
| DRC and LVS | 0 markers; LVS clean (macros as black boxes) | signoff drc, lvs |
| Clock skew and insertion delay | clk 25.6 ps skew, 326.2 to 351.8 ps; aclk 4.6 ps; clk/aclk crossings 13.2 ps (SS) | `make clock-report` |
| Scan enable | a tree of 7 levels; settles in 350.3 ps at SS and 188.6 ps at FF | `make scan-enable-report` |
| Workload power per corner | TT 221.5 mW (sign-off), SS 217.5 mW, FF 228.5 mW, of which 197.4 mW are the macros' estimate | signoff power, `make power-corners` |

## Status

Release 1.0 is signed off (run signoff-4). Every sign-off check passed in both modes at the slow,
typical and fast corners, the run recorded its figures to runs/signoff.csv, and the
project's own checks passed on the same layout: floorplan and scan targets, routing against the
pending list, scan shift through all 17 chains, the four-state reset simulation, the cell list and
SLVT share, the clock and scan-enable reports, the worst paths by class and the power per corner.
`signoff/pending` is empty. The RTL is frozen at commit a95807b
([runs/rtl-freeze.rst](runs/rtl-freeze.rst)); a later RTL change needs a reason from a report, a
review or a failing test.

Since runs signoff-2 and signoff-3 the layout builds a placed buffer tree for
`scan_en` and repairs hold on the routed database at the fast corner alone
([runs/layout-3.rst](runs/layout-3.rst)), the outline is frozen, the worst paths are sorted by
class ([runs/paths-1.rst](runs/paths-1.rst)), the testbench checks the re-solve turn, the
reciprocal's results and the first access after each reset ([runs/mutants-2.rst](runs/mutants-2.rst)),
and the hand-off views stand alone.

Open points, none of which fails a check (details in [doc/release.rst](doc/release.rst)):

- LANES is 3, where the die's description assumes four subsystems a tile (runs synth-1, synth-2);
  the requirements accept 2 to 5 lanes.
- The SRAM model is abstract and typical only, so the macro paths, the power and the drop are
  estimates, and the block must be signed off again with a real memory's views.
- Four mutants survive sign-off's draw. Checkers bound into the lanes catch a patch written from
  each (`make bench-faults`), but the sign-off bench can't compile them.
- The hand-off SDC is checked in the router's timer; in the open timer the block's own constraints
  give outputs about 30 ps more slack, so the SDC is that much more pessimistic there.
- Margins are thin: setup +25.7 ps at SS, hold +14.4 ps at FF.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs four groups of steps side by side.
The first holds the reference model and vectors, the function checks of the sign-off command
(lock, design, bench, coverage, mutants) and the top-level testbench in both simulators. The
second holds the testbench against 17 known faults (`make bench-faults`) and the unit benches. The
third runs synthesis with the cell-list check and the equivalence proof, the full-size layout
through detailed routing and GDS, the floorplan, routing and feed-point checks, the early sign-off
run on the placed design, the equivalence proof and cell check of the routed netlist, the clock,
scan-enable and worst-path reports, the hand-off views with their checks, and the scan-shift and
reset simulations. The fourth carries the four-lane derivative `dunnock_pwl4` through synthesis,
the equivalence proofs, layout through detailed routing, its floorplan, feed-point and routing
checks, its early sign-off run and its scan-shift and reset simulations, while its function checks
and testbench follow the second group. Each check that the project writes also runs on a bad input,
on which it must fail. It ends with a `N passed, N failed` line. On a fresh clone of commit 6180c52, `.ci/run` with
an empty HOME passed all 37 steps in 1,506 s, within the half-hour aim, while another sign-off
run shared the machine.

`make signoff` rebuilds everything from the sources to GDS and runs the whole sign-off command
(`SIGNOFF_FLAGS=--record` records its figures), then the project's own checks on the final layout.
`make handoff` writes the views for the die's top-level owner into `build/handoff/` and checks
them: GDS, abstract LEF, a Liberty timing model and a SPEF for each corner, the netlist, stand-alone
SDC for each mode and corner, and the cell-list script (doc/integration.rst, Views).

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
| `rtl/` | SystemVerilog, one module per file; top `dunnock_pwl.sv` |
| `tb/`, `tests/` | top-level testbench, unit benches, netlist simulations, test vectors in `tests/cases/` |
| `model/` | bit-exact Python reference model and the vector generator |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts by stage (floorplan, power grid, placement and scan, clock trees, routing, finish, hand-off) |
| `scripts/` | the cell list and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, feed points, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tools/` | everything that names a particular tool |
