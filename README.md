# Butuan-JD joint detector

`joint_detector` is a TD-SCDMA uplink joint detector for eight antennas and up to 16 users at
spreading factor 16, with spatial whitening of the interference. It estimates the 8 x 8 interference
covariance from the midamble residuals, whitens the channel taps and the data with the inverse of its
Cholesky factor, forms the banded block-Toeplitz MMSE system, factors it and solves both data halves.
It is one flat hard block in sky130hd at 75 MHz with ten SRAM macros, closed with spare cells so that a
B stepping can change metal only. The same design also comes as a compact derivative,
`joint_detector_compact`, in a 12% smaller outline for a chip that carries three instances, and as a
90 MHz grade, `joint_detector_fast`, closed at 11.111 ns in the base's outline with the base's pins
and met5 straps, each with a B stepping of its own.

![Routed layout](doc/images/layout.png)

The ten SRAMs stand in three rows with the logic in the centre column between them. The picture is the
detailed route's final DEF, before the timing ECO's cells, drawn by `make doc-images` from the layout
of the mended stream ports (RTL of commit 02528ef, flow of commit 98be5ad) in the working build.

![Routed layout of the compact derivative](doc/images/layout_compact.png)

The compact derivative keeps the rows and orientations; its channels are sized from the track budgets
and its centre column is 147 um narrower (3,490.48 x 1,517.76 um). The picture is its detailed route's
final DEF, drawn by `make LEVEL=compact doc-images` from the same working build.

![Routed layout of the 90 MHz grade](doc/images/layout_fast.png)

