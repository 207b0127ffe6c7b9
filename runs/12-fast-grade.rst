90 MHz grade and its B stepping
===============================

The grade ``joint_detector_fast`` is the frozen design closed at 11.111 ns (90 MHz) in the base's
outline, with the base's pin shapes and positions and met5 straps, so that it drops into a chip
floorplan made for the base. This record covers where the time goes at 11.111 ns, the attempts at
synthesis, clock tree, reset distribution, pivot region and pins, the chosen layout, its own checks
and sign-off, its B stepping, and the shift-mode timing models that every level gained. Everything
here was run on 2026-12-25 in the working checkout, with the flow files of the commits named in each
section; the layout runs used ``PNR_THREADS=8`` and the trials 3 to 6 threads.

Where the time goes
-------------------

Release 1.0's routed base, timed at the slow corner with sign-off's own extraction against the
grade's constraints (``make path-classes``, file ``12-fast-grade-path-classes.txt``), has 1,192
failing endpoints:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack (ns)
     - TNS (ns)
     - Cells on the worst path, full adders among them
   * - Lane multiplier and combiner adder chains
     - 629
     - -1.919
     - -393.0
     - 17, 10
   * - Lane 32-bit accumulator adds (``acc_re``, ``acc_im``, ``res_acc``, ``res_word``)
     - 300
     - -1.196
     - -121.8
     - 28, 9
   * - Covariance operand select (``u_cov_unit.op_a``, ``op_b``, ``op_entry``, ``op_shift``)
     - 231
     - -1.306
     - -138.3
     - 23, 2
   * - Reciprocal square root datapath
     - 28
     - -0.982
     - -11.6
     - 23, 8
   * - Whitening issue flag into the sample interface's ready
     - 2
     - -0.665
     - -0.8
     - 24, 0
   * - Reset recovery into ``u_corr``
     - 2
     - -0.531
     - -0.7
     - 37, 0
   * - Port paths, APB, the B stepping's floor paths
     - 0
     - 
     - 
     - 

The floor's paths keep +3.106 ns into the table stage (``u_rsqrt.estimate``) and more into
``IRQ_STATUS``. The worst chain misses by 1.919 ns, as the design review's row on the adder chains
says; the covariance operand select (231 endpoints down to -1.306 ns) and the reciprocal unit were
not on the plan's list. The recovery path is the core reset's release through a chain of 30
buffers that slew repair built across the column.

Attempts
--------

