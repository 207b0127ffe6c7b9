Release 1.1 candidate run
=========================

``make signoff SIGNOFF_FLAGS=--release`` ran once on a fresh clone of commit 3c0c5af, the release 1.1
candidate, with an empty build folder and an empty ``HOME``, on 8 threads, from 16:56 UTC on
2026-12-24. It is the first run of the four-level ``make signoff``: two chains side by side (the base
and its B stepping; the compact derivative and its B stepping), with the four whole sign-offs taking
turns at one lock. The run's log is ``build/logs`` of that clone; what it showed is below.

The run ended at 20:49 UTC after 233 minutes with exit status 2. Its last lines were::

    == chain base
    SIGNOFF PASS joint_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS joint_detector_b: 31 passed; not applicable: rebuilt, levels, faults
    == chain compact
    SIGNOFF FAIL joint_detector_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL joint_detector_compact_b (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    failed: compact: signoff signoff-b

The base and its B stepping are signed off with the release bars. The derivative and its B stepping
passed every own check and every sign-off check but the record check, for which the candidate lacked
their rows (below). So 3c0c5af is not release 1.1.

Chains
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Base chain
     - Compact chain
   * - Layout to GDS, views, clock and timing reports
     - passed
     - passed
   * - Floorplan check (own parameter set)
     - 516 passed, 0 failed
     - 517 passed, 0 failed
   * - Spare check
     - 11 passed
     - 11 passed
   * - Scan shift through all eight chains, final netlist
     - SCAN PASS
     - SCAN PASS
   * - Four-state reset check, final netlist
     - XPROP PASS
     - XPROP PASS
   * - B-stepping report (3 ns on the floor's paths at ss)
     - passed (+5.33 ns)
     - passed (+5.07 ns)
   * - View names
     - 12 of 12 carry ``joint_detector``
     - 12 of 12 carry ``joint_detector_compact``
   * - Sign-off with the release bars
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL: 29 checks passed, the record check failed (below)
   * - Timing correlation with that sign-off
     - every figure within bounds
     - every figure within bounds
   * - B stepping's ECO, views and view names
     - passed; 12 of 12 views carry ``joint_detector``
     - passed; 12 of 12 carry ``joint_detector_compact``
   * - Equivalence with the patched RTL, XOR through li1, frozen exceptions
     - equivalent; XOR PASS; every excepted net touched
     - equivalent; XOR PASS; every excepted net touched
   * - Scan shift and four-state reset check, B stepping's final netlist
     - SCAN PASS, XPROP PASS
     - SCAN PASS, XPROP PASS
   * - B stepping's sign-off with the release bars
     - SIGNOFF PASS, 31 checks
     - SIGNOFF FAIL: 30 checks passed, the record check failed (below)

The derivative's record check
-----------------------------

With ``--release`` sign-off holds each level's figures to its rows in ``runs/signoff.csv``. At commit
3c0c5af that file had no row for ``joint_detector_compact`` or ``joint_detector_compact_b``: the
derivative's recorded run (*Compact derivative and its B stepping*) was committed after the
candidate, and the B stepping's recorded run had not yet been made. The derivative's sign-off
and its B stepping's therefore ended::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for joint_detector_compact: run once with --record, and commit it
    SIGNOFF FAIL joint_detector_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL joint_detector_compact_b (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

and the compact chain ended with ``failed: signoff signoff-b``.

Every other check passed in both, and every figure of the derivative's report equals the working checkout's recorded run
on the same layout but the rtl check's simulation time (16.9 s against 23.0 s). The derivative's B
stepping's whole sign-off was then run once with ``--record`` in the working checkout (SIGNOFF PASS,
30 checks, commit b062cdb holds its rows), taking its turn at this run's lock. The derivative's and
the B stepping's rows are both in ``runs/signoff.csv`` from commit b062cdb on, so a release run of a
later commit can pass the record check; none was made in this session.

The released design
-------------------

``scripts/compare_builds.py`` on this run's build against the clean rebuild of release 1.0 (commit
9b26ece): 24 of 24 files the same, the base's and the B stepping's DEF, netlists, LEF, Liberty and
SDC byte for byte, and their GDS record for record with only header dates differing (checksums in
*Compact derivative and its B stepping*, which this run repeats). The derivative's final DEF and
netlist, and its B stepping's, equal those of the working checkout's build, on which its recorded
sign-offs ran.

Memory and time
---------------

Each whole sign-off took 38 to 45 minutes here, DRC most of it, with its main process at 18 to 20 GB.
An earlier sign-off run by hand beside this run's first one was ended by the kernel's out-of-memory
killer; with the lock no two of this run's sign-offs overlapped.
