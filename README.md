# Dunnock-PWL

Dunnock-PWL is the piecewise-linear switch-state solver tile of a real-time power-electronics
simulator die. At every 1 us time step the network tile on its west side sends the open-circuit
port voltages of its six-port subsystems and a step strobe. Each solver lane loads the port
impedance matrix of its subsystem's network configuration from SRAM, adds each port's segment
resistance, solves for the six port currents by LU in FP32, moves every port that has left its
segment and solves again, up to five times. The results leave on the east port exactly 1,150 core
cycles after the strobe, whatever the number of solves. Tables are loaded over AXI4-Lite.

The block is closed flat on ASAP7 at 1.15 GHz (SS, 0.63 V, 100 C) with the fab's restricted cell
list. One checkout builds two levels from the same RTL units: `dunnock_pwl` with three lanes and
24 table macros, and `dunnock_pwl4` with four lanes and 32 macros, which serves a tile of four
subsystems.

![Routed layout of dunnock_pwl4](doc/layout.png)

*`dunnock_pwl4`, 306 x 204 um: macro fields at the west and east edges, four lane stripes, the
logic field between them (`make LEVEL=dunnock_pwl4 pnr-pictures`, from the layout of run
signoff-13).*

## Targets and results

Release 1.1, commit 2af26ad, built from one clean checkout with an empty build folder.
The figures come from the whole sign-off runs signoff-14 (`dunnock_pwl`) and signoff-13
(`dunnock_pwl4`) and the project's checks on the same layouts. Figures that rest on the
abstract, typical-only SRAM model are estimates.

| Target (block requirements) | `dunnock_pwl` | `dunnock_pwl4` |
|---|---|---|
| Core clock 1.15 GHz at SS, 0.63 V, 100 C | setup +25.7 ps | setup +25.9 ps |
| AXI clock 575 MHz, 2:1 with the core clock | met | met |
| Setup / hold uncertainty 26 / 8 ps, 5% OCV | applied; hold +8.3 ps at FF | applied; hold +7.4 ps at FF |
| West 305, east 390, AXI 870 ps port delays | applied | applied |
| Scan shift at 100 MHz, full scan | met; 17 chains flush | met; 17 chains flush |
| Static IR drop within 3% per rail | 1.73%, estimate | 1.58%, estimate |
| SLVT on at most 32% of instances | 7.8% | 7.3% |
| No removed cell in the final netlist | none | none |
| Fixed latency of 1,150 cycles on every step | 1,150 on every step | 1,150 on every step |
| About 85,000 instances, 32 SRAM macros | 90,844 cells, 24 macros | 126,055 cells, 32 macros |
| Outline 1.5:1, 62% starting utilization | 264.978 x 177.390 um, 62.0% | 305.802 x 203.850 um, 62.1% |
| Signals on M1 to M7, power on M8 and M9 | met | met |
| Workload power at TT | 221.5 mW, estimate | 295.7 mW, estimate |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS |

The run records give the rest: runs/signoff-13.rst for these runs, runs/runs.csv for the table of
all runs, and runs/signoff.csv for the recorded figures.

## State

| Level | Release | Runs | State |
|---|---|---|---|
| `dunnock_pwl` | 1.1, commit 2af26ad | signoff-14, release-2, handoff-6 | signed off; release bars passed; views written and checked |
| `dunnock_pwl4` | 1.1, commit 2af26ad | signoff-13, release-3, handoff-6 | signed off with its die-area goal; release bars passed; views written and checked |

The RTL units are frozen at commit a95807b; the derivative adds only its generated top.
doc/release.rst says what each release holds and what changed.

Since release 1.1 only the testbench, the reference model and the interface's note on close
core resets have changed. The west_reset run gained long core resets and pairs of resets a few
edges apart, and core_reset AXI accesses waiting across such pairs (runs/bench-8.rst). Commit
3ba71fa was signed off again at both levels from a clean checkout, with the same figures and a
layout picture that is doc/layout.png byte for byte (signoff-17 and signoff-18), and passed the
release bars on the same builds (release-4 and release-5, runs/signoff-15.rst).

Open points:

- The SRAM model is abstract and typical only, so the macro paths, the power and the drop are
  estimates, and both levels must be signed off again with a real memory's views.
- Mutants survive sign-off's draw: `pwl_lu_solver.sv:366` and `:477` at both levels, and
  `pwl_recip.sv:108` and `pwl_lu_solver.sv:90` at the release level. Checkers bound into the
  lanes catch a patch written from each (`make bench-faults`), but the sign-off bench can't
  compile them. That each is unseen at the ports rests on reading the RTL, not on a proof.
- In the east order lanes 1 to 3 leave 1 to 3 cycles after lane 0, and the latency figures count
  from each lane's place, as the interface specifies (design review D1).
- The standalone SDCs hold the sign-off timer's reading of the port budgets (run handoff-5). Read
  in the router's timer they are optimistic by its common clock path credit, up to 43.4 ps on
  outputs and 3.4 ps on inputs at SS, and a die that times the block there must add that margin
  (doc/integration.rst, Views).
- Power at SS and FF uses the switching activity of the TT run and has no glitch power.
- Margins are thin: setup +25.7 and +25.9 ps at SS, hold +8.3 and +7.4 ps at FF.
- No run places a core reset near the power-up reset, or an AXI reset across a pair of core
  resets.

The bench's runs take 12.1 s and 19.9 s of simulation together in signoff-18 and signoff-17,
within the sign-off's guide of 40 s. CI passed 56 of 56 steps on an idle machine in 905 s on
the sources of release 1.1 (run ci-6) and in 1,051 s on those of 3ba71fa (run ci-7).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model, the function
checks of the sign-off command, the testbench in both simulators with its known faults, and both
levels at full size through synthesis, equivalence, layout to detailed routing and GDS, with the
project's checks on each. It ends with a `N passed, N failed` line.

`make signoff` rebuilds the release level from the sources to GDS, runs the whole sign-off
command and then the project's own checks; `LEVEL=dunnock_pwl4` does the same for the derivative.
`make handoff` writes and checks the views for the die (doc/integration.rst): GDS, LEF, Liberty
and SPEF per corner, netlist, standalone SDC per mode and corner, and the cell-list script.
Other targets: `make synth equiv check-cells`, `make pnr`, `make bench bench-faults`,
`make scan-shift reset-sim check-floorplan`.

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS is
signed off), the tools named in tools/README.rst, OpenROAD and OpenSTA, Verilator, KLayout's
Python module, Python 3, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. `build/` may be
a link to a cache folder.

| Folder | Contents |
|---|---|
| `rtl/`, `designs/` | SystemVerilog; the derivative's design description |
| `tb/`, `tests/`, `model/` | testbench, unit benches, vectors, reference model |
| `constraints/`, `flow/` | SDC of `func` and `shift`; layout scripts by stage |
| `scripts/`, `signoff/` | cell list and the project's checks; sign-off configuration |
| `doc/`, `runs/` | specification, interface, design review, integration, release; run records |
| `tools/` | everything that names a particular tool |
