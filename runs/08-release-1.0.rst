Release 1.0
===========

Release 1.0 is commit 9b26ece. ``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of
that commit, with an empty build folder and an empty ``HOME``, on 8 threads, from 03:07 to
07:12 UTC on 2026-12-24. With ``--release`` every sign-off run applies the release bars, under which
nothing may stand open, so this one run is both the clean-checkout ``make signoff`` of the release
commit and the ``--release`` run of both levels. The target ended::

    SIGNOFF PASS joint_detector_b: 31 passed; not applicable: rebuilt, levels, faults

with exit status 0 and no ``failed:`` line, after 4 hours 5 minutes (245 minutes wall clock).

Steps and times
---------------

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Step
     - Ended (UTC)
     - Outcome
   * - Synthesis to the timing ECO's GDS
     - 03:21
     - 172 ECO cells; npc: 0 pairs moved
   * - Base views, clock report, timing reports, own checks on the final layout
     - 03:38
     - 12 views listed in ``manifest.txt`` (checksums below); floorplan 514 passed; spares 11 passed (3.22%, farthest flop 89.1 um); scan shift through all
       eight chains passed; four-state reset check on the netlist passed; B stepping's report passed
       (changed paths +5.328 ns of setup at ss)
   * - Sign-off of the base, ``--release``
     - 05:07
     - SIGNOFF PASS, 30 checks (89 minutes)
   * - Timing correlation
     - 05:07
     - every corner and mode within 2 ps of sign-off
   * - B stepping's ECO and GDS
     - 05:10
     - 28 spares, 58 touched nets, 30 routed again, 105,398 nets held; wiring check passed
   * - B stepping's views
     - 05:19
     - written, but into the base's folder (see What went wrong)
   * - Equivalence of the B stepping with the patched RTL
     - 05:25
     - equivalent (exit 0)
   * - XOR through li1
     - 05:32
     - XOR PASS: every layer through li1 matches the base (51 layers, 751 s)
   * - Sign-off of the B stepping, ``--release``
     - 07:12
     - SIGNOFF PASS, 31 checks (99 minutes)

Base revision
-------------

Sign-off ended::

    SIGNOFF PASS joint_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report has ``release: true`` and nothing under ``not_run``. The record check passed: the figures lie
within 2% of ``runs/signoff.csv``, which holds the clean-checkout run of c1712be, the same layout.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Base revision, release 1.0
   * - Setup slack, ss (func; shift)
     - +0.304 ns; +9.597 ns
   * - Setup slack, tt and ff
     - +3.036 ns, +3.478 ns
   * - Hold slack at ss, tt, ff
     - +0.089, +0.063, +0.022 ns
   * - Clock arrival of clk at ss, tt, ff (mean)
     - 5.229, 2.877, 1.899 ns
   * - Clock skew, port register offset
     - 0.776 ns, 0.295 ns
   * - Power on the workload (SRAMs)
     - 188.5 mW (90.4 mW)
   * - IR drop
     - 0.064% (1.16 mV)
   * - Cells after synthesis, placed cells, cell area
     - 84,566; 102,859; 1,218,176 um2
   * - Wire length, vias
     - 6,397,437 um, 952,456
   * - Lines, branches; mutants all and control
     - 99.4%, 98.9%; 93.3%, 85.0%
   * - DRC, LVS, antennas
     - clean

Timing correlation (``make timing-correlation`` against this report):

.. code-block:: text

    mode   corner         check    flow ns  sign-off ns  flow - sign-off ps
    func   ff_n40C_1v95   hold      0.0225       0.0225                 0.0  ok
    func   ff_n40C_1v95   setup     3.4774       3.4776                -0.2  ok
    func   ss_100C_1v60   hold      0.0887       0.0893                -0.6  ok
    func   ss_100C_1v60   setup     0.3034       0.3038                -0.4  ok
    func   tt_025C_1v80   hold      0.0630       0.0630                -0.0  ok
    func   tt_025C_1v80   setup     3.0361       3.0364                -0.3  ok
    shift  ss_100C_1v60   setup     9.5952       9.5969                -1.7  ok
    timing correlation: every figure within 10 ps (hold) and 50 ps (setup)

(five shift rows, all within 1 ps, are left out here.)

