Release 1.1
===========

Release 1.1 is commit 3299e26. ``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of
that commit, with an empty build folder and an empty ``HOME``, on 8 threads, from 21:19 UTC on
2026-12-24 to 00:35 UTC on 2026-12-25 (196 minutes). It rebuilt all four levels in two chains side
by side (the base and its B stepping; the compact derivative and its B stepping), with the four whole
sign-offs taking turns at one lock, and ended::

    == chain base
    SIGNOFF PASS joint_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS joint_detector_b: 31 passed; not applicable: rebuilt, levels, faults
    == chain compact
    SIGNOFF PASS joint_detector_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS joint_detector_compact_b: 31 passed; not applicable: rebuilt, levels, faults

with exit status 0 and no ``failed:`` line. Each report (``build/signoff/NAME/report.json``) has the
verdict PASS with the release bars and an empty list of checks not run.

A first start of the same run on commit a6bbf06 was stopped after about three minutes, in
placement, when a probe of the derivative's views found its LEF naming ``FOREIGN joint_detector``
(see *Views fix* below); commit 3299e26 is a6bbf06 with that fix.

Steps and times
---------------

Times are the files' write times in the run's build (UTC).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Base chain
     - Compact chain
   * - Synthesis (shared), layout to the timing ECO's GDS
     - 21:28
     - 21:28
   * - Views, clock and timing reports, own checks on the final layout
     - 21:31; floorplan 516 passed; spares 11 passed; scan shift through all eight chains and the
       four-state reset check on the final netlist passed; B-stepping report passed (+5.328 ns
       at ss on the floor's paths); view names 12 of 12
     - 21:31; floorplan 517 passed; spares 11 passed; scan shift and four-state reset check
       passed; B-stepping report passed (+5.072 ns); view names 12 of 12
   * - Sign-off with the release bars
     - ended 22:22, SIGNOFF PASS, 30 checks
     - waited for the lock, ended 23:03, SIGNOFF PASS, 30 checks
   * - Timing correlation with that sign-off
     - every figure within 10 ps (hold) and 50 ps (setup)
     - the same
   * - B stepping's ECO and GDS, its views and view names
     - 22:24, 22:28; 12 of 12
     - 23:05, 23:09; 12 of 12
   * - Equivalence with the patched RTL
     - 22:29, equivalent (exit 0)
     - 23:09, equivalent (exit 0)
   * - XOR through li1 against its base, frozen exceptions
     - XOR PASS (51 layers, 519 s); every excepted net is one that the ECO touches
     - XOR PASS (51 layers, 477 s); the same
   * - Scan shift and four-state reset check, B stepping's final netlist
     - passed
     - passed
   * - B stepping's sign-off with the release bars
     - waited for the lock, ended 23:52, SIGNOFF PASS, 31 checks
     - waited for the lock, ended 00:35, SIGNOFF PASS, 31 checks

Each whole sign-off took 41 to 49 minutes. The machine's used memory peaked at 36.4 GB (23:14, one
sign-off beside the other chain's steps), read every 20 s. The B stepping's bench check took 44 s in
the base B stepping's sign-off, over the 40 s that sign-off advises (a note, not a failure).

Figures
-------

From each level's sign-off report in this run.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base
     - B stepping
     - Compact
     - Compact B
   * - Setup at ss (func), ns
     - +0.304
     - +0.316
     - +0.780
     - +0.780
   * - Hold, worst corner (ff), ns
     - +0.022
     - +0.023
     - +0.059
     - +0.058
   * - Setup at tt, ff (func), ns
     - +3.036, +3.478
     - +3.035, +3.477
     - +3.198, +3.570
     - +3.198, +3.570
   * - Clock skew, port registers' offset, ns
     - 0.776, 0.295
     - 0.775, 0.298
     - 0.440, 0.199
     - 0.443, 0.200
   * - Power, mW; static IR drop
     - 188.52; 0.064%
     - 188.52; 0.064%
     - 185.95; 0.061%
     - 185.96; 0.061%
   * - Die area, um2
     - 6,045,533
     - 6,045,533
     - 5,297,711
     - 5,297,711
   * - Cell area, um2
     - 1,218,176
     - 1,218,176
     - 1,202,412
     - 1,202,412
   * - Wire length, um; vias
     - 6,397,437; 952,456
     - 6,400,958; 952,998
     - 5,899,265; 961,017
     - 5,902,693; 961,594
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Every figure here equals the row of its level in ``runs/signoff.csv`` within the record check's
2%, which each sign-off judged (its record check passed), and the setup, hold and power figures equal
the earlier recorded runs' to the digits shown.

The released design
-------------------

``scripts/compare_builds.py`` on this run's build against a clean rebuild of release 1.0 (commit
9b26ece): 24 of 24 files the same. The base's and the B stepping's final DEF, netlists, LEF, Liberty
and SDC are byte for byte those of release 1.0, and their GDS hold the same records, with only the
library and structure header dates differing. Sizes and checksums are in *Release 1.1, identity*
(the compare's output, kept beside this record).

The derivative's final DEF, netlists and GDS, and its B stepping's, equal those of the release 1.1
candidate run (commit 3c0c5af), byte for byte and GDS dates aside (7 of 7 files, same output), so the
derivative's layout is the one of the recorded sign-offs in *Compact derivative and its B stepping*.

Views fix
---------

The derivative's abstract, as written up to commit a6bbf06, kept the line ``FOREIGN joint_detector``
while its GDS top cell is ``joint_detector_compact``: the view-name check read the LEF's ``MACRO``
line only. A chip-level GDS merge that follows ``FOREIGN`` would have looked for the base's cell. From
commit 3299e26 the abstract step renames ``FOREIGN`` too, and the view-name check wants the level's
name in both lines; on the derivative's views written before the change it failed on the LEF alone.
The base's views are unchanged by it (their checksums above). In this run both of the derivative's
LEFs name ``FOREIGN joint_detector_compact``. Against the candidate run's views of the derivative and
of its B stepping, the LEF differs in that line alone, the three SPEF files in their ``*DATE`` line
alone, the GDS in header dates alone (``scripts/gds_same.py``), and the other views are byte for byte
the same (``manifest.txt`` of each folder).

Checks on this run's views, added after the release
---------------------------------------------------

Commit ea1312a adds a pin-list check across the views and a chip-level read
(``make check-view-pins``, ``make chip-read``; see the integration notes, *Chip-level read*). Run
from the working checkout on this run's build, for all four levels' views (``BUILD`` set to that
build, with ``make -n`` showing first that nothing would be rebuilt):

* view names: 12 of 12 at every level;
* view pins: 6 of 6 views (LEF, three models, both netlists) agree with the LEF at every level;
* chip read: three instances read, placed and timed at ss, tt and ff at every level; each instance
  has 318 of its 320 data inputs and all 79 outputs timed through the models (``scan_en`` and
  ``scan_mode`` have no arc in the functional mode's models).

The bad cases on the derivative's views were refused: a LEF with ``MACRO`` renamed and one with only
``FOREIGN`` renamed (view names), a model pin renamed and a netlist port turned to an output (view
pins), and the abstract as class ``CORE`` (chip read).
