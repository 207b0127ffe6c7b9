# Butuan-JD joint detector

`joint_detector` is a TD-SCDMA uplink joint detector for eight antennas and up to 16 users at
spreading factor 16, with spatial whitening of the interference. It estimates the 8 x 8 interference
covariance from the midamble residuals, whitens the channel taps and the data with the inverse of its
Cholesky factor, forms the banded block-Toeplitz MMSE system, factors it and solves both data halves.
It is one flat hard block in sky130hd at 75 MHz with ten SRAM macros, closed with spare cells so that a
B stepping can change metal only.

![Routed layout](doc/images/layout.png)

The ten SRAMs stand in three rows with the logic in the centre column between them. The picture is the
detailed route's final DEF of the layout of commit c1712be (the same in the working checkout and the
clean clone), before the timing ECO's 172 cells, drawn by `make doc-images`.

## Targets and results

Base revision figures are from `make signoff` in a clean checkout of commit c1712be, which ended in
**SIGNOFF PASS** with `--record` (`runs/06-clean-signoff-c1712be.rst`, `runs/signoff.csv`), except
where the table names another source. The B stepping's column is from its whole sign-off,
**SIGNOFF PASS** with `--record`, on its layout of commit 48e3aca (`runs/07-bstep-signoff.rst`).

| Target | Specification | Base revision | B stepping | Status |
|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 13.333 ns | setup slack +0.304 ns | +0.316 ns | met |
| APB clock | 20 ns, asynchronous | met in the same run | met | met |
| Hold at every corner, 50 ps uncertainty | >= 0 | +0.022 ns | +0.023 ns | met |
| B stepping's paths at ss | >= 3 ns setup | +5.33 ns before the change | +3.19 ns | met |
| Clock skew, port registers' offset | sign-off's bounds | 0.78 ns, 0.295 ns (bound 0.5 ns) | same tree | met |
| Slot time at six lanes | <= 80,000 cycles | 79,136 at five lanes, 65,947 scaled to six | same | met |
| Standard cells | about 37,000 (estimate); planned 84,111 (specification, Size and lane count) | 84,566 after synthesis | 28 spares used, none added | met |
| Outline | about 2:1, at most 6,050,000 um2 | 3,637.7 x 1,661.9 um (2.19:1), 6,045,533 um2 | frozen | met |
| Utilization at the start of placement | 45% of the placeable area | 44.8% (floorplan check) | frozen | met |
| Static IR drop | <= 3% per rail | 0.064% (1.16 mV) | | met |
| Spare cells | >= 3% of cell area, a group within 150 um of every flop | 3.22%, farthest flop 89.1 um | 28 of 2,175 free spares used | met |
| Signal layers | met1 to met4 | met1 to met4, met5 for the grid | met1 to met4 | met |
| XOR through li1 against the base | no difference | | no difference (`make xor-check`) | met |
| Equivalence with the RTL | proved | sign-off's equiv and rtl | equivalence checker and sign-off's equiv and rtl, against the patched RTL | met |
| LVS, antennas, electrical, DRC | clean | clean | clean | met |
| Coverage, lines and branches | >= 90% | 99.4%, 98.9% | 99.4%, 98.9% | met |
| Mutants caught, all and control logic | 85%, 70% | 93.3%, 85.0% | 93.3%, 85.0% | met |
| Flow against sign-off, same layout | hold within 10 ps, setup within 50 ps | within 2 ps at every corner, both modes (`make timing-correlation`) | | met |

## Status

The base revision is closed: a clean-checkout `make signoff` of commit c1712be passed the whole
sign-off in both modes at every corner, every own check on the final layout (floorplan, spares, scan,
reset, the B stepping's report) and the timing correlation. The flow now times all three corners on
sign-off's own extraction, the timing ECO needs no hold delay cell, and the placer keeps npc pairs
apart, so the ECO's npc step finds nothing. The RTL is frozen at commit 1d40b3d.

The B stepping is built as a metal-only ECO on that routed database (`make bstep`, `eco/`), and its
whole sign-off in the working checkout ended in SIGNOFF PASS (30 checks). That target was committed after c1712be, so the clean-checkout run stopped at it
(`failed: bstep`), and the B stepping's sign-off ran in the working checkout on the identical base.

Closed:

- The RTL, the base testbench (12 runs, a saturation run among them), the B stepping's bench, the
  reference model and the unit tests.
- The flow from synthesis to GDS, the timing ECO and the hand-off views (`make views`: GDS, LEF,
  Liberty at ss, tt and ff, netlists, SPEF per corner and the SDC of each mode), for either revision
  (`HANDOFF=build/bstep/8_bstep`).
- Timing correlation between the flow and sign-off (`runs/05-timing-correlation.rst`).
- The B stepping's layout: 28 placed spares, 58 nets routed again, every other net's wiring held,
  no cell added, moved or resized, XOR clean through li1, proved equivalent to the patched RTL.

Open:

- Release 1.0: the clean-checkout `make signoff` of both levels together and the `--release` runs
  have not been run.
- The frozen check of the B stepping lists 28 nets under `except`: the li1-to-met1 vias on the pins
  that it reconnects count as li1 changes, though the li1 layer is unchanged by XOR. The list must be
  refreshed after any rebuild of the base.
- `doc/integration.rst` still gives the figures of the layout of commit 4586ab9.
- Weaknesses listed in `tb/README.rst` and `eco/README.rst`: three clamps covered but not seen by a
  planted fault, FLOOR checked only after SOLVED, no small positive block pivot floored in any run,
  the ID register the same in both revisions.

CI (`make test` through `.ci/run`) passed on a clean clone of commit 9545b88 with an empty `HOME` in
28 minutes, with the B stepping's whole sign-off sharing the machine.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | What CI runs: the testbench, mutants and coverage through sign-off, the model and unit tests, the flow through placement, equivalence of the placed netlist with the RTL, early sign-off of the placed design, and the floorplan, spare, scan and reset checks |
| `make signoff` | Rebuilds both revisions from a clean checkout to GDS and the hand-off views, runs the own checks and the whole sign-off of each, and fails at the end naming what failed |
| `make bstep` | The B stepping's metal-only ECO on the routed base |
| `make timing-report timing-correlation` | The flow's worst slack at every corner, and its comparison with a sign-off report |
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