Each attempt is judged at placement and global route by the flow's timer at the slow corner
(11.111 ns, after the stage's repair), the global route's overflowing gcell edges, and the clock
tree builder's latency. Synthesis attempts a to g all ran with the base's tree settings and no
reset tree, from the same floorplan set.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed and why
     - Cells, cell area (um2)
     - WNS place / tree / global route (ns)
     - Overflow, first / final
     - Tree latency at the tree stage (ns)
   * - a
     - The base's synthesis settings against the grade's constraints: the synthesis estimate's own
       clock tree is 1.1 ns, so the lanes' chains looked met (+0.04 ns) and kept ripple adders
     - 84,975, 873,959
     - +0.65 / +0.32 / +0.19
     - 3 / 2
     - 3.97 to 4.30
   * - b
     - The estimate given a 4.5 ns tree that grows with size: 19 ns of tree and 3.3 ns of skew, far
       from any layout, and 13% more cells
     - 96,050, 907,544
     - +1.39 / +0.80 / +1.09
     - 5 / 9
     - 4.74 to 5.07
   * - f
     - The estimate given the base layout's tree (5.23 ns, no growth), its skew (0.15 of it, 0.78 ns)
       and 2% for the scan mux: chosen
     - 86,288, 879,106
     - +1.09 / +0.60 / +0.46
     - 1 / 0
     - 5.23 to 5.48
   * - g
     - As f with twice the skew (1.57 ns)
     - 89,458, 886,563
     - +1.11 / +0.71 / +0.18
     - 2 / 5
     - 3.73 to 4.13
   * - f, tree trials t1 to t7
     - On f's placement: clusters of 40 within 100 um, 64 within 150 or 200 um, the largest buffer
       alone, a skew bound of 0.15, NDR on all levels, 400 um between buffers
     - 
     - tree stage +0.71 to +0.85
     - 
     - 3.82 to 4.69 (t2, 64 within 150 um, 3.82 to 4.08)
   * - r1, r2
     - f with t2's tree and a reset tree of the grade's own (``flow/reset_tree.tcl``); r1 built a
       tree on each net of the reset's fanout in series, r2 first took out the fanout's buffers and
       held the trees from repair
     - 
     - r2: +1.08 / +0.72 / +0.39
     - r2: 2 / 0
     - r2: 4.11 to 4.37
   * - first whole flow and sign-off
     - r2's settings in ``build/fast`` (commit 97cf136)
     - 86,288
     - flow +0.738 after the timing ECO
     - 1 / 0
     - 4.32 to 4.79 after routing
   * - v2
     - Reset trunks held to 8 buffers within 480 um, after the first sign-off's slew check failed on
       trunk nets up to 1.9 mm long (0.99 ns at ss)
     - 
     - +1.09 / +0.78 / +0.61
     - 4 / 9, all around the reciprocal unit
     - 4.18 to 4.50
   * - g25, g30
     - The pivot region sized for 0.25 and 0.30 in place of 0.35, since the reciprocal unit's faster
       datapath has 15% more cells and the global route and the B stepping's route crowded there
     - 
     - g25: +1.25 / +1.03 / +0.65; g30: +1.04 / +0.70 / +0.17
     - g25: 4 / 1; g30: 2 / 0
     - g25: 5.01 to 5.32 (17 levels); g30: 4.02 to 4.28
   * - g25, tree trials u1 to u5
     - On g25's placement: clusters of 64 within 200 um (u1), 40 within 100, the largest buffer
       alone, the base's settings, 64 within 250 um; 64 within 200 um on two other placements
     - 
     - tree stage +0.66 to +0.88
     - 
     - u1 4.08 to 4.40 (13 levels); the base's 5.00 to 5.44 (15 levels)
   * - pins
     - g25 with u1's tree and the base's pin shapes and positions from release 1.0's DEF
       (``flow/pins_base.tsv``), after the LEF comparison found 392 of 401 pins on other tracks;
       global placement still placed the pins again, and 376 moved
     - 
     - +0.56 / +0.34 / +0.29
     - 0 / 0
     - 3.60 to 4.05 (11 levels)
   * - pins2
     - The pins kept from the floorplan on (commit b4573e3), with u1's tree
     - 86,288, 879,106
     - +0.56 / +0.40 / +0.11
     - 2 / 2
     - 5.30 to 5.64 (18 levels)
   * - pins2, tree trials p1 to p5
     - On pins2's placement: clusters of 64 within 150 (p1) and 250 um (p2), 40 within 150 um (p3),
       64 within 200 um of the largest buffer alone (p4), 30 within 100 um (p5)
     - 
     - tree stage +0.36, +0.22, +0.29, +0.38, +0.32
     - 
     - p1 4.09 to 4.47 (14 levels), p2 3.99 to 4.28 (15), p3 3.85 to 4.22 (13), p4 3.71 to 4.06
       (13), p5 5.12 to 5.51 (16)
   * - final2
     - pins2 with p4's tree (commit of this record's first draft): flow setup +0.462 ns at ss after the
       timing ECO, tree 3.76 to 4.38 ns at ss after routing. Its B-stepping report found the table
       stage at +2.46 ns, under the 3 ns reserve, and its sign-off's clock check found 208 ps of slew
       at the register clock pins at tt, over the 150 ps limit, from clusters of 64 on one buffer
     - 86,288, 879,106
     - +0.56 / +0.38 / +0.31
     - 0 / 0
     - 3.71 to 4.06 (13 levels)
   * - final3
     - The grade's flow constraints hold the paths from the scaled pivot to the table stage to 7.6 ns
       (3.5 ns of the period left), so that every repair keeps the reserve; the placement left them
       +1.19 ns inside that bound
     - 
     - +0.80 / +0.49 / +0.34
     - 2 / 2
     - 4.21 to 4.50 (15 levels)
   * - final3, tree trials q1 to q4
     - On final3's placement: clusters of 64 within 200 um with the register pins' slew bounded to
       0.22 ns at ss (q1), 32 within 150 um (q2), 32 within 120 um of the two larger buffers (q3), 40
       within 150 um with the same bound (q4)
     - 
     - tree stage +0.56, +0.52, +0.46, +0.56
     - 
     - q1 4.07 to 4.43 (12 levels, slew 177 ps), q2 3.91 to 4.17 (15, 209 ps), q3 3.84 to 4.25 (12,
       213 ps), q4 4.04 to 4.35 (14, 177 ps); slew at the register pins at ss
   * - final4
     - final3 with q4's tree: flow setup +0.530 ns at ss after the timing ECO, tree 4.16 to 4.60 ns
       and 0.44 ns of skew at ss after routing. Its floorplan check found one OR2 half in the east
       channel after the second legalization of global placement, and its sign-off's parasitics check
       found one net in two parts (``u_sysmat.step[2]``, one NAND2 input left off by the detailed
       router with no violation reported); both led to fixes in the flow
     - 86,288, 879,106
     - +0.80 / +0.56 / +0.37
     - 2 / 2
     - 4.04 to 4.35 (14 levels)
   * - final5
     - The gate returned from the channel and legalized with the channels hard (commit b116270), the
       timing ECO routing open nets again (commit e1e4308; none open here): the chosen layout
     - 86,288, 879,106
     - +0.97 / +0.71 / +0.43
     - 2 / 1
     - 4.28 to 4.56 (15 levels)

