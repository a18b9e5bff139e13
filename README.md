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
layout of run signoff-1).*

## Targets and results

FIGURES

## Status

STATUS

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
