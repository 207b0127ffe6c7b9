Timing correlation between the flow and sign-off
================================================

Up to commit 4586ab9 the flow timed hold at the fast corner only, on its own extraction, and the
timing ECO gave every SRAM input with under 0.08 ns of hold a delay cell, because sign-off had read
28 to 33 ps less hold on those pins. This record finds the cause on one database and fixes it in the
flow, so that hold repair can work to zero.

Cause
-----

We compared the flow's SPEF files with sign-off's, net by net, on the routed DEF of the layout of
commit 4586ab9 (111,226 nets, ``scripts/compare_spef.py``). Sign-off extracts with the open
extractor and the kit's max, nom and min rules, and gives each cut the kit's resistance. The flow
extracted inside the router, whose technology LEF has no cut resistance.

.. list-table:: Flow's SPEF against sign-off's on the same DEF (ratio flow / sign-off)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Extraction
     - Total C
     - Median net C
     - Total R
     - Median net R
   * - Router, no cut resistance (before), slow / fast
     - 1.081 / 1.048
     - 1.172 / 1.130
     - 0.513 / 0.378
     - 0.391 / 0.269
   * - Router, kit's cut resistance, slow / typical / fast
     - 1.081 / 1.056 / 1.048
     - 1.172 / 1.147 / 1.130
     - 0.971 / 0.975 / 0.979
     - 0.971 / 0.976 / 0.980
   * - Open extractor, kit's cut resistance (after), every corner
     - 1.0000
     - 1.0000
     - 1.0000
     - 1.0000

The missing cut resistance took half of each net's resistance away, and the router's extractor reads
15% more capacitance than the open one on the median net with the same rule files (5% to 30% between
the 5th and 95th percentiles), so no single scale factor could bring it into line. The router's timer
itself agrees with sign-off's: on sign-off's own SPEF files it read the same worst slack within 1 ps
at every corner.

Fix
---

* Every stage loads the slow, typical and fast corners (``flow/load.tcl``). The SRAMs have typical
  views only, so hold into them is worst where the logic in front of them is fast and their clock is
  late, which can be the typical corner. The repairs now see it.
* ``flow/extract.tcl`` extracts each routed DEF with the open extractor, the kit's three rule files
  and the kit's cut resistances (``CUT_RESISTANCE``), and the router reads the SPEF files it writes.
  The estimates before routing take the same cut resistances.
* ``make timing-report`` times each corner in a session of its own and reads the SPEF before the SDC.
  The port budgets count from the register nearest the mean clock arrival, which the SDC finds as it
  is read. With all corners in one session that register is chosen at the slow corner, and with the
  SDC read on estimated wires it is chosen on those, which left typical setup 79 ps and then 49 ps
  below sign-off's.
* The timing ECO drops the 0.08 ns SRAM margin and its 41 delay cells, and repairs hold toward zero
  (``ECO_HOLD_MARGIN`` of -0.001 ns, whose reason is in ``flow/route.mk``). On the new layout it
  needed no delay cell at all.
* ``make timing-correlation`` compares the flow's figures with a sign-off report, and fails when a
  hold figure is more than 10 ps or a setup figure more than 50 ps away. Its bad case moves the fast
  hold figure by 20 ps and is refused::

      func   ff_n40C_1v95   hold      0.0479       0.0278                20.1  OUT
      timing correlation: 1 figures outside 10 ps (hold) or 50 ps (setup)

Before and after
----------------

On the layout of commit 4586ab9, with sign-off's figures from its whole run (functional mode; the
shift mode gave the same hold figures):

.. list-table:: Worst slack in ns, flow against sign-off, same database
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Corner, check
     - Sign-off
     - Before
     - Router extraction with cut resistance
     - After
   * - ss setup
     - 0.9082
     - 0.7779
     - 0.7910
     - 0.9071
   * - ss hold
     - 0.2142
     - 0.2317
     - 0.2273
     - 0.2135
   * - tt setup
     - 2.8837
     - not timed
     - 2.8563
     - 2.8530
   * - tt hold
     - 0.0909
     - not timed
     - 0.0762
     - 0.0909
   * - ff setup
     - 3.3732
     - 3.3654
     - 3.3619
     - 3.3580
   * - ff hold
     - 0.0278
     - 0.0221
     - 0.0257
     - 0.0279

The "after" column of this table was timed with all corners in one session, which is where the
typical setup figure still read 31 ps low. On the layout that the new flow built at commit 5b28c36,
with one corner a session and sign-off's ``slack`` and ``electrical`` checks run on the same files
(both passed), every figure came within 2 ps::

    mode   corner         check    flow ns  sign-off ns  flow - sign-off ps
    func   ff_n40C_1v95   hold      0.0225       0.0225                 0.0  ok
    func   ff_n40C_1v95   setup     3.4774       3.4776                -0.2  ok
    func   ss_100C_1v60   hold      0.0887       0.0893                -0.6  ok
    func   ss_100C_1v60   setup     0.3034       0.3038                -0.4  ok
    func   tt_025C_1v80   hold      0.0630       0.0630                -0.0  ok
    func   tt_025C_1v80   setup     3.0361       3.0364                -0.3  ok
    shift  ss_100C_1v60   setup     9.5952       9.5969                -1.7  ok
    timing correlation: every figure within 10 ps (hold) and 50 ps (setup)

Setup at the slow corner fell from +0.908 to +0.304 ns on that layout. The cut resistance that the
wires now carry slows every long net, and the worst path is still the lane's code-combiner adder
chain, ten full adders in a row.

Not done
--------

The estimates before routing keep their per-layer wire values (the technology LEF's, scaled by 2.2),
which were not fitted again to the new extraction.