The 90 MHz grade keeps the base's outline, macro rows and pins; its pivot region is larger, and its
clock tree has fewer levels. The picture is its detailed route's final DEF, drawn by `make LEVEL=fast
doc-images` from the same working build.

## Stream port mend

Three faults at the stream ports are mended in the RTL (commits 8d448e0 and 02528ef; run record
*Stream port mend*). The symbol output is now a plain valid/ready source, so a decoder that waits
for `sym_valid` receives every word. Each input interface keeps a record of the slots started whose
first beat has not arrived through a core reset, so a slot started after a core reset is solved from
its own streams. A first flag before a slot has all its beats ends that slot's stream and is kept for
the next slot, so a short stream costs only its own slot. The testbench has a run for each fault
(`sym_registered`, `reset_unbegun`, `short_stream`), each seen to fail on the RTL before the mend.

Every level was laid out again from the mended RTL, with the released outlines and pins held (the
base's and the grade's from release 1.0, the derivative's from release 1.1), and every B stepping
was made again on its new base with the same RTL patches. All six whole sign-offs (base, compact
derivative, 90 MHz grade and the B stepping of each) ended in **SIGNOFF PASS** in the working build,
with `--record`, and their figures stand in *Targets and results*.

## Release 1.2

**Release 1.2 is commit c1a825f.** It adds the 90 MHz grade and its B stepping, and shift-mode
timing models at ss and ff for every level, and leaves the four released levels unchanged. `make
signoff SIGNOFF_FLAGS=--release` ran once in a fresh clone of that commit with an empty build folder
and an empty `HOME` (run record *Release 1.2*). It rebuilt all six levels in three chains, ran the
own checks on each final layout and netlist, built each B stepping as a metal-only ECO on its base,
proved it, XORed it through li1 against its base, and signed off each level with the release bars:
**SIGNOFF PASS** for the base (30 checks), its B stepping (31), the derivative (30), its B stepping
(31), the grade (30) and the grade's B stepping (31). The target exited 0 after 277 minutes; the
machine's used memory peaked at 36.7 GB. The rebuilt base, derivative and their B steppings equal
release 1.1's files (26 of 26 for each: DEF, netlists, LEF, Liberty and SDC byte for byte, GDS
apart from header dates), and the grade's and its B stepping's files equal those of their recorded
sign-offs in the working checkout (26 of 26).

## Release 1.1

**Release 1.1 is commit 3299e26.** It adds the compact derivative and its B stepping and leaves the
released design unchanged. `make signoff SIGNOFF_FLAGS=--release` ran once in a fresh clone of that
commit with an empty build folder and an empty `HOME` (run record *Release 1.1*). It rebuilt all four
levels in two chains, ran the own checks on each final layout and netlist, built each B stepping as a
metal-only ECO on its base, proved it, XORed it through li1 against its base, and signed off each
level with the release bars: **SIGNOFF PASS** for the base (30 checks), its B stepping (31), the
derivative (30) and the derivative's B stepping (31). The target exited 0 after 196 minutes. The
rebuilt base and B stepping equal release 1.0's files (24 of 24: DEF, netlists, LEF, Liberty and SDC
byte for byte, GDS apart from header dates).

The candidate before it, commit 3c0c5af, failed only the derivative's record check, for want of its
rows in `runs/signoff.csv` (run record *Release 1.1 candidate run*). Commit 3299e26 also names the
derivative's layout cell in its LEF's `FOREIGN` line, which had kept the base's name; views of the
derivative written before that commit must not be used.

## Release 1.0

**Release 1.0 is commit 9b26ece.** `make signoff SIGNOFF_FLAGS=--release` ran once in a fresh clone of
that commit with an empty build folder and an empty `HOME`: it rebuilt the base from the RTL to GDS, ran
the own checks on the final layout and sign-off with the release bars, then built the B stepping as a
metal-only ECO on that database, proved it, XORed it against the base and signed it off with the
release bars. Both sign-offs ended in **SIGNOFF PASS** with the release bars (base 30 checks, B stepping
31), every own check passed, and the target exited 0 after 245 minutes (run record *Release 1.0* in `runs/`).

## Targets and results

Every column is from the six whole sign-offs of the layouts with the mended stream ports, each run
with `--record` in the working build on the layouts of the flow at commit ecc0fb4, the B steppings
with the bench patch of commit 8b2120a (run record *Stream port mend*), except where a cell names
another source. The releases' figures, from the layouts before the mend, stand in their run
records.

| Target | Specification | Base revision | B stepping | Compact derivative | Compact B stepping | 90 MHz grade | Grade B stepping | Status |
|---|---|---|---|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 13.333 ns; grade 11.111 ns | setup slack +0.791 ns | +0.791 ns | +0.841 ns | +0.841 ns | +0.795 ns at 11.111 ns | +0.793 ns at 11.111 ns | met |
| APB clock | 20 ns, asynchronous | met in the same run | met | met | met | met | met | met |
| Hold at every corner, 50 ps uncertainty | >= 0 | +0.030 ns | +0.031 ns | +0.054 ns | +0.048 ns | +0.006 ns | +0.006 ns | met |
| B stepping's paths at ss | >= 3 ns setup reserved in the layout | +5.65 ns before the change (`make bstep-report`) | +3.40 ns after it (flow's timer on the B layout) | +5.56 ns before the change | +3.58 ns after it (flow) | +4.35 ns before the change at 11.111 ns (`make LEVEL=fast bstep-report`) | +2.33 ns after it (flow) | met |
| Clock skew, port registers' offset | sign-off's bounds | 0.74 ns, 0.098 ns | 0.76 ns, 0.100 ns | 0.49 ns, 0.176 ns | 0.51 ns, 0.172 ns | 0.83 ns, 0.083 ns | 0.83 ns, 0.081 ns | met |
| Slot time at six lanes | <= 80,000 cycles | 79,136 at five lanes, 65,947 scaled to six | same | same | same | 79,137 at five lanes (bench at 11.111 ns) | same | met |
| Standard cells | about 37,000 (estimate); planned 84,111 (specification, Size and lane count) | 84,839 after synthesis | 28 spares used, none added | 84,839 | 28 spares used, none added | 86,257 after synthesis | 28 spares used, none added | met |
| Outline | base: about 2:1, at most 6,050,000 um2; derivative: at most 5,300,000 um2, 1.8 to 2.4 | 3,637.7 x 1,661.9 um (2.19:1), 6,045,533 um2, release 1.0's, pins as release 1.0's | frozen | 3,490.5 x 1,517.8 um (2.30:1), 5,297,711 um2, release 1.1's, pins as release 1.1's | frozen | the base's: 3,637.7 x 1,661.9 um, 6,045,533 um2, pins and met5 straps as the base's | frozen | met |
| Utilization at the start of placement | the netlist's start in the held outline, at most 62% | 44.9%, 46.7% after placement (floorplan check) | frozen | 55.8%, 58.0% after placement | frozen | 45.2%, 47.0% after placement | frozen | met |
| Static IR drop | <= 3% per rail | 0.064% (1.16 mV) | 0.064% (1.16 mV) | 0.061% (1.11 mV) | 0.061% (1.11 mV) | 0.070% (1.26 mV) | 0.070% (1.26 mV) | met |
| Spare cells | >= 3% of cell area, a group within 150 um of every flop | spare check 11 of 11, farthest flop 71.3 um | 28 of 2,168 free spares used | spare check 11 of 11, farthest flop 66.4 um | 28 of 2,180 free spares used | spare check 11 of 11, farthest flop 70.2 um | 28 of 2,195 free spares used | met |
| Signal layers | met1 to met4 | met1 to met4, met5 for the grid | met1 to met4 | met1 to met4, met5 for the grid | met1 to met4 | met1 to met4, met5 for the grid | met1 to met4 | met |
| XOR through li1 against its base | no difference |  | no difference (`make xor-check`); mcon, met1 to met4 and via to via3 differ |  | no difference; the same layers above li1 differ |  | no difference; the same layers above li1 differ | met |
| Equivalence with the RTL | proved | sign-off's equiv and rtl | equivalence checker and sign-off's equiv and rtl, against the patched RTL | sign-off's equiv and rtl | equivalence checker and sign-off's equiv and rtl, against the patched RTL | sign-off's equiv and rtl | equivalence checker and sign-off's equiv and rtl, against the patched RTL | met |
| LVS, antennas, electrical, DRC | clean | clean | clean; frozen against the base passed | clean | clean; frozen against its base passed | clean | clean; frozen against the grade passed | met |
| Power on the workload run | reported | 190.9 mW | 190.9 mW | 189.3 mW | 189.3 mW | 219.1 mW | 219.2 mW | reported |
| Coverage, lines and branches | >= 90% | 99.5%, 98.8% | 99.5%, 98.8% | 99.5%, 98.8% | 99.5%, 98.8% | 99.5%, 98.8% | 99.5%, 98.8% | met |
| Mutants caught, all and control logic | 85%, 70% | 93.3%, 85.0% | 93.3%, 85.0% | 93.3%, 85.0% | 93.3%, 85.0% | 93.3%, 85.0% | 93.3%, 85.0% | met |
| Flow against sign-off, same layout | hold within 10 ps, setup within 50 ps | within 8.9 ps at every corner, both modes (`make timing-correlation`) |  | within 1.1 ps |  | within 1.7 ps |  | met |
| Scan shift through every chain, four-state reset check | pass | pass | pass | pass | pass | pass | pass | met |
| Views carry the level's cell name | `joint_detector_compact` for the derivative | 14 of 14 (`make check-view-names`) | 14 of 14 | 14 of 14, the LEF's `MACRO` and `FOREIGN` included | 14 of 14 | 14 of 14 | 14 of 14 | met |
| Grade's clock tree against the base's | less insertion and skew (the grade's plan) |  |  |  |  | insertion mean 6.34, 3.54, 2.37 ns against the base's 4.56, 2.51, 1.66 at ss, tt, ff; skew 0.827, 0.424, 0.258 against 0.740, 0.325, 0.181 | unchanged | not met on the mended layouts |
| Abstract against the base's | grade: outline, pins, supply pins and met5 as the base's |  |  |  |  | 4 of 4 groups match (`make LEVEL=fast check-view-lef`) |  | met |
| Shift-mode timing models | every level | ss and ff | ss and ff | ss and ff | ss and ff | ss and ff | ss and ff | met |

## Status

Closed:

- The stream port mend (commits 8d448e0 to ad43bf3, run record *Stream port mend*): the symbol output
  as a valid/ready source, the stream record through a core reset and cut short streams, each with
  a testbench run that failed on the RTL before the mend; all six levels laid out again from the
  mended RTL with their released outlines and pins, each B stepping made again on its new base with
  the same patches, and every level and B stepping signed off whole with **SIGNOFF PASS** (29 checks passed on each level and 30 on each B stepping, `--record`, working build), with the own checks on each: floorplan, spares, scan shift,
  four-state reset, open nets, view names and pins, the chip-level read, the timing correlation,
  and for the B steppings the equivalence proof, the XOR through li1 and the frozen exceptions.
- Release 1.0 (commit 9b26ece): both revisions signed off with the release bars from one
  clean-checkout `make signoff`, with the own checks, the timing correlation, the B stepping's
  equivalence and the XOR through li1.
- Release 1.1 (commit 3299e26): all four levels signed off with the release bars from one
  clean-checkout `make signoff` in 196 minutes, with the own checks on every level, the timing
  correlation, both B steppings' equivalence and XOR through li1.
- Release 1.2 (commit c1a825f): all six levels signed off with the release bars from one
  clean-checkout `make signoff` in 277 minutes (memory peak 36.7 GB), with the own checks on every
  level and B stepping, the timing correlation, the three B steppings' equivalence and XOR through
  li1, and the grade's abstract against the base's.
- The released design unchanged by release 1.2: the base, the derivative and their B steppings
  rebuilt by the release 1.2 run equal release 1.1's final DEF, netlists, LEF, Liberty and SDC byte
  for byte, and their GDS record for record apart from header dates (`scripts/compare_builds.py
  --level base` and `--level compact`, checksums in *Release 1.2, identity*).
- The released design unchanged by release 1.1: base and B stepping rebuilt by the release 1.1 run
  equal release 1.0's DEF, netlists, LEF, Liberty and SDC byte for byte, and their GDS record for
  record apart from header dates (`scripts/compare_builds.py`, checksums in the run record
  *Release 1.1*).
- The compact derivative's outline (5,297,711 um2, 2.30:1) after four outline trials, its layout,
  own checks, view names and SIGNOFF PASS; its B stepping's ECO, equivalence, XOR through li1,
  frozen exceptions, own checks and SIGNOFF PASS.
- The views of every level name the level's cell in the GDS top cell, LEF macro and `FOREIGN`,
  Liberty, netlists, SPEF and SDC (`make check-view-names`), give one pin list across LEF, models and
  netlists (`make check-view-pins`), and load into a chip-level top of three instances that places
  and times them through the models at every corner (`make chip-read`); each check's bad case is
  refused. The last two were added after release 1.1 and run on its build.
- The own checks (scan shift through every chain, four-state reset check) on every B stepping's
  final netlist in `make signoff`, and once on release 1.0's B stepping: passed.
- The RTL (stream ports mended at commit 02528ef), the base testbench (12 runs, a saturation run
  among them, and `framing_saturation` in `make bench-extra`), the B stepping's bench, the reference
  model and the unit tests.
- The flow from synthesis to GDS, the timing ECO, and the hand-off views of every level (`make
  views`, `make LEVEL=compact views`; `HANDOFF=.../bstep/8_bstep` for a B stepping's). The
  integration notes (`doc/integration.rst`) give both outlines' figures and pin maps.

- The 90 MHz grade: the path-class table of release 1.0 at 11.111 ns, its own synthesis settings,
  floorplan set, clock tree and reset distribution, the base's pins kept from release 1.0's DEF, and
  SIGNOFF PASS with the release bars (setup +0.483 ns at ss at 11.111 ns, hold +0.053 ns); every own
  check on its final layout; its B stepping's ECO, equivalence, XOR through li1, frozen exceptions,
  own checks and SIGNOFF PASS with the release bars (run records *90 MHz grade and its B stepping*
  and *Release 1.2*).
- Shift-mode timing models at ss and ff for every level, taken in by the view-name, view-pin and
  chip-level read checks; the grade's abstract held to the base's (`make check-view-lef`); a check
  for open nets on the extraction (`make check-opens`), with the timing ECO routing such nets again.

Open and weak:

- The mended revision has had no clean-checkout `make signoff` and no `--release` run: its six
  sign-offs ran in the working build, two or three at a time, and `runs/signoff.csv` holds their
  figures.
- A first flag on a beat inside an otherwise whole stream splits that stream: two slots end with a
  framing error and later slots each take the previous slot's stream until the sources and both
  resets restart them. The stream record holds three abandoned slots; an APB reset empties it, so an
  APB reset between a core reset and the next START loses the record (*Joint detector interface*,
  Input streams).
- `doc/integration.rst` gives the releases' clock arrivals, power, IR drop and scan chain lengths;
  the mended layouts' are in the run record *Stream port mend*. Outline, pins, supply pins, met5
  straps and port budgets are unchanged.
- The base's B-stepping plan leaves out twelve spares (`flow/bstep_left_out_base.txt`) that did not
  route clean on an earlier layout of the mended base; without them the plan loads the pivot's
  scaled bit 5 to 0.750 ns of slew, on the limit.
- The B steppings' bench leaves IRQ_STATUS.FLOOR unchecked in slots with a framing error, whose zero
  or undefined data may reach the floor.
- The bench's runs took 23 to 26 s of simulation in these sign-offs, which ran two or
  three at a time; sign-off advises 40 s. Alone in Verilator the twelve runs take 18 s.
- *Joint detector specification*, Fixed-point performance: the bounds were measured down to 12 LSB
  rms of thermal noise per part, where they still hold on average; the lower limit was not
  measured, and the figures that first reported a loss at 12 LSB were not reproduced (run record
  *Input level of the fixed-point cases*).
- The grade's clock tree on its mended layout has more insertion than the base's (mean 6.34 ns at ss
  against 4.56) and more skew (0.827 ns against 0.740), so the grade's plan of less insertion and
  skew than the base is not met there; release 1.2's grade met it for insertion. The tree's depth
  moves between placements of the same netlist. Timing closes (setup +0.795 ns at 11.111 ns).
- The grade's B stepping keeps +2.33 ns of setup on the changed paths after the change (the reserve
  before it is +4.35 ns at 11.111 ns).
- The grade's B-stepping plan and its flow hold the table stage to 7.6 ns in the flow's constraints
  only; sign-off times the plain period.

- A first whole sign-off of the compact B stepping was killed by the kernel for memory beside
  another sign-off; the recorded one that passed ran alone.
- The final global routes leave gcell edges one track over the adjusted capacity, each with physical
  tracks free: 4 on the base (limit 5), 7 on the derivative (limit 8) and none on the grade (limit
  10). The limits were raised on the mended netlists after trial routes of such layouts ended with
  no violation; detailed routing of every final layout ended with 0 violations. The spreading
  rounds keep the placement of the round with the fewest edges, whose second route need not repeat
  that count.
- The derivative's B stepping keeps +3.58 ns of setup on the changed paths after the change (the
  base's +3.40). It ORs the flag into IRQ_STATUS with the select on the flag's wire, unlike the
  base's B stepping.
- The B steppings' frozen checks list 29 (base), 30 (derivative) and 29 (grade) names under
  `except`: the li1-to-met1 vias on the pins that each reconnects count as li1 changes, though the
  li1 layer is unchanged by XOR. `make bstep-except-check` fails on a stale name.
- The smallest margins: setup +0.791 ns at ss on the 75 MHz levels (base),
  and hold +0.006 ns (grade).
- The B stepping's bench took 47 s in its release 1.0 sign-off and 44 s in release 1.1's, over the
  40 s that sign-off advises for the bench (a note, not a failure); in the release 1.2 run the
  bench took 30 to 42 s across the six sign-offs.
- Weaknesses listed in `tb/README.rst` and `eco/README.rst`: surviving mutants with their reasons,
  three clamps covered but not seen by a planted fault, FLOOR checked only after SOLVED, no small
  positive block pivot floored in any run, the ID register the same in both revisions.
- SRAM timing and power rest on typical-only views; IR drop is static with ideal met5 straps.
- Sign-off's notes at every level: its rtl check rests about 1,038 of 58,617 compare points on
  20,000 random cycles, not a full proof; its crossing search leaves out the shift mode, and the
  `rst_n` crossing is listed with a reason and not verified.
- The views have been read into a chip-level top only as far as link, placement and timing through
  the models at zero outside delay; no chip has routed to them, merged their GDS or run chip-level
  timing with real port delays or IR. `scan_mode` has no arc in any model, and `scan_en` has arcs
  only in the shift-mode models; there is no tt shift model.
- Before commit 3299e26 the derivative's LEF named `FOREIGN joint_detector`; the view-name check
  read only the `MACRO` line and passed it.

CI (`make test` through `.ci/run`) runs the base's checks, the derivative's and the grade's flows
through global placement with their floorplan checks and early sign-offs, and the grade's synthesis
and equivalence. It passed on a clean clone of commit 715e104 with an empty `HOME` in 23.6 minutes
(1,415 s), from 04:02 UTC on 2026-12-26, beside a whole sign-off on the same machine; the later
commits change only records, documents, comments, the B stepping's files and the sign-off record,
none of which changes what `make test` runs or checks (not run again on them). Before that it passed on commit a16f760 in 15.7 minutes.

The figures above are from the six sign-offs of the mended layouts in the working build; the
README is of commit ad43bf3 or later, which adds only records and documents. The releases'
figures are in their run records.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | What CI runs: the testbench, mutants and coverage through sign-off, the model and unit tests, the flow through placement, equivalence of the placed netlist with the RTL, early sign-off of the placed design, and the floorplan, spare, scan and reset checks, for the base; through global placement, floorplan check and early sign-off for the compact derivative; and the same with synthesis and the placed netlist's equivalence for the 90 MHz grade |
| `make signoff` | Rebuilds all six levels (base, compact derivative, 90 MHz grade and the B stepping of each) from a clean checkout to GDS and the hand-off views in three chains side by side (sign-offs one at a time, and sign-off, detailed routing and the XOR in two shared slots), runs the own checks and the whole sign-off of each, and fails at the end naming what failed in which chain |
| `make LEVEL=compact TARGET`, `make LEVEL=fast TARGET` | Any layout target for the compact derivative, in `build/compact`, or for the 90 MHz grade, in `build/fast` |
| `make path-classes` | Setup endpoints by path class at ss: by default release 1.0's routed base with sign-off's parasitics against the grade's constraints |
| `make LEVEL=fast check-view-lef` | The grade's abstract against the base's: outline, pins, supply pins and met5 (`-bad`: a pin moved by 0.46 um must fail) |
| `make check-opens` | No net of the hand-off's extraction is in parts (`-bad`: one resistor taken out must fail) |
| `make outline-trials` | The derivative's outline trials to global route, with their table; since the derivative's outline is held, they give their recorded outlines only at commit 02528ef or earlier |
| `make check-view-names` | Every view carries the level's cell name, the LEF's `FOREIGN` included (`-bad`: a renamed LEF macro, and a renamed `FOREIGN` alone, must each fail) |
| `make check-view-pins` | The LEF, the five timing models and both netlists give one pin list with the same directions and supplies (`-bad`: a renamed model pin, a netlist port turned to an output and a missing shift model must each fail) |
| `make chip-read` | Reads three instances of the level's block into a chip-level top from the abstract and each model, functional at ss, tt and ff and shift at ss and ff, places them and times them (`-bad`: an abstract of class CORE, and a shift model of another cell, must fail) |
| `make bstep` | The B stepping's metal-only ECO on the routed base |
| `make timing-report timing-correlation` | The flow's worst slack at every corner, and its comparison with a sign-off report |
| `make model-test` | The reference model against a double-precision MMSE solution |
| `make bench` | Every testbench run in Verilator |
| `make bench-extra` | The testbench runs beyond sign-off's twelve (`framing_saturation`), which `make test` calls |
| `make scan-sim SCAN_NETLIST=build/flow/7_eco.v` | Scan shift through every chain of the final netlist |
| `make integration-figures` | The layout, view and clock figures that `doc/integration.rst` quotes, each with its source file |
| `make bstep-except-check` | The B stepping's frozen exceptions name only nets that its ECO touches |
| `make clock-report` | Insertion delay and skew of each clock, and the port registers' offsets |
| `make clock-sinks` | The latest and earliest sinks of `clk` at ss with their leaf nets and arrivals, for tracing a skew figure; refuses a database without extraction |

The flow needs the sign-off command `signoff`, the sky130A kit in `$PDK_ROOT`, OpenROAD, Yosys,
Verilator and KLayout, and the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names with their versions and steps. `build/` is a scratch folder and is never
committed.

## Documents

- `doc/specification.rst`: the design, its arithmetic, phases, memory maps, clocking, floorplan and
  the B stepping.
- `doc/interface.rst`: ports, registers and their behaviour.
- `doc/integration.rst`: what a chip needs to carry the block: outline, pins, supply, clocks, resets,
  port budgets, IR share, the three instances, base revision against B stepping, the compact
  derivative and the 90 MHz grade.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `tb/README.rst`: the testbench, its runs and what it does not check.
- `runs/`: the table of runs and a record of each run that decided something (the compact
  derivative's in *Compact derivative and its B stepping*, the 90 MHz grade's in *90 MHz grade and
  its B stepping*).
