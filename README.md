# Butuan-JD joint detector

`joint_detector` is a TD-SCDMA uplink joint detector for eight antennas and up to 16 users at
spreading factor 16, with spatial whitening of the interference. It estimates the 8 x 8 interference
covariance from the midamble residuals, whitens the channel taps and the data with the inverse of its
Cholesky factor, forms the banded block-Toeplitz MMSE system, factors it and solves both data halves.
It is one flat hard block in sky130hd at 75 MHz with ten SRAM macros, closed with spare cells so that a
B stepping can change metal only. The same design also comes as a compact derivative,
`joint_detector_compact`, in a 12% smaller outline for a chip that carries three instances, with a B
stepping of its own.

![Routed layout](doc/images/layout.png)

The ten SRAMs stand in three rows with the logic in the centre column between them. The picture is the
detailed route's final DEF, before the timing ECO's 172 cells, drawn by `make doc-images`. It was made
from the layout of commit c1712be, and the same picture drawn from the release 1.0 build is identical
pixel for pixel.

![Routed layout of the compact derivative](doc/images/layout_compact.png)

The compact derivative keeps the rows and orientations; its channels are sized from the track budgets
and its centre column is 147 um narrower (3,490.48 x 1,517.76 um). The picture is its detailed route's
final DEF, drawn by `make LEVEL=compact doc-images` from the derivative's build with the flow files of
commit 96d2328 (run record *Compact derivative and its B stepping*).

## Release 1.1

Release 1.1 adds the compact derivative and its B stepping and leaves the released design unchanged.
**Release 1.1 is not yet made: its candidate run failed one check, and a run of the fixed commit is
still to come.**

`make signoff SIGNOFF_FLAGS=--release` ran on a fresh clone of the candidate, commit 3c0c5af, with an
empty build folder and an empty `HOME` (run record *Release 1.1 candidate run*). It rebuilt all four
levels in two chains. The base (30 checks) and its B stepping (31 checks) gave **SIGNOFF PASS** with
the release bars, in 233 minutes in all, and the rebuilt base and B stepping equal release 1.0's files (24 of 24: DEF, netlists,
LEF, Liberty and SDC byte for byte, GDS apart from header dates). The derivative passed all its own
checks and 29 sign-off checks, but failed the record check: `runs/signoff.csv` at that commit held no
rows for the derivative. Its B stepping passed 30 sign-off checks and failed the record check for the same reason. Its rows, and its B stepping's from a recorded whole
sign-off (SIGNOFF PASS, 30 checks), are committed since commit b062cdb. The same run of a commit
from b062cdb on is release 1.1's remaining step.

## Release 1.0

**Release 1.0 is commit 9b26ece.** `make signoff SIGNOFF_FLAGS=--release` ran once in a fresh clone of
that commit with an empty build folder and an empty `HOME`: it rebuilt the base from the RTL to GDS, ran
the own checks on the final layout and sign-off with the release bars, then built the B stepping as a
metal-only ECO on that database, proved it, XORed it against the base and signed it off with the
release bars. Both sign-offs ended in **SIGNOFF PASS** with the release bars (base 30 checks, B stepping
31), every own check passed, and the target exited 0 after 245 minutes (run record *Release 1.0* in `runs/`).

## Targets and results

