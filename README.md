# Butuan-JD joint detector

`joint_detector` is a TD-SCDMA uplink joint detector for eight antennas and up to 16 users at
spreading factor 16, with spatial whitening of the interference. It estimates the 8 x 8 interference
covariance from the midamble residuals, whitens the channel taps and the data with the inverse of its
Cholesky factor, forms the banded block-Toeplitz MMSE system, factors it and solves both data halves.
It is one flat hard block in sky130hd at 75 MHz with ten SRAM macros, closed with spare cells so that a
B stepping can change metal only.

![Routed layout](doc/images/layout.png)

The ten SRAMs stand in three rows with the logic in the centre column between them. The picture is the
detailed route's final DEF, before the timing ECO's 172 cells, drawn by `make doc-images`. It was made
from the layout of commit c1712be, and the same picture drawn from the release 1.0 build is identical
pixel for pixel.

## Release 1.0

**Release 1.0 is commit 9b26ece.** `make signoff SIGNOFF_FLAGS=--release` ran once in a fresh clone of
that commit with an empty build folder and an empty `HOME`: it rebuilt the base from the RTL to GDS, ran
the own checks on the final layout and sign-off with the release bars, then built the B stepping as a
metal-only ECO on that database, proved it, XORed it against the base and signed it off with the
release bars. Both sign-offs ended in **SIGNOFF PASS** with the release bars (base 30 checks, B stepping
31), every own check passed, and the target exited 0 after 245 minutes (run record *Release 1.0* in `runs/`).

## Targets and results

Both columns are from that run, each revision's from its own sign-off report, except where the table
names another source.

| Target | Specification | Base revision | B stepping | Status |
|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 13.333 ns | setup slack +0.304 ns | +0.316 ns | met |
| APB clock | 20 ns, asynchronous | met in the same run | met | met |
| Hold at every corner, 50 ps uncertainty | >= 0 | +0.022 ns | +0.023 ns | met |
| B stepping's paths at ss | >= 3 ns setup | +5.33 ns before the change (`make bstep-report`) | +3.19 ns (flow's timer on the B layout) | met |
| Clock skew, port registers' offset | sign-off's bounds | 0.78 ns, 0.295 ns | 0.78 ns, 0.298 ns | met |
| Slot time at six lanes | <= 80,000 cycles | 79,136 at five lanes, 65,947 scaled to six | same | met |
| Standard cells | about 37,000 (estimate); planned 84,111 (specification, Size and lane count) | 84,566 after synthesis | 28 spares used, none added | met |
| Outline | about 2:1, at most 6,050,000 um2 | 3,637.7 x 1,661.9 um (2.19:1), 6,045,533 um2 | frozen | met |
| Utilization at the start of placement | 45% of the placeable area | 44.8% (floorplan check) | frozen | met |
| Static IR drop | <= 3% per rail | 0.064% (1.16 mV) | 0.064% (1.16 mV) | met |
| Spare cells | >= 3% of cell area, a group within 150 um of every flop | 3.22%, farthest flop 89.1 um | 28 of 2,175 free spares used | met |
| Signal layers | met1 to met4 | met1 to met4, met5 for the grid | met1 to met4 | met |
| XOR through li1 against the base | no difference | | no difference (`make xor-check`); mcon, met1 to met4 and via to via3 differ | met |
| Equivalence with the RTL | proved | sign-off's equiv and rtl | equivalence checker and sign-off's equiv and rtl, against the patched RTL | met |
| LVS, antennas, electrical, DRC | clean | clean | clean; frozen against the base passed | met |
| Coverage, lines and branches | >= 90% | 99.4%, 98.9% | 99.4%, 98.9% | met |
| Mutants caught, all and control logic | 85%, 70% | 93.3%, 85.0% | 93.3%, 85.0% | met |
| Flow against sign-off, same layout | hold within 10 ps, setup within 50 ps | within 2 ps at every corner, both modes (`make timing-correlation`) | | met |

