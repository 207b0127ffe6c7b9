# Butuan-JD joint detector

`joint_detector` is a TD-SCDMA uplink joint detector for eight antennas and up to 16 users at
spreading factor 16, with spatial whitening of the interference. It estimates the 8 x 8 interference
covariance from the midamble residuals, whitens the channel taps and the data with the inverse of its
Cholesky factor, forms the banded block-Toeplitz MMSE system, factors it and solves both data halves.
It is one flat hard block in sky130hd at 75 MHz with ten SRAM macros, closed with spare cells so that a
B stepping can change metal only.

The layout picture is not committed yet (no placement of the full design so far).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock (ss, 1.60 V, 100 C, 5% OCV) | 13.333 ns, setup slack >= 0 | not yet run | |
| APB clock | 20 ns | not yet run | |
| Hold at ff | >= 0 with 50 ps uncertainty | not yet run | |
| Slot time at six lanes | <= 80,000 cycles | not yet run | |
| Standard cells | about 37,000 | not yet run | |
| Utilization at placement start | 45% of the placeable area | not yet run | |
| Static IR drop | <= 3% per rail | not yet run | |
| Spare cells | >= 3% of cell area, a group within 150 um of every flop | not yet run | |

## Status

Closed: nothing yet. Open: everything below the specification, which is written together with its
reference model (`model/`, `make model-test`). The block is not signed off.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | What CI runs: the testbench and mutants through sign-off, the flow through global placement, equivalence of that netlist with the RTL, early sign-off of the placed design and the floorplan check |
| `make signoff` | Rebuilds the block from a clean checkout to GDS and runs the whole sign-off |
| `make model-test` | The reference model against a double-precision MMSE solution |
| `make bench` | Every testbench run in Verilator |

The flow needs the sign-off command `signoff`, the sky130A kit in `$PDK_ROOT`, OpenROAD, Yosys,
Verilator and KLayout, and the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names with their versions. `build/` is a scratch folder and is never committed.

## Documents

- `doc/specification.rst`: the design, its arithmetic, phases, memory maps, clocking, floorplan and
  the B stepping.
- `doc/interface.rst`: ports, registers and their behaviour.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
