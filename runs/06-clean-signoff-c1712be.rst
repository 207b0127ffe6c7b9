Clean-checkout sign-off of commit c1712be
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit c1712be, with an empty build
folder and an empty ``HOME``, on 8 threads. That commit holds the correlated flow (all three corners,
the open extractor, one corner a session in the reports), the npc padding rule, the saturation and
end-of-slot tests and the planned size. The flow reached GDS in about 20 minutes and the whole run
took 2 hours 15 minutes, of which the kit's DRC deck took 95 minutes.

Base revision
-------------

Every own check passed on the final layout: the floorplan check (514 items), the spare check (11,
spare area 3.22%, farthest flop 89.1 um from a whole group), the scan shift through all eight chains
and the four-state reset check on the final netlist, and the B stepping's report (changed paths
+5.33 ns of setup at ss, three spare groups beside the table stage and two beside IRQ_STATUS, and
IRQ_STATUS bit 3 a flop with its clear and read select). Sign-off ended::

    SIGNOFF PASS joint_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout of 4586ab9
     - Layout of c1712be
   * - Setup slack, ss
     - +0.908 ns
     - +0.304 ns
   * - Hold slack, every corner
     - +0.028 ns
     - +0.022 ns
   * - Delay cells put in by the timing ECO for hold
     - 41
     - 0
   * - npc pairs that the ECO had to move
     - 1
     - 0
   * - Lines, branches
     - 98.7%, 97.3%
     - 99.4%, 98.9%
   * - Mutants, all and control
     - 93.3%, 85.0%
     - 93.3%, 85.0%
   * - Power, IR drop
     - 187.9 mW, 0.064%
     - 188.5 mW, 0.064%
   * - Clock skew, port register offset
     - 0.65 ns, 0.149 ns
     - 0.78 ns, 0.295 ns
   * - Cell area
     - 1,215,990 um2
     - 1,218,176 um2

The timing correlation that followed compared the flow's reports with this run's, and every figure
agreed within 2 ps (``runs/05-timing-correlation.rst`` has the table). The DEF and netlist of this
clone equal those of the working checkout, file for file apart from their dates.

What failed
-----------

The target ended with ``failed: bstep``, because the B stepping's layout stage was committed after
c1712be, so ``make bstep`` had no rule in that clone. The B stepping's own sign-off was therefore
run in the working checkout (next record), on a base layout identical to this one.
