# Dunnock-PWL

Dunnock-PWL is the piecewise-linear switch-state solver tile of a real-time power-electronics
simulator die. At every 1 us time step the network tile on its west side sends the open-circuit
port voltages of its six-port subsystems and a step strobe. Each solver lane loads the port
impedance matrix of its subsystem's network configuration from SRAM, adds each port's segment
resistance, solves for the six port currents by LU in FP32, moves every port that has left its
segment and solves again, up to five times. The results leave on the east port exactly 1,150 core
cycles after the strobe, whatever the number of solves. Tables are loaded over AXI4-Lite.

The block is closed flat on ASAP7 at 1.15 GHz (SS, 0.63 V, 100 C) with the fab's restricted cell
list. One checkout builds four levels: `dunnock_pwl` with three lanes and 24 table macros,
`dunnock_pwl4` with four lanes and 32 macros, which serves a tile of four subsystems,
`dunnock_pwl4_eco1`, the four-lane layout of release 1.1 with functional ECO 1, which adds the
register `NOT_CONVERGED_COUNT` and the `STATUS` NOT_CONVERGED bits, and `dunnock_pwl4_f1200`, the
function of `dunnock_pwl4_eco1` laid out anew with the core clock at 1.2 GHz on the same outline,
pins and power grid. All four keep the module, cell and view name of their lane count
(`dunnock_pwl4` at four lanes).

| Die's core clock | Level | Release |
|---|---|---|
| 1.15 GHz | `dunnock_pwl4_eco1` | 1.2 |
| 1.2 GHz | `dunnock_pwl4_f1200` | 1.3 |

![Routed layout of dunnock_pwl4_f1200](doc/layout_f1200.png)

*`dunnock_pwl4_f1200`, 306 x 204 um: macro fields at the west and east edges, four lane stripes,
the logic field between them (`make LEVEL=dunnock_pwl4_f1200 pnr-pictures`, from the layout of run
signoff-22). Release 1.2's layout, which has the same floorplan, is in doc/layout_eco1.png.*

## Targets and results

The speed grade's figures are those of release 1.3, commit db368bc, from the whole sign-off
run signoff-22 and the project's checks on the same layout, built from one clean checkout with
an empty build folder. The other three levels' figures are those of release 1.2, commit 2b6e7b7
(signoff-19, -20 and -21); they were not signed off again at db368bc (see State). Figures that
rest on the abstract, typical-only SRAM model are estimates.

| Target (block requirements) | `dunnock_pwl` | `dunnock_pwl4` | `dunnock_pwl4_eco1` | `dunnock_pwl4_f1200` |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.15 GHz, setup +25.7 ps | 1.15 GHz, setup +25.9 ps | 1.15 GHz, setup +25.9 ps | 1.2 GHz, setup +18.3 ps |
| AXI clock, 2:1 with the core clock | 575 MHz, met | 575 MHz, met | 575 MHz, met | 600 MHz, met |
| Setup / hold uncertainty 26 / 8 ps, 5% OCV | applied; hold +8.3 ps at FF | applied; hold +7.4 ps at FF | applied; hold +7.4 ps at FF | applied; hold +8.3 ps at FF |
| West 305, east 390, AXI 870 ps port delays | applied | applied | applied | applied |
| Scan shift at 100 MHz, full scan | met; 17 chains flush | met; 17 chains flush | met; 17 chains flush, longest 1,615 | met; 17 chains flush, longest 1,581 |
| Static IR drop within 3% per rail | 1.73%, estimate | 1.58%, estimate | 1.58%, estimate | 1.65%, estimate |
| SLVT on at most 32% of instances | 7.8% | 7.3% | 7.3% | 9.4% |
| No removed cell in the final netlist | none | none | none | none |
| Fixed latency of 1,150 cycles on every step | 1,150 on every step | 1,150 on every step | 1,150 on every step | 1,150 on every step |
| About 85,000 instances, 32 SRAM macros | 90,844 cells, 24 macros | 126,055 cells, 32 macros | 126,427 cells, 32 macros | 121,093 cells, 32 macros |
| Outline 1.5:1, 62% starting utilization | 264.978 x 177.390 um, 62.0% | 305.802 x 203.850 um, 62.1% | the derivative's, kept | the derivative's, kept; 62.2% |
| Signals on M1 to M7, power on M8 and M9 | met | met | met; M8 and M9 unchanged | met; M8 and M9 unchanged |
| Workload power at TT | 221.5 mW, estimate | 295.7 mW, estimate | 295.8 mW, estimate | 309.0 mW, estimate |
| Kept to the layout it replaces (frozen table) | | | ports, pins, outline, placement, clock tree kept; 552 cells added, 180 removed, none moved or resized | ports, pins, pin order, outline, M8 and M9 kept; placed anew |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, goals met | SIGNOFF PASS, goals met |

