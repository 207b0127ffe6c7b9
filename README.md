# Butuan-JD joint detector

`joint_detector` is a TD-SCDMA uplink joint detector for eight antennas and up to 16 users at
spreading factor 16, with spatial whitening of the interference. It estimates the 8 x 8 interference
covariance from the midamble residuals, whitens the channel taps and the data with the inverse of its
Cholesky factor, forms the banded block-Toeplitz MMSE system, factors it and solves both data halves.
It is one flat hard block in sky130hd at 75 MHz with ten SRAM macros, closed with spare cells so that a
B stepping can change metal only.

![Routed layout](doc/images/layout.png)

The ten SRAMs stand in three rows with the logic in the centre column between them. The picture is the
detailed route's final DEF of the run at commit 4586ab9, before the timing ECO's 41 delay cells and
two moved cells, drawn by `make doc-images`.

## Targets and results

Figures are from the whole sign-off, SIGNOFF PASS, of the layout of commit 4586ab9, run with
`--record` (`runs/04-clean-signoff.rst`, `runs/signoff.csv`), except where the table names another
source. The run before it, `make signoff` from a clean checkout of commit fdf876d, gave the same
figures and one DRC notch, which 4586ab9 mends.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 13.333 ns | setup slack +0.908 ns | met |
| APB clock | 20 ns, asynchronous | met in the same run | met |
| Hold at every corner, 50 ps uncertainty | >= 0 | +0.028 ns | met |
| Clock skew, port registers' offset | sign-off's bounds | 0.65 ns, 0.149 ns (bound 0.5 ns) | met |
| Slot time at six lanes | <= 80,000 cycles | 79,136 at five lanes, 65,947 scaled to six | met |
| Standard cells | about 37,000 | 84,566 after synthesis (`runs/01-first-synthesis.rst`) | **open** |
| Outline | about 2:1 | 3,637.7 x 1,661.9 um (2.19:1) | met |
| Utilization at the start of placement | 45% of the placeable area | 44.8% (floorplan check) | met |
| Static IR drop | <= 3% per rail | 0.064% (1.16 mV) | met |
| Spare cells | >= 3% of cell area, a group within 150 um of every flop | 3.22%, farthest flop 69.5 um (spare check on the final layout) | met |
| Signal layers | met1 to met4 | met1 to met4, met5 for the grid | met |
| LVS, antennas, electrical | clean | clean | met |
| DRC | clean | clean | met |
| Coverage, lines and branches | >= 90% | 98.7%, 97.3% | met |
| Mutants caught, all and control logic | 85%, 70% | 93.3%, 85.0% | met |

## Status

The whole sign-off of the layout of commit 4586ab9 ended in **SIGNOFF PASS**: 29 checks passed in
both modes at every corner, the lock and the size check among them, with nothing pending under them.
That layout was built in the working checkout; the clean-checkout `make signoff` of its parent
fdf876d rebuilt the same flow to GDS, passed the project's own checks on the final layout, and failed
only on one DRC notch that 4586ab9 mends. The own checks passed on the 4586ab9 layout too. The
synthesized cell count is 2.3 times the statement of work's estimate and stands in `signoff/pending`
with its figure, with the locked size that misstates it. The RTL is frozen at commit 1d40b3d.

Closed:

- The RTL, its testbench (12 runs, every one passing in Verilator and in the four-state simulator),
  the reference model and the unit tests.
- The flow from synthesis through placement, clock trees, routing and the timing ECO to GDS and the
  hand-off views (`make views`: GDS, LEF, Liberty at both corners, netlist, SPEF, SDC). Two builds of
  one commit, in the working checkout and in a clean clone, gave the same DEF and netlist.
- Scan: eight chains, shifted through in simulation on the final netlist (`make scan-sim`), and the
  four-state reset check on the final netlist (`make xprop-sim`).
- The whole sign-off: timing, electrical, DRC, LVS, antennas, IR drop, power, clocks, crossings,
  equivalence, coverage and mutants.
- The second review's three cases (pivot scale, settings while busy, first-beat flags), with their
  tests.

Open:

- A clean-checkout `make signoff` of commit 4586ab9 itself has not been run; the one of fdf876d
  differs from it only by the ECO's npc step.
- The cell count (84,566 against about 37,000). The five-lane count follows the plan's lane rule, and
  no function was padded or cut.
- The route stage still leaves an npc pair that has no free site beside it; only the timing ECO
  mends it.
- The B stepping's layout. Its RTL patch and trial netlist are in `eco/`.

CI (`make test` through `.ci/run`) passed on a clean clone of commit 6cb8dca with an empty `HOME` in
28 minutes, with a whole sign-off sharing the machine; alone it took 14 minutes before.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | What CI runs: the testbench, mutants and coverage through sign-off, the model and unit tests, the flow through placement, equivalence of the placed netlist with the RTL, early sign-off of the placed design, and the floorplan, spare, scan and reset checks |
| `make signoff` | Rebuilds the block from a clean checkout to GDS and the hand-off views and runs the whole sign-off |
| `make model-test` | The reference model against a double-precision MMSE solution |
| `make bench` | Every testbench run in Verilator |
| `make scan-sim SCAN_NETLIST=build/flow/7_eco.v` | Scan shift through every chain of the final netlist |
| `make clock-report` | Insertion delay and skew of each clock, and the port registers' offsets |

The flow needs the sign-off command `signoff`, the sky130A kit in `$PDK_ROOT`, OpenROAD, Yosys,
Verilator and KLayout, and the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names with their versions and steps. `build/` is a scratch folder and is never
committed.

## Documents

- `doc/specification.rst`: the design, its arithmetic, phases, memory maps, clocking, floorplan and
  the B stepping.
- `doc/interface.rst`: ports, registers and their behaviour.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `tb/README.rst`: the testbench, its runs and what it does not check.
- `runs/`: the table of runs and a record of each run that decided something.