The tree's depth, and with it the insertion, moves by up to five levels between placements of the
same netlist: the five lanes' clock gates each hang a tree of about 3,500 registers below a leaf of
the main tree, and the builder balances the rest of the tree against the deepest of them. Larger
clusters take levels out of the main tree, and they gave the shallowest tree on most placements
tried. The routed skew does not follow the builder's own estimate of it: final4's tree, with a
larger spread at the tree stage than final5's, routed to 0.44 ns of skew at ss and final5's to 0.78
ns.

Chosen layout and sign-off
--------------------------

The grade's layout is final5, built by ``make LEVEL=fast`` with the flow files of commit 5459b1b
(``build/fast/flow``). Its placement by unit, its first global route's congestion and the routed
layout are ``doc/images/placement_units_fast.png``, ``congestion_first_route_fast.png`` and
``layout_fast.png``. The global route left one gcell edge one track over (limit 3), and detailed
routing ended with 0 violations.

``signoff run signoff/joint_detector_fast.toml`` (working checkout, 37 minutes) passed 29 checks and
failed only ``record``, for want of the grade's rows in ``runs/signoff.csv``. The same run with
``--record`` (09:05 to 09:50 UTC) gave **SIGNOFF PASS**, 29 checks, with the same figures, and wrote
the rows. From its report::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    figures: synth_cells=86288 die_area_um2=6.0455e+06 cell_area_um2=1.2152e+06 wire_length_um=6.2265e+06
             power_mw=215.53 period_ns=11.111 setup_slack_ns=0.48304 hold_slack_ns=0.052993