The run records give the rest: runs/signoff-22.rst and runs/grade-1.rst for the speed grade,
runs/signoff-19.rst for release 1.2's runs, runs/eco-1.rst for the ECO, runs/bench-9.rst for its
testbench, runs/runs.csv for the table of all runs, and runs/signoff.csv for the recorded figures.

## State

| Level | Release | Runs | State |
|---|---|---|---|
| `dunnock_pwl` | 1.1, signed off again at 2b6e7b7 | signoff-20 | signed off; layout as release 1.1 |
| `dunnock_pwl4` | 1.1, signed off again at 2b6e7b7 | signoff-21 | signed off with its die-area goal; layout as release 1.1 |
| `dunnock_pwl4_eco1` | 1.2, commit 2b6e7b7 | signoff-19, release-6, handoff-7 | signed off with its frozen table and goals; release bars passed; views written and checked |
| `dunnock_pwl4_f1200` | 1.3, commit db368bc | signoff-22, release-7, handoff-8 | signed off with its frozen table and goals; release bars passed; views written and checked, LEF as release 1.2's |

The RTL units are frozen at commit a95807b; the derivative adds only its generated top, and the
ECO level patches copies of four RTL files, the testbench and the model (`eco/dunnock_pwl4_eco1`).
doc/release.rst says what each release holds and what changed. What the die must replace is in
doc/integration.rst (Release 1.2).

Release 1.2 was signed off from one clean checkout of commit 2b6e7b7: the ECO level by
signoff-19 and the release bars (release-6), and the two release 1.1 levels again by signoff-20
and signoff-21, which rebuilt their release 1.1 layouts byte for byte. The ECO stage starts from
the derivative's routed database as `make` rebuilds it, checks its digest against release 1.1's,
copies in the cones of the 38 new and 33 changed registers, and leaves every start cell in
place (runs/eco-1.rst). Its views were written and checked by handoff-7. CI on the same sources
passed 78 of 78 steps in 1,598 s, beside the hand-off and the end of the release bars (run ci-8),
within the 30-minute aim with the ECO level's flow through detailed routing in it.