B stepping
----------

The ECO touched 58 nets: 28 new ones on 28 free spares (2 AOI21, 10 inverters, 6 MUX2, 5 NAND2 and
5 NOR2, no flop) and 30 existing nets whose pins changed, which alone were routed again. The wiring
check found every other net's wiring, every cell, pin and the grid as in the base. The equivalence
checker proved the B stepping's netlist equal to the patched RTL. The XOR of its GDS against the
base's found every layer through li1 the same; these layers above li1 differ: mcon, met1, via, met2,
via2, met3, via3 and met4 (met5 and via4 are the same).

Sign-off ended::

    SIGNOFF PASS joint_detector_b: 31 passed; not applicable: rebuilt, levels, faults

with ``release: true`` and nothing under ``not_run``. Its frozen check, against the base's DEF, passed
9 items, with the 28 names under ``except`` allowing 55 li1 changes (the li1-to-met1 vias on the
reconnected pins). Its record check passed against the rows of ``runs/signoff.csv`` from its earlier
whole run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base revision
     - B stepping
   * - Setup slack, ss
     - +0.304 ns
     - +0.316 ns
   * - Hold slack, every corner
     - +0.022 ns
     - +0.023 ns
   * - Changed paths at ss, setup (flow's timer, ``build/bstep/reports``)
     - +5.328 ns before the change
     - +3.188 ns, into ``u_rsqrt.square[8]``
   * - Changed paths, hold at ss, tt, ff
     -
     - +0.915, +0.444, +0.267 ns
   * - Clock skew, port register offset
     - 0.776 ns, 0.295 ns
     - 0.775 ns, 0.298 ns
   * - Power, IR drop
     - 188.5 mW, 0.064%
     - 188.5 mW, 0.064%
   * - Cells after synthesis (sign-off's own synthesis of the RTL)
     - 84,566
     - 85,163
   * - Wire length, vias
     - 6,397,437 um, 952,456
     - 6,400,958 um, 952,998
   * - Lines, branches; mutants all and control
     - 99.4%, 98.9%; 93.3%, 85.0%
     - 99.4%, 98.9%; 93.3%, 85.0%
   * - DRC, LVS, antennas
     - clean
     - clean

After the run, ``scripts/check_frozen_except.py`` (``make bstep-except-check``, added after the
release) read the release's touched nets: all 27 plain names under ``except`` are nets that the ECO
touched. With one name that the ECO does not touch added to a copy of the configuration, it failed,
as it must. Both ``make bstep-except-check`` and ``make bstep-except-check-bad`` were then run on this
build from a checkout of commit ce8460a, and passed. Its first version compared the DEF's escaped names with the configuration's plain ones
and called ten listed nets stale; it now drops the escapes.

Hand-off views
--------------

The base's views as ``make signoff`` first wrote them (``build/flow/views/manifest.txt`` of this run,
size and SHA-256):

.. code-block:: text

    193460600  0675f6552692a1d3d29037d02599b71beec703e7ec987fcda6d4ccac91bfcc4a  joint_detector.gds
    19559346  23fe9640cd56937f272bef2c399daec8deba93aefe4a0b1f7afd1d2dcd12efe6  joint_detector.lef
    25584861  aa5c27ea8207306a5dda7f5e8298c90611d4c6ff9463fb9e6e1e4e953e29ba3d  joint_detector.v
    33027019  881ff2ee7d1959df27b01a8382bf4eab096b5975c194a60a6fd752cd71a51849  joint_detector.pg.v
    169080278  1863369fb017e2c4c13453b4990a15e92a966c58fc0cbb5a0b276f136c10231e  joint_detector.max.spef
    166892939  e4fef388ae996a7f3642d30902c71b7be299b876af79179074d65b59b2991cc0  joint_detector.nom.spef
    165132934  16e9f0111f3eedfb1bef3810775b1f466a141aed3c265b8069bcba285252623a  joint_detector.min.spef
    1019958  7e6593c9b9bbaeda65b8b501c4898efc896f22f51624bbc1a7568c8b4149de89  joint_detector__ss_100C_1v60.lib
    1202675  fcd0cb88645fd795206795a0c2893d6755c0ac5a9c0f950214f7f751ba63936d  joint_detector__tt_025C_1v80.lib
    1205477  ae9e81b2de1b04539e96a053f3e5280dd827bfc0d341cf94a527a272e46d0e48  joint_detector__ff_n40C_1v95.lib
    561045  f63fb24863be7b6f312dd8c912de397f22b57e94587d41a9c8fb9b91c557e83f  joint_detector.func.sdc
    178898  27dbb96d78afa981a8585a39bab8300d7f3a55e3f12fc373fbbab62917fe0d9d  joint_detector.shift.sdc

After the run, ``make views VIEWS_DIR=build/flow/views_base_again`` with the release commit's own
recipe wrote the base's views again from the release's database into a folder of their own. All 12
files equal the first ones in size and SHA-256. The B stepping's views, as the run left them in
``build/flow/views``:

.. code-block:: text

    193518364  a36f7537df20b2d2c0d481168fe432c69aedef8b69284e39839eea40798e3bb2  joint_detector.gds
    19559346  c806aef5f4ed1dd98f1d7d12cba6cd1b551bea4dbe038673092b87e16134ae01  joint_detector.lef
    25586573  f2017bce3d3d90645430d52f83aa4f262aae2eb22596afe8446377ba0200cfea  joint_detector.v
    33028731  bc17404cb8819a93a5e533c208bfec9a3bb66f77c49a1b10bc57caf43fcff24e  joint_detector.pg.v
    169143029  e4f46fbdcfbb13619957b928e4dfcacf8c89345641b394999fde8bc20eeef907  joint_detector.max.spef
    166955176  e6a00e5ccbd73078ae4495f71b6d487a319c66fccca00e58578a79932d553561  joint_detector.nom.spef
    165194522  513e769f45336ca6a60beb6df1c092e04a5db28c9850f506566187df72339dcf  joint_detector.min.spef
    1019971  42fad4c5192bc7ce86d5a06609bea199de593d55ec3ec8fdd03510454d16a73d  joint_detector__ss_100C_1v60.lib
    1202611  05a37a0274d605dde1eb31476ff3c6bc706788765ec2ebff3f79ca3a51645ed9  joint_detector__tt_025C_1v80.lib
    1205434  cbf6222d10af4578496304f981d4bdd8d4421321e4fba48d7aac531d92bbb432  joint_detector__ff_n40C_1v95.lib
    561045  f63fb24863be7b6f312dd8c912de397f22b57e94587d41a9c8fb9b91c557e83f  joint_detector.func.sdc
    178898  27dbb96d78afa981a8585a39bab8300d7f3a55e3f12fc373fbbab62917fe0d9d  joint_detector.shift.sdc

The fixed makefile (commit 1ad0453) was checked with ``make -n``: with the base's folder in the
environment, as ``make signoff`` leaves it, ``make views HANDOFF=build/bstep/8_bstep`` now names
``build/flow/views_8_bstep``; the release's makefile named ``build/flow/views``.

The placement, first-route congestion and routed pictures drawn from this build are identical, pixel
for pixel, to those in ``doc/images``, which were drawn from the layout of commit c1712be.

Figures
-------

``runs/08-release-1.0-figures.txt`` is the output of ``make integration-figures`` run on this build
after the release run, with the base's views written again and the B stepping's moved to
``build/flow/views_8_bstep``, where the fixed makefile puts them. Every figure in it names the file it
was read from; the integration notes quote it.

What went wrong
---------------

``make signoff`` called ``make views HANDOFF=build/bstep/8_bstep`` for the B stepping, but the views
folder's name had been exported by the calling make and was assigned only where unset, so the B
stepping's views went into ``build/flow/views`` over the base's. No sign-off check reads a view, so
both verdicts stand, and the base's views had been written and listed before they were overwritten.
Commit 1ad0453 makes the folder always follow ``HANDOFF``. That commit and the later ones change no
file that the flow, the ECO or sign-off reads for the layout (the clock report and two report
scripts aside), so they were not run through a second release run.

Not run
-------

A second clean-checkout ``make signoff`` of a commit with the views fix and the later checks: it takes
about four hours. CI (``.ci/run``, empty ``HOME``) passed on a clean clone of commit ce8460a, which
holds every code change after the release, in 34 minutes while the release run's B sign-off shared the
machine.
