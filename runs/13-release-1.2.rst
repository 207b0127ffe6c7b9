Release 1.2
===========

Release 1.2 is commit c1a825f. ``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of
that commit, with an empty build folder and an empty ``HOME``, on 8 threads, from 10:34 UTC to
15:11 UTC on 2026-12-25 (277 minutes). It rebuilt all six levels in three chains side by side
(the base, the compact derivative and the 90 MHz grade, each followed by its B stepping), with the
six whole sign-offs taking turns at one lock and the sign-offs, detailed routes and XORs sharing two
slots, and ended::

    == chain base
    SIGNOFF PASS joint_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS joint_detector_b: 31 passed; not applicable: rebuilt, levels, faults
    == chain compact
    SIGNOFF PASS joint_detector_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS joint_detector_compact_b: 31 passed; not applicable: rebuilt, levels, faults
    == chain fast
    SIGNOFF PASS joint_detector_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS joint_detector_fast_b: 31 passed; not applicable: rebuilt, levels, faults

with exit status 0 and no ``failed:`` line. Each report (``build/signoff/NAME/report.json``) has
the verdict PASS with the release bars and an empty list of checks not run.

Steps and times
---------------

Times are the files' write times in the run's build (UTC). The whole flow of every level, from
synthesis to the timing ECO's GDS and the hand-off views, ended within 16 minutes of the start; the
six sign-offs, one at a time, took most of the rest.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Step
     - Base chain
     - Compact chain
     - Grade chain
   * - Synthesis (shared; the grade's own), layout to the timing ECO's GDS, views
     - 10:45, views 10:49
     - 10:46, views 10:49
     - 10:46, views 10:50
   * - Own checks on the final layout
     - floorplan 516 passed; spares 11 passed; scan shift through all eight chains and the
       four-state reset check on the final netlist passed; B-stepping report passed (+5.33 ns at
       ss on the floor's paths); opens 0 of 104,887 nets; view names 14 of 14; view pins 8 of 8;
       chip read at five corner and mode pairs
     - floorplan 517 passed; spares 11 passed; scan shift and four-state reset check passed;
       B-stepping report passed (+5.07 ns); opens 0 of 103,225 nets; view names 14 of 14; view
       pins 8 of 8; chip read passed
     - floorplan 517 passed; spares 11 passed; scan shift and four-state reset check passed;
       B-stepping report passed (+4.27 ns at 11.111 ns); opens 0 of 108,848 nets; view names 14
       of 14; view pins 8 of 8; chip read passed
   * - Sign-off with the release bars
     - 10:55 to 11:45, SIGNOFF PASS, 30 checks
     - waited for the lock, ended 12:27, SIGNOFF PASS, 30 checks
     - waited for the lock, ended 13:07, SIGNOFF PASS, 30 checks
   * - Timing correlation with that sign-off
     - every figure within 10 ps (hold) and 50 ps (setup)
     - the same
     - the same
   * - B stepping's ECO and GDS, its views
     - 11:47, views 11:50
     - 12:28, views 12:32
     - 13:10 (second plan, three spares left out as in the working build), views 13:14
   * - Equivalence with the patched RTL
     - 11:52, equivalent (exit 0)
     - 12:34, equivalent (exit 0)
     - 13:16, equivalent (exit 0)
   * - XOR through li1 against its base, frozen exceptions
     - XOR PASS (51 layers, 542 s); every excepted net is one that the ECO touches
     - XOR PASS (51 layers, 448 s); the same
     - XOR PASS (51 layers, 384 s); the same
   * - Own checks on the B stepping (scan shift, four-state reset check, opens, view names)
     - passed
     - passed
     - passed
   * - B stepping's sign-off with the release bars
     - waited for the lock, ended 13:50, SIGNOFF PASS, 31 checks
     - waited for the lock, ended 14:26, SIGNOFF PASS, 31 checks
     - waited for the lock, ended 15:11, SIGNOFF PASS, 31 checks
   * - After the chains: the grade's abstract against the base's
     -
     -
     - ``make LEVEL=fast check-view-lef``: 4 of 4 groups match (outline, 401 signal pins and
       their shapes, 2 supply pins with 177 shapes, 59 met5 obstruction rectangles)

Each whole sign-off took 35 to 50 minutes (base 50, compact 41, grade 39, and their B steppings
42, 35 and 45). The machine's used memory peaked at 36.7 GB (13:23 UTC, during the base B stepping's
sign-off, with the grade's B stepping's own checks beside it), read every 20 s. The bench check
took 30 to 42 s in the six sign-offs.

Figures
-------

From each level's sign-off report in this run.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - Base
     - B stepping
     - Compact
     - Compact B
     - Grade
     - Grade B
   * - Clock period, ns
     - 13.333
     - 13.333
     - 13.333
     - 13.333
     - 11.111
     - 11.111
   * - Setup at ss (func), ns
     - +0.304
     - +0.316
     - +0.780
     - +0.780
     - +0.483
     - +0.487
   * - Hold, worst corner (ff), ns
     - +0.022
     - +0.023
     - +0.059
     - +0.058
     - +0.053
     - +0.053
   * - Setup at tt, ff (func), ns
     - +3.036, +3.478
     - +3.035, +3.477
     - +3.198, +3.570
     - +3.198, +3.570
     - +2.198, +2.645
     - +2.198, +2.645
   * - Clock insertion (mean at ss), skew, port registers' offset, ns
     - 5.229, 0.776, 0.295
     - 5.233, 0.775, 0.298
     - 4.227, 0.440, 0.199
     - 4.227, 0.443, 0.199
     - 4.639, 0.776, 0.278
     - 4.643, 0.790, 0.279
   * - Power, mW; static IR drop
     - 188.52; 0.064%
     - 188.52; 0.064%
     - 185.95; 0.061%
     - 185.96; 0.061%
     - 215.53; 0.070%
     - 215.53; 0.070%
   * - Die area, um2
     - 6,045,533
     - 6,045,533
     - 5,297,711
     - 5,297,711
     - 6,045,533
     - 6,045,533
   * - Cell area, um2
     - 1,218,176
     - 1,218,176
     - 1,202,412
     - 1,202,412
     - 1,215,205
     - 1,215,205
   * - Wire length, um; vias
     - 6,397,437; 952,456
     - 6,400,958; 952,998
     - 5,899,265; 961,017
     - 5,902,693; 961,594
     - 6,226,542; 956,669
     - 6,230,709; 957,353
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The grade's B stepping reads 0.790 ns of skew at ss against the grade's 0.776 ns, with its clock
tree and every held net's wiring unchanged by the ECO (its wiring check passed). The base's B
stepping reads 0.775 against 0.776. Traced on this run's build after the run (commit of this record):
``make LEVEL=fast clock-sinks`` on both hand-offs gives the same latest sinks, the reciprocal unit's
pivot registers on the leaf net ``clknet_leaf_10_u_rsqrt__0001_``, at 4.946 ns on the grade and
4.962 ns on its B stepping, while the earliest sinks move by 3 ps. In the flow's slow extraction
that leaf net's capacitance rises from 41.9 to 45.8 fF, all of it coupling (18.1 to 22.6 fF) to
the B stepping's new wires beside it: ``u_rsqrt.pivot_scaled[10]`` and ``[1]``, which now also
reach spares, ``bstep_upper_11_8``, ``bstep_zero_15_14`` and the tie of spare group 2. The flow's
clock report on the B stepping gives 0.789 ns, against sign-off's 0.790.

The four released levels' figures equal those of the release 1.1 run to the digits shown, and the
grade's and its B stepping's equal those of their recorded sign-offs in the working checkout (run
record *90 MHz grade and its B stepping*). Each sign-off's record check held its figures to its rows
in ``runs/signoff.csv`` within 2%, and passed.

The released levels
-------------------

``scripts/compare_builds.py`` (with its ``--level`` option, added after the release commit) on this
run's build against the release 1.1 run's build (clean clone of commit 3299e26):

* base and its B stepping (``--level base``): 26 of 26 files the same;
* compact derivative and its B stepping (``--level compact``): 26 of 26 files the same.

For each level, the final DEF and netlists, both views folders' LEF, netlists, three functional
Liberty models and two SDC files, and the B stepping's DEF and netlists are byte for byte those of
release 1.1, and every GDS holds the same records, with only the library and structure header dates
differing. So the four released levels are unchanged by release 1.2. Sizes and checksums are in
*Release 1.2, identity* (the compare's output, kept beside this record). The views folders also
hold the new shift-mode models, which release 1.1 did not have and which this comparison does not
cover; the SPEF views were not compared.

The grade's 26 files of the same list, compared with ``--level fast`` against the working build in
which the grade and its B stepping were signed off with ``--record`` (flow files of commit 5459b1b),
are the same too (26 of 26), so the release run rebuilt the layouts of those recorded sign-offs.

The comparison's own bad case: a copy of the base's final SDC with one line added, as the reference,
was refused (``FAIL differs``, exit 1), as were references with the files missing.

What this release does not close
--------------------------------

- The grade's clock skew at ss (0.776 ns) equals the base's instead of falling below it; its
  insertion is lower at every corner and its skew lower at tt and ff (run record *90 MHz grade and
  its B stepping*). ``make LEVEL=fast clock-sinks`` on this run's grade puts its two ends on the
  reciprocal unit's pivot registers behind its clock gate (leaf ``clknet_leaf_10_u_rsqrt__0001_``,
  4.946 ns) and on the result buffer's read-data registers of the ungated tree (leaf
  ``clknet_leaf_236_clk``, 4.170 ns).
- The grade's B stepping keeps +2.08 ns of setup on the changed paths after the change, under the
  3 ns that the layout reserves before it (+4.27 ns).
- The tree's depth and routed skew move between placements of the same netlist, so an upstream
  change can move the grade's clock figures by about a nanosecond.
