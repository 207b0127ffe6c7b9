First whole sign-off of the routed block
========================================

The first complete sign-off ran on the timing ECO's DEF and GDS of the run at commit 8b5ac6d, in both
modes at the slow, typical and fast corners, and took 41 minutes (the kit's DRC deck alone 15). Every
check ran. All passed but one::

    PASS  slack        45 of 45 items passed, 380 s
    PASS  clocks       16 of 16 items passed, 732 s
    PASS  ir           2 of 2 items passed, 990 s
    PASS  lvs          11 of 11 items passed, 1513 s
    PASS  drc          3 of 3 items passed, 2481 s
    FAIL  electrical   17 of 19 items passed, 370 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst u_chan2.u_macro/din0[31] 0.7581 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 1 pins over; worst u_chan2.u_macro/din0[31] 0.7581 ns (at most 0.75)
    SIGNOFF FAIL joint_detector (not signed off): 28 passed; failed: electrical; not applicable: frozen,
    rebuilt, levels, faults, record

The block is flat, so this run is its flat timing. Nothing is hardened below it, which is why
``levels`` has nothing to judge.

The one miss
------------

The pin is a data input of channel bank 2, driven by a ``dlygate4sd1_1`` that hold repair on the global
routes had put in front of it, about 150 um away. The flow's extraction gave that net 0.63 ns of slew at
the slow corner, and sign-off's gave 0.76 ns, 20% more. The ECO mends slews with a margin of 10%, so it
left the net alone. It now mends them to 20% under the limit, which took 41 resized cells and 105
buffers, with 303 nets routed again and no router violation. Setup slack at the slow corner fell from
+0.86 to +0.63 ns by the flow's timer, and hold stayed at +0.06 ns.

Figures
-------

.. list-table:: Sign-off figures, ECO database of commit 8b5ac6d
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, ss 1.60 V 100 C
     - +0.987 ns
   * - Hold slack, ``func``, ff 1.95 V -40 C
     - +0.054 ns
   * - Setup slack, ``shift``, ss
     - +9.62 ns
   * - Clock insertion delay of ``clk``, ss
     - 5.45 ns mean, skew 0.66 ns
   * - Port register offset from the mean arrival
     - 0.160 ns (bound 0.5 ns with macros)
   * - Clock-pin slew, typical
     - 125 ps (bound 150 ps)
   * - Static IR drop
     - 0.064% (1.16 mV)
   * - Power on the workload run
     - 187.9 mW, 90.4 mW of it in the SRAMs
   * - Standard-cell area, utilization of the core
     - 1,215,515 um2, 68.6% with the macros
   * - Wire length, vias
     - 6.31 m, 967,877
   * - DRC, LVS, antenna, router violations
     - none
   * - Coverage, lines and branches
     - 98.7%, 97.3%
   * - Mutants caught, all and control
     - 93.3%, 85.0%

The IR drop is computed with every met5 strap as a source, which is how the chip's grid joins the
block. SRAM power comes from the macros' typical view and the 5 mW budget that the specification
assumes, and timing through the SRAMs rests on their typical-only views, so both are estimates.

What was not checked
--------------------

The B stepping was not laid out or signed off in this run. The ``shift`` mode's crossing entry matched
no crossing, because the crossings check does not search shift mode. The rtl check rests 1,037 of
58,617 compare points on 20,000 random cycles instead of a proof.