Release 1.3 adds the speed grade for dies whose core clock runs at 1.2 GHz. It is the function
of release 1.2, synthesized and laid out anew at 833.333 ps on release 1.2's outline, pins and
grid (specification, 1.2 GHz speed grade). Its plan was reviewed before the layout (design review
G1 to G4), and runs/grade-1.rst gives the four layout rounds. It was signed off from one clean
checkout of commit db368bc by signoff-22, passed the release bars on the same build (release-7)
and had its views written and checked there (handoff-8, with the clone at b3d964c, which changed
only the hand-off rules and documents). The same clone rebuilt the layouts of the three released
levels byte for byte. Release 1.3's checkout changed shared files that the three released levels
read (the constraints now take the periods from the level, and the layout scripts take the
grade's settings where the other levels keep their defaults), but their whole sign-offs were not
run again on it (see below).

Open points:

- The three released levels were not signed off again on release 1.3's checkout. The clean clone
  rebuilt their final DEFs byte for byte (7a74c0b3..., 381d982c... and c3b597a3...), but only a
  whole sign-off of each level shows that nothing else moved.
- The grade's margins are thin: setup +18.3 ps at SS and hold +8.3 ps at FF, the latter on an
  AXI address input whose port buffer is held.
- The grade's reset bound counts the tree's insertion delay off ``rst_n``'s half period, as at
  every level (design review G1). The SLVT tree gives it +18.6 ps; a later tree takes that off
  one for one.
- The grade's port buffers are held from placement on (design review G2), so repair can't size
  them.
- The grade's views differ from release 1.2's on every port (doc/integration.rst, Release 1.3),
  so a die moving to 1.2 GHz must time the block again.
- CI now runs the grade's lock and design checks and its flow through detailed routing beside
  the other groups. Run ci-10 on a0d76dc, with nothing else running, passed 88 of 88 steps in
  1,594 s, within the 30-minute aim. Run ci-9 before it had failed the grade's design check,
  which ran before the patched copies existed; the steps are reordered since.

- The SRAM model is abstract and typical only, so the macro paths, the power and the drop are
  estimates, and every level must be signed off again with a real memory's views.
- Mutants survive sign-off's draw: `pwl_lu_solver.sv:366` and `:477` at the four-lane levels,
  and `pwl_recip.sv:108` and `pwl_lu_solver.sv:90` at the release level. Checkers bound into the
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
- ECO level: the new flops raised the `clk` register skew at SS from 27.6 to 42.0 ps, close to
  the project's 43.5 ps bound, and its Liberty moved by up to 14.5 ps at SS (the tree's longest
  path, and the east outputs by up to 13.5 ps, through coupling to wires that the ECO routed
  beside the east register's nets), so the die must time it again with the new views
  (runs/eco-1.rst, doc/integration.rst).
- ECO level: `not_converged` replaces `axi_errors` there, because sign-off takes twelve runs; no
  case saturates the new counter from 0xFFFD or 0xFFFE with four lanes at once, and no run writes
  an RO register with no strobe bit (design review E8).
- The release generator's `bad_expectations` case flips a read's response rather than its data
  word; it still fails as it must, and only the ECO's patched generator is fixed.
- No run places a core reset near the power-up reset, or an AXI reset across a pair of core
  resets.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model, the function
checks of the sign-off command, the testbench in both simulators with its known faults, and the
four levels at full size through synthesis, layout to detailed routing and GDS (for the ECO
level, its stage on the derivative's routed database), with equivalence and the project's checks
on the first three and the layout checks on the grade. The grade's function is the ECO level's,
whose function checks CI runs; its own bench, coverage, mutants, equivalence, gate simulations,
DRC and the rest are left to `make signoff`. It ends with a `N passed, N failed` line.

`make signoff` rebuilds the release level from the sources to GDS, runs the whole sign-off
command and then the project's own checks; `LEVEL=dunnock_pwl4` does the same for the derivative,
and `LEVEL=dunnock_pwl4_eco1` builds the derivative, applies the patches in `eco/` to copies of
its sources, runs the ECO stage on its routed database and signs off the result, against the
frozen table in `signoff/dunnock_pwl4_eco1.frozen.toml` (written by `make eco-frozen`).
`LEVEL=dunnock_pwl4_f1200` applies the same patches, synthesizes and lays the grade out at
833.333 ps with release 1.2's pins (`flow/pins_dunnock_pwl4.tcl`, written by `make pin-table`
from the ECO layout, which its make builds first) and signs it off against release 1.2's layout.
`make signoff-levels` runs all four. `make handoff` writes and checks the views for the die
(doc/integration.rst): GDS, LEF, Liberty and SPEF per corner, netlist, standalone SDC per mode and
corner, and the cell-list script; at the ECO level it also compares the LEF and Liberty with the
derivative's, and at the grade with release 1.2's.
Other targets: `make synth equiv check-cells`, `make pnr`, `make bench bench-faults`,
`make scan-shift reset-sim check-floorplan`.

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS is
signed off), the tools named in tools/README.rst, OpenROAD and OpenSTA, Verilator, KLayout's
Python module, Python 3, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. `build/` may be
a link to a cache folder.

| Folder | Contents |
|---|---|
| `rtl/`, `designs/`, `eco/` | SystemVerilog; the other levels' design descriptions; the ECO's patches and register lists |
| `tb/`, `tests/`, `model/` | testbench, unit benches, vectors, reference model |
| `constraints/`, `flow/` | SDC of `func` and `shift`; layout scripts by stage |
| `scripts/`, `signoff/` | cell list and the project's checks; sign-off configuration |
| `doc/`, `runs/` | specification, interface, design review, integration, release; run records |
| `tools/` | everything that names a particular tool |