## Status

Closed:

- Release 1.0 (commit 9b26ece): both revisions signed off with the release bars from one
  clean-checkout `make signoff`, with the own checks, the timing correlation, the B stepping's
  equivalence and the XOR through li1.
- The RTL (frozen at commit 1d40b3d), the base testbench (12 runs, a saturation run among them), the B
  stepping's bench, the reference model and the unit tests.
- The flow from synthesis to GDS, the timing ECO, and the hand-off views of either revision (`make
  views`: GDS, LEF, Liberty at ss, tt and ff, netlists, SPEF per corner and the SDC of each mode;
  `HANDOFF=build/bstep/8_bstep` for the B stepping's). The integration notes (`doc/integration.rst`)
  give the release's figures, which `make integration-figures` prints with their sources.
- The B stepping's layout: 28 placed spares, 58 nets touched and 30 of them routed again, every other
  net's wiring held byte for byte, no cell added, moved or resized.

Open and weak:

- In the release run, `make signoff` wrote the B stepping's views over the base's (the views folder's
  name leaked from the calling make). Neither sign-off reads a view. Commit 1ad0453 fixes the folder;
  the base's views, written again from the release's database, match the first ones byte for byte. No
  second whole release run was made with the fix.
- The clock report had timed the typical corner without its extraction (fixed in 20ba7da after the
  release; sign-off's own figures were not affected).
- The B stepping's frozen check lists 28 nets under `except`: the li1-to-met1 vias on the pins that it
  reconnects count as li1 changes, though the li1 layer is unchanged by XOR. The list held for the
  release's rebuild; `make bstep-except-check` (after the release) now fails on a stale name.
- Setup at ss has +0.304 ns, the smallest margin of the block.
- The B stepping's bench took 47 s in its release sign-off, over the 40 s that sign-off advises for
  the bench (a note, not a failure; the base's took 39.8 s), so its gate-level and mutant runs are slow
  and little room is left for another slot.
- Weaknesses listed in `tb/README.rst` and `eco/README.rst`: surviving mutants with their reasons,
  three clamps covered but not seen by a planted fault, FLOOR checked only after SOLVED, no small
  positive block pivot floored in any run, the ID register the same in both revisions.
- SRAM timing and power rest on typical-only views; IR drop is static with ideal met5 straps.
- Sign-off's notes in both revisions: its rtl check rests 1,039 to 1,040 of 58,617 compare points on
  20,000 random cycles, not a full proof; its crossing search leaves out the shift mode, and the
  `rst_n` crossing is listed with a reason and not verified.

CI (`make test` through `.ci/run`) passed on a clean clone of commit ce8460a with an empty `HOME` in
34 minutes, with the release run's B sign-off sharing the machine.

The figures above are from the release run of commit 9b26ece; the README itself is of a later commit,
which changes no file that the layout or sign-off reads.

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
| `make integration-figures` | The layout, view and clock figures that `doc/integration.rst` quotes, each with its source file |
| `make bstep-except-check` | The B stepping's frozen exceptions name only nets that its ECO touches |
| `make clock-report` | Insertion delay and skew of each clock, and the port registers' offsets |

The flow needs the sign-off command `signoff`, the sky130A kit in `$PDK_ROOT`, OpenROAD, Yosys,
Verilator and KLayout, and the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names with their versions and steps. `build/` is a scratch folder and is never
committed.

## Documents

- `doc/specification.rst`: the design, its arithmetic, phases, memory maps, clocking, floorplan and
  the B stepping.
- `doc/interface.rst`: ports, registers and their behaviour.
- `doc/integration.rst`: what a chip needs to carry the block: outline, pins, supply, clocks, resets,
  port budgets, IR share, the three instances, and base revision against B stepping.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `tb/README.rst`: the testbench, its runs and what it does not check.
- `runs/`: the table of runs and a record of each run that decided something.