The own checks on the final layout passed: floorplan (517 items), spares, scan shift through all
eight chains, the four-state reset check, opens (0 of 108,848 nets), view names, view pins, the
chip-level read in both modes, the abstract against the base's (outline, 401 signal pins with their
shapes, supply pins, 59 met5 rectangles), and the B-stepping report with the grade's constraints:
the table stage keeps +4.272 ns of setup at ss at 11.111 ns and the interrupt status register
+5.845 ns. The bad cases of the view-name, view-pin, chip-read, abstract, opens and floorplan
checks were run on the grade and refused; those of the spare, scan, reset and B-stepping report
checks were not run on it. The flow's timing agrees with
sign-off's within 1.6 ps at every corner in both modes (``make LEVEL=fast timing-correlation``).

With sign-off's parasitics the grade has 80 endpoints under 1 ns of setup slack at 11.111 ns,
against 1,192 failing in release 1.0's layout (file ``12-fast-grade-final-classes.txt``): 41 lane
adder chains from +0.481 ns and 39 port paths from +0.853 ns.

Before and after
----------------

Generated by ``scripts/before_after.py`` from the integration figures of release 1.0's base (its
sign-off report of the release 1.1 run) and of the grade (the sign-off above), the floorplan check
on each placed layout, and both synthesized netlists. Clock figures are the flow's clock report on
the open extractor's parasitics; setup, hold, power and IR drop are sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 1.0)
     - 90 MHz grade
   * - Core clock period (ns)
     - 13.333
     - 11.111
   * - Setup WNS at ss (ns), TNS
     - +0.304, 0 (no failing endpoint)
     - +0.483, 0 (no failing endpoint)
   * - Synthesized cells
     - 84,566
     - 86,288
   * - Adder cells in synthesis (full adders, half adders, maj3)
     - 3,790, 0, 144
     - 3,379, 0, 144
   * - Outline (um)
     - 3637.68 x 1661.92
     - 3637.68 x 1661.92
   * - Die area (um2)
     - 6,045,533
     - 6,045,533
   * - Aspect
     - 2.19
     - 2.19
   * - Utilization at the start of placement (placeable area)
     - 44.8%
     - 45.1%
   * - Utilization after placement (placeable area)
     - 46.6%
     - 46.9%
   * - Utilization of the core, final (cells and macros)
     - 68.6%
     - 68.6%
   * - Standard-cell area (um2)
     - 1,218,176
     - 1,215,205
   * - Placed cells
     - 102,859
     - 107,294
   * - Wire length (um)
     - 6,397,437
     - 6,226,542
   * - Vias
     - 952,456
     - 956,669
   * - clk insertion mean (min to max), skew, port offset at slow (ns)
     - 5.231 (4.782 to 5.558), skew 0.776, port registers 0.296
     - 4.640 (4.170 to 4.946), skew 0.776, port registers 0.278
   * - clk insertion mean (min to max), skew, port offset at typ (ns)
     - 2.878 (2.626 to 3.057), skew 0.431, port registers 0.111
     - 2.590 (2.349 to 2.727), skew 0.378, port registers 0.127
   * - clk insertion mean (min to max), skew, port offset at fast (ns)
     - 1.899 (1.733 to 2.013), skew 0.280, port registers 0.067
     - 1.729 (1.581 to 1.802), skew 0.221, port registers 0.068
   * - Setup / hold, func ss_100C_1v60 (ns)
     - +0.304 / +0.089
     - +0.483 / +0.192
   * - Setup / hold, func tt_025C_1v80 (ns)
     - +3.036 / +0.063
     - +2.198 / +0.085
   * - Setup / hold, func ff_n40C_1v95 (ns)
     - +3.478 / +0.022
     - +2.645 / +0.053
   * - Setup / hold, shift ss_100C_1v60 (ns)
     - +9.597 / +0.089
     - +14.045 / +0.192
   * - Setup / hold, shift tt_025C_1v80 (ns)
     - +14.343 / +0.063
     - +16.838 / +0.085
   * - Setup / hold, shift ff_n40C_1v95 (ns)
     - +16.302 / +0.022
     - +17.924 / +0.053
   * - Power (mW)
     - 188.52 at 75 MHz
     - 215.53 at 90 MHz
   * - Static IR drop
     - 0.064% (1.16 mV)
     - 0.070% (1.26 mV)

