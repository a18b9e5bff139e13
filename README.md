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
layout of runs signoff-1 and signoff-2).*

## Targets and results

Figures come from the whole sign-off run signoff-2 ([runs/signoff-2.rst](runs/signoff-2.rst)) on
the build of commit 0ab9158 (RTL frozen at a95807b), and from the project's own checks on the same layout.
The function checks were run again, and passed, after the last test was added (commit 52d85f7). Figures that rest
on the abstract, typical-only SRAM model are estimates.

| Target (block requirements) | Result | Source |
|---|---|---|
| Core clock 1.15 GHz at SS, 0.63 V, 100 C | met: setup slack +35.8 ps (func, SS); TT +147.2, FF +204.4 ps | signoff slack |
| AXI clock 575 MHz, 2:1 with the core clock | met in the same run | signoff slack |
| Setup / hold uncertainty 26 / 8 ps, 5% OCV | applied; hold slack +7.8 ps (FF), +26.2 ps (SS) | signoff sdc, slack |
| West 305 ps, east 390 ps, AXI 870 ps port delays | applied from the mean clock arrival; port skew 7.5 ps | signoff sdc, clocks |
| Scan shift at 100 MHz | setup +6,577 ps, hold +7.8 ps; 16 clk chains and 1 aclk chain flush | signoff slack, `make scan-shift` |
| Static IR drop within 3% per rail | 1.73% worst rail (12.1 mV), at 221 mW of workload power (estimate) | signoff ir |
| SLVT on at most 32% of instances | 9.3% (8,373 of 89,689 standard cells) | `make check-cells` on the final netlist |
| No removed cell in the final netlist | none | `make check-cells` |
| Fixed latency of 1,150 cycles on every step | 1,150 min and max, sustained at a 1,150-cycle strobe interval | bench workload run |
| About 85,000 instances | 75,054 synthesized cells, 89,689 placed standard cells | signoff size, placement |
| Outline 1.5:1, 62% starting utilization | core 262.8 x 175.2 um (1.500), 62.0% at the floorplan, 68.5% final | `make check-floorplan`, signoff placement |
| Signals on M1 to M7, M8 and M9 for power | met (signals on M2 to M7) | signoff routing, `make check-floorplan` |
| DRC and LVS | 0 markers beyond the stock blocks' rules; LVS clean (macros as black boxes) | signoff drc, lvs |
| Clock skew and insertion delay | clk 29.8 ps skew, 333 to 363 ps; aclk 5.1 ps; clk/aclk crossings 22.0 ps (SS) | `make clock-report` |

## Status

The block is signed off. A clean checkout of commit 3a969cb built and signed off by `make signoff`
alone gives SIGNOFF PASS (run signoff-3, [runs/signoff-3.rst](runs/signoff-3.rst)), as did the whole
run signoff-2 on the same sources, with every check passed in both modes at the slow, typical and fast corners, and the
project's own checks pass on the same layout: floorplan and scan targets, routing against the
pending list, scan shift through all 17 chains, the four-state reset simulation, the cell list and
SLVT share, the clock report and the feed points. `signoff/pending` is empty. The RTL is frozen at
commit a95807b ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)); a later RTL change needs a reason from a
report, a review or a failing test.

Open points, none of which fails a check:

- LANES is 3. The first full-size synthesis gave 101,196 cells at four lanes, 19% over the block's
  85,000 instances and near the largest design this machine signs off, and three lanes came nearest
  (runs synth-1, synth-2). A tile therefore solves three subsystems a step where the die's description
  assumes four, and holds 24 macros rather than 32. The requirements accept 2 to 5 lanes.
- The SRAM model is abstract and typical only, so the macro paths, the power and the drop are
  estimates, and the block must be signed off again with a real memory's views.
- Margins are thin: hold +7.8 ps at FF, setup +35.8 ps at SS.
- Five mutants survive that no port can show; the reasons are argued, not proved
  ([runs/mutants-1.rst](runs/mutants-1.rst)).
- The hand-off timing models carry the 5% derate in their setup and hold arcs but not in their
  clock-to-output arcs, the LEF obstructs every layer over the block, and the SDC sources the
  sign-off command's helper file (doc/integration.rst).
- The scan-enable tree is a chain of about 20 buffer levels. It is untimed in shift, far inside
  the 10 ns period.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the function checks of the sign-off
command (lock, design, bench, coverage, mutants), synthesis with the cell-list check and the
equivalence proof, the full-size layout through detailed routing and GDS, the floorplan, routing
and feed-point checks, the early sign-off run on the placed design, the equivalence proof and cell
check of the routed netlist, and the scan-shift and reset simulations. It ends with a
`N passed, N failed` line.

`make signoff` rebuilds everything from the sources to GDS and runs the whole sign-off command,
then the project's own checks on the final layout. `make handoff` writes the views for the die's
top-level owner into `build/handoff/` (GDS, abstract LEF, a Liberty timing model per corner, the
netlist, SPEF, the SDC files and the cell-list script).

Useful targets: `make cells synth equiv check-cells`, `make pnr` (floorplan to GDS),
`make bench` and `make bench-four-state` (top-level testbench), `make model-test cases-check`
(reference model and generated vectors), `make scan-shift reset-sim`, `make check-floorplan`.
`build/` may be a link to a cache folder; a fresh checkout makes its own.

## What the project needs

- The installed `signoff` command, which is the project's sign-off; only SIGNOFF PASS is signed off.
- The synthesis, layout, four-state simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions; OpenROAD for pictures and view checks,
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