The base and B stepping columns are from the release 1.0 run, each revision's from its own sign-off
report. The compact derivative's and its B stepping's columns are from their recorded sign-offs in
the working checkout (run record *Compact derivative and its B stepping*; the release 1.1 candidate
run repeated the derivative's figures exactly), except where a cell names another source.

| Target | Specification | Base revision | B stepping | Compact derivative | Compact B stepping | Status |
|---|---|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 13.333 ns | setup slack +0.304 ns | +0.316 ns | +0.780 ns | +0.780 ns | met |
| APB clock | 20 ns, asynchronous | met in the same run | met | met | met | met |
| Hold at every corner, 50 ps uncertainty | >= 0 | +0.022 ns | +0.023 ns | +0.059 ns | +0.058 ns | met |
| B stepping's paths at ss | >= 3 ns setup reserved in the layout | +5.33 ns before the change (`make bstep-report`) | +3.19 ns after it (flow's timer on the B layout) | +5.07 ns before the change | +2.79 ns after it (flow) | met |
| Clock skew, port registers' offset | sign-off's bounds | 0.78 ns, 0.295 ns | 0.78 ns, 0.298 ns | 0.44 ns, 0.199 ns | 0.44 ns, 0.199 ns | met |
| Slot time at six lanes | <= 80,000 cycles | 79,136 at five lanes, 65,947 scaled to six | same | same | same | met |
| Standard cells | about 37,000 (estimate); planned 84,111 (specification, Size and lane count) | 84,566 after synthesis | 28 spares used, none added | 84,566 | 28 spares used, none added | met |
| Outline | base: about 2:1, at most 6,050,000 um2; derivative: at most 5,300,000 um2, 1.8 to 2.4 | 3,637.7 x 1,661.9 um (2.19:1), 6,045,533 um2 | frozen | 3,490.5 x 1,517.8 um (2.30:1), 5,297,711 um2 | frozen | met |
| Utilization at the start of placement | base 45% of the placeable area; derivative its outline's (56% +- 1.5 in its floorplan set) | 44.8% (floorplan check) | frozen | 55.7% (floorplan check) | frozen | met |
| Static IR drop | <= 3% per rail | 0.064% (1.16 mV) | 0.064% (1.16 mV) | 0.061% (1.11 mV) | 0.061% (1.11 mV) | met |
| Spare cells | >= 3% of cell area, a group within 150 um of every flop | 3.22%, farthest flop 89.1 um | 28 of 2,175 free spares used | 3.26%, spare check passed | 28 of 2,175 free spares used | met |
| Signal layers | met1 to met4 | met1 to met4, met5 for the grid | met1 to met4 | met1 to met4, met5 for the grid | met1 to met4 | met |
| XOR through li1 against its base | no difference | | no difference (`make xor-check`); mcon, met1 to met4 and via to via3 differ | | no difference; the same layers above li1 differ | met |
| Equivalence with the RTL | proved | sign-off's equiv and rtl | equivalence checker and sign-off's equiv and rtl, against the patched RTL | sign-off's equiv and rtl | equivalence checker and sign-off's equiv and rtl, against the patched RTL | met |
| LVS, antennas, electrical, DRC | clean | clean | clean; frozen against the base passed | clean | clean; frozen against its base passed | met |
| Coverage, lines and branches | >= 90% | 99.4%, 98.9% | 99.4%, 98.9% | 99.4%, 98.9% | 99.4%, 98.9% | met |
| Mutants caught, all and control logic | 85%, 70% | 93.3%, 85.0% | 93.3%, 85.0% | 93.3%, 85.0% | 93.3%, 85.0% | met |
| Flow against sign-off, same layout | hold within 10 ps, setup within 50 ps | within 2 ps at every corner, both modes (`make timing-correlation`) | | within 1.4 ps | | met |
| Scan shift through every chain, four-state reset check | pass | pass | pass (run on release 1.0's B netlist after the release) | pass | pass | met |
| Views carry the level's cell name | `joint_detector_compact` for the derivative | | | 12 of 12 (`make LEVEL=compact check-view-names`) | 12 of 12 | met |

## Status

Closed:

- Release 1.0 (commit 9b26ece): both revisions signed off with the release bars from one
  clean-checkout `make signoff`, with the own checks, the timing correlation, the B stepping's
  equivalence and the XOR through li1.
- The released design unchanged by release 1.1's flow: base and B stepping rebuilt with the
  floorplan parameter sets, levels and view naming equal release 1.0's DEF, netlists, LEF, Liberty
  and SDC byte for byte, and their GDS record for record apart from header dates
  (`scripts/compare_builds.py`, checksums in the run record).
- The compact derivative's outline (5,297,711 um2, 2.30:1) after four outline trials, its layout,
  own checks, view names and recorded SIGNOFF PASS (29 checks); its B stepping's ECO, equivalence,
  XOR through li1, frozen exceptions, own checks and recorded SIGNOFF PASS (30 checks), all in the
  working checkout and repeated, but for the record check, by the candidate's clean-checkout run.
- The own checks (scan shift through every chain, four-state reset check) on every B stepping's
  final netlist in `make signoff`, and once on release 1.0's B stepping: passed.
- The RTL (frozen at commit 1d40b3d), the base testbench (12 runs, a saturation run among them), the B
  stepping's bench, the reference model and the unit tests.
- The flow from synthesis to GDS, the timing ECO, and the hand-off views of every level (`make
  views`, `make LEVEL=compact views`; `HANDOFF=.../bstep/8_bstep` for a B stepping's). The
  integration notes (`doc/integration.rst`) give both outlines' figures and pin maps.

Open and weak:

- Release 1.1: the clean-checkout `make signoff --release` of a commit that holds the derivative's
  record rows (b062cdb or later) has not been run; the candidate's run failed the derivative's record
  check only (see *Release 1.1*).
- A first whole sign-off of the compact B stepping was killed by the kernel for memory beside
  another sign-off; the recorded one that passed ran alone.
- The derivative's final global route leaves 4 gcell edges one track over the adjusted capacity,
  each with physical tracks free; its route stage allows 4 where the base's allows 3. Detailed
  routing ended with 0 violations. Three other outlines and a smaller met3 reserve did worse.
- The derivative's B stepping keeps +2.79 ns of setup on the changed paths after the change (the
  base's +3.19); the 3 ns reserve is met on the layout before the change (+5.07 ns). It ORs the flag
  into IRQ_STATUS with the select on the flag's wire, unlike the base's B stepping, because one
  spare stands 22 um from a drive-0 gate.
- CI took 22.5 minutes with sign-offs and the release run's flows on the machine, not on an idle one.
- The B stepping's frozen checks list 28 (base) and 25 (derivative) names under `except`: the
  li1-to-met1 vias on the pins that each reconnects count as li1 changes, though the li1 layer is
  unchanged by XOR. `make bstep-except-check` fails on a stale name.
- Setup at ss has +0.304 ns in the base, the smallest margin of the released block.
- The B stepping's bench took 47 s in its release sign-off, over the 40 s that sign-off advises for
  the bench (a note, not a failure; the base's took 39.8 s).
- Weaknesses listed in `tb/README.rst` and `eco/README.rst`: surviving mutants with their reasons,
  three clamps covered but not seen by a planted fault, FLOOR checked only after SOLVED, no small
  positive block pivot floored in any run, the ID register the same in both revisions.
- SRAM timing and power rest on typical-only views; IR drop is static with ideal met5 straps.
- Sign-off's notes at every level: its rtl check rests about 1,038 of 58,617 compare points on
  20,000 random cycles, not a full proof; its crossing search leaves out the shift mode, and the
  `rst_n` crossing is listed with a reason and not verified.
- The views of either outline have not been read into a chip-level flow.

CI (`make test` through `.ci/run`, now with the derivative's flow through global placement, its
floorplan check and early sign-off, and the compact bounds' bad case) passed on a clean clone of
commit 3c0c5af with an empty `HOME` in 22.5 minutes (1,353 s), with the release run's flows and
two sign-offs sharing the machine.

The base and B stepping figures above are from the release 1.0 run of commit 9b26ece, and the
derivative's and its B stepping's from their working-checkout runs with the flow files of commit
96d2328. The README itself is of a later commit. That commit changes no file that the layout reads, and
for sign-off it only adds the derivative's record rows to `runs/signoff.csv`.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | What CI runs: the testbench, mutants and coverage through sign-off, the model and unit tests, the flow through placement, equivalence of the placed netlist with the RTL, early sign-off of the placed design, and the floorplan, spare, scan and reset checks, for the base and (through global placement, floorplan check and early sign-off) the compact derivative |
| `make signoff` | Rebuilds all four levels (base, B stepping, compact derivative, its B stepping) from a clean checkout to GDS and the hand-off views in two chains side by side (sign-offs take turns for memory), runs the own checks and the whole sign-off of each, and fails at the end naming what failed in which chain |
| `make LEVEL=compact TARGET` | Any layout target for the compact derivative, in `build/compact` |
| `make outline-trials` | The derivative's outline trials to global route, with their table |
| `make check-view-names` | Every view carries the level's cell name (`-bad`: a renamed LEF macro must fail) |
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
- `runs/`: the table of runs and a record of each run that decided something (the compact
  derivative's in *Compact derivative and its B stepping*).
