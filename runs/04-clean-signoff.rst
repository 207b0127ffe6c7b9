Rebuild from a clean checkout and whole sign-off
================================================

``make signoff`` was run twice from a clean checkout, each time in a fresh clone with an empty build
folder and an empty ``HOME``, on 8 threads. The target rebuilds the block from the RTL to GDS and the
hand-off views, runs the project's floorplan, spare, scan and reset checks on the final layout, and
then the whole sign-off in both modes at every corner. Each layout was also built in the working
checkout from the same commit, and the two DEFs and netlists were the same, file for file, apart from
their header dates.

First run, commit 6cb8dca
-------------------------

The flow reached GDS in about 14 minutes. All four own checks passed on the final layout. Sign-off
passed every check it had finished but one, ``slack``, on one SRAM data pin in both modes::

    FAIL  slack        41 of 45 items passed, 879 s
            fail hold/func/tt_025C_1v80: -0.008026 ns (at least 0), u_chan2.wdata_q[31]$_DFF_P_/Q to
                 u_chan2.u_macro/din0[31]; 1 of 39236 endpoints miss, by 0.008026 ns in all
            fail hold/func/ff_n40C_1v95: -0.002751 ns (at least 0), u_chan2.wdata_q[31]$_DFF_P_/Q to
                 u_chan2.u_macro/din0[31]; 1 of 39236 endpoints miss, by 0.002751 ns in all

(and the same two lines for ``shift``). The run was stopped during the kit's DRC deck, once the second
run had started, so that two sign-offs would not share the machine's memory; its ``drc`` result is
therefore missing, and the second run's stands for the layout that followed.

The path runs from the channel bank's write register through one buffer into the macro, whose clock
arrives 0.54 ns after the register's at the typical corner (3.22 against 2.68 ns)::

    2.6800 ^ u_chan2.wdata_q[31]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
    2.9800 v u_chan2.wdata_q[31]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
    3.1388 v load_slew120783/X (sky130_fd_sc_hd__buf_2)
    3.1439 v u_chan2.u_macro/din0[31] (sky130_sram_2kbyte_1rw1r_32x512_8)

The buffer is the one that the ECO's slew repair put in (run record "First whole sign-off of the
routed block"), which made the net faster. The flow times hold at the fast corner only and read +25 ps
on this pin: sign-off read 28 ps less at the fast corner and 33 ps less at the typical one, which the
flow does not load. The SRAMs have typical views only, so their hold requirement is the same at every
corner while the logic in front of them gets slower or faster.

The fix, commit fdf876d: the timing ECO gives each SRAM input with less than 0.08 ns of hold at the
fast corner, and at least 2 ns of setup at the slow one, a delay cell of its own. That put 41 cells in: five
data pins of ``u_chan0``, four of ``u_chan2``, and 31 data pins and one address pin of ``u_sym``, all
with 11.6 ns or more of setup slack, and
the router left no violation. ``signoff run --only slack,electrical`` on that layout passed both:
setup +0.908 ns, hold +0.028 ns.

Two faults had stopped the earlier clean-checkout attempt and a rebuild on a new machine, and were
mended before this run:

- Spare flops. The clock tree builder gave three spare flops that lay apart from their cluster a leaf
  of their own, and timing repair put inverter pairs on five scan links. The tree stage now moves each
  such spare flop onto the nearest functional flop's leaf (commit 6cb8dca), and the spare check follows
  inverters on a link and asks for an even count (commit 4c02ee3).
- Global route. After a clean final route the router kept the earlier route's congestion markers and
  wrote them to the new report, so a route with no overflow was read as 10 overflowing edges and the
  detailed route stopped. Each reporting route now starts with the markers and the report cleared
  (commit d874dbb); the final route then read 0.

Second run, commit fdf876d
--------------------------

The flow again reached GDS in about 14 minutes, and the four own checks passed on the final layout
(floorplan 514 items, spares 11 rules, scan through all eight chains, no unknown control output after
reset). The whole sign-off took 74 minutes, the kit's DRC deck alone 50 of them, and every check ran.
All passed but ``drc``, on one notch::

    PASS  slack        45 of 45 items passed, 745 s
    PASS  electrical   19 of 19 items passed, 732 s
    PASS  lvs          11 of 11 items passed, 2542 s
    PASS  rtl          7 of 7 items passed, 2671 s
    FAIL  drc          3 of 4 items passed, 4445 s
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than :
                 0.27um' at (2542.50, 1222.77) in joint_detector
    figures: ... setup_slack_ns=0.9082 hold_slack_ns=0.027857 ... power_mw=187.91 ...
    SIGNOFF FAIL joint_detector (not signed off): 29 passed; failed: drc; not applicable: frozen,
    rebuilt, levels, faults

The notch lies between ``rebuffer130142`` (``buf_1``, put in by repair on the global routes) and
``u_out._0494_`` (``and2_0``). The route stage's npc pass had reported the pair as abutting with no
free site beside it and left it. The timing ECO now gives such a pair a site of padding on both cells
and legalizes them with every other cell locked, and stops if a pair remains (commit 4586ab9). On the
layout of that commit it placed the two cells again and left none, with no router violation; the
flow's slack stayed at +0.78 ns setup and +0.02 ns hold.

Sign-off figures of the second run, ECO database of commit fdf876d:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, ss 1.60 V 100 C
     - +0.908 ns
   * - Hold slack, worst over every corner
     - +0.028 ns
   * - Power on the workload run
     - 187.91 mW
   * - Standard-cell area
     - 1,216,000 um2
   * - Wire length
     - 6.32 m
   * - Static IR drop
     - 0.064% (1.16 mV)
   * - Clock skew, port register offset
     - 0.65 ns, 0.149 ns (bound 0.5 ns)
   * - Coverage, lines and branches
     - 98.7%, 97.3%
   * - Mutants caught, all and control logic
     - 93.3% (28 of 30), 85.0% (17 of 20)
   * - DRC
     - one npc.2 notch, mended in commit 4586ab9

Layout of commit 4586ab9
------------------------

The whole sign-off of this layout, built in the working checkout, ran with ``--record`` in 73 minutes
and passed::

    PASS  slack        45 of 45 items passed, 749 s
    PASS  lvs          11 of 11 items passed, 2528 s
    PASS  drc          3 of 3 items passed, 4375 s
    figures: ... power_mw=187.91 period_ns=13.333 setup_slack_ns=0.9082 hold_slack_ns=0.027833 ...
    SIGNOFF PASS joint_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal the fdf876d run's to the shown digits (hold +0.0278 ns, IR 0.064%, clock skew
0.65 ns, port register offset 0.149 ns), and ``runs/signoff.csv`` holds them. The own checks passed on
it as well. A clean-checkout ``make signoff`` of this commit has not been run.