The tree of the grade has 0.6 ns less insertion at ss (mean 4.64 against 5.23 ns, latest sink 4.95
against 5.56 ns) and less skew at tt (0.38 against 0.43 ns) and ff (0.22 against 0.28 ns), but not at
ss, where its 0.776 ns equals the base's: the reciprocal unit's gated branch arrives last there,
0.3 ns after the mass of the registers (the 1st to 99th percentile of its sink arrivals span 0.55 ns).
The reset distribution keeps every recovery check clear: none of the 80 endpoints under 1 ns is a
recovery check, where the base's layout had two at -0.53 and -0.21 ns against 11.111 ns.

B stepping
----------

``make LEVEL=fast bstep`` ran the base's metal-only ECO stage on the grade's routed database with
the grade's constraints: 28 spares taken, none added, moved or resized, clock tree unchanged and
every other net's wiring held. Its first route ended with 3 violations among the new wires beside
the pivot's spare groups after 64 rounds; the rule left out the three spares whose outputs those
nets were (``spare_0_inv_4``, ``spare_0_nor2_4``, ``spare_1_nand2_4``) and the second plan routed
with 0 violations. The changed paths keep +2.08 ns of setup at ss after the change (flow's timer on
the B layout), against +4.27 ns before it; like the derivative's B stepping, the 3 ns reserve is met
before the change and not after it.

On the B stepping the equivalence checker proved the netlist equal to the patched RTL (exit 0), the
XOR found every layer through li1 equal to the grade's GDS (mcon, met1 to met4 and via to via3
differ), and scan shift, the four-state reset check, opens, view names, view pins and the chip-level
read passed. Its ``[frozen]`` exceptions are the 32 nets whose li1-to-met1 vias the ECO changed,
found by comparing the two DEFs' vias on the 60 touched nets and matching the 32 changes that
sign-off's frozen check named on a run with ``bstep_*`` alone; ``make LEVEL=fast bstep-except-check``
passes and its bad case is refused.

``signoff run signoff/joint_detector_fast_b.toml --record`` (working checkout, 08:22 to 09:05 UTC)
gave **SIGNOFF PASS**, 30 checks, and wrote the B stepping's rows into ``runs/signoff.csv``::

    PASS  frozen       9 of 9 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS joint_detector_fast_b: 30 passed; not applicable: rebuilt, levels, faults, record
    setup_slack_ns 0.487336, hold_slack_ns 0.053044, power_mw 215.531, ir_drop_pct 0.0699

Its bench took 34 s.

Shift-mode models
-----------------

Every level's views gained ``__shift__ss_100C_1v60.lib`` and ``__shift__ff_n40C_1v95.lib``, written
from the level's shift constraints with ``scan_en`` left free (integration notes, *Views*). The
released levels' existing view files are unchanged: the base's twelve released view files kept
their checksums when the shift models were added, and so did the derivative's after the views were
written again.

Released levels
---------------

The base's flow with the scripts of this work (commit 2e27964's flow files, before the pin map and
the later global placement change) rebuilt release 1.0's 3_place, 4_cts, 5_route, 6_final and 7_eco
DEFs and netlists byte for byte in the working checkout. The whole comparison of the released levels
with the checksums of *Release 1.1* belongs to the release 1.2 run, which is not recorded here.

What failed or is open
----------------------

- Skew at ss equals the base's (0.776 ns) instead of falling below it; insertion is lower at every
  corner and skew lower at tt and ff.
- The B stepping keeps +2.08 ns after the change on the changed paths, under the 3 ns reserve that
  the layout keeps before it (+4.27 ns).
- The tree's depth and the routed skew move from one placement to the next with the same settings,
  so a change upstream of the tree can move these figures by about a nanosecond.
- Not run in this record: the grade's and its B stepping's sign-off with ``--release``, the
  clean-checkout ``make signoff`` of six levels, and its time and memory.
