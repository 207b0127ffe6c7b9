B stepping
==========

The B stepping floors small factorization pivots and records that it did so. A pivot whose upper eight
magnitude bits are zero is replaced by 256 in front of the reciprocal table, so it reads entry 1 and
the Newton step works on 256, and a valid floored pivot sets the sticky flag IRQ_STATUS.FLOOR, which
software clears by writing one and can route to ``irq`` through IRQ_ENABLE bit 3. The base revision
ships without either change, so its RTL stays as it is and the change lives here as patches.
``make bstep-src`` copies ``rtl/``, ``tb/`` and ``model/`` to ``build/bstep/src`` and applies every patch
there in name order, and it stops on a rejected hunk or one that needs fuzz.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Change
   * - ``01_pivot_floor.patch``
     - ``jd_rsqrt``: the floor between the scaled-pivot register and the table lookup, and the
       ``floor_event`` output (a floored pivot with its valid bit)
   * - ``02_floor_flag.patch``
     - ``joint_detector``: ``floor_event`` of ``u_rsqrt`` drives the FLOOR set input of ``u_regs``,
       which the base ties low
   * - ``03_bench_floor.patch``
     - ``jd_tb``: the floor run in a new ``tb/jd_tb_floor.svh``, with its include and the ``+floor``
       switch, the saturation run's slots with the floored symbols and FLOOR, and
       ``tb/gen_floor_case.py``, which writes the cases of both

The register file needs no change. IRQ_STATUS bit 3 is a flop in the base revision already, with its
write-one clear, its read select and its term of the interrupt, and only its set input is constant
there.

Stages and registers touched
----------------------------

Only pivot loop stage 4 (the table stage) and the FLOOR bit see new logic, which is why the
specification asks the layout for 3 ns of setup slack at the slow corner on the paths into both.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Path
     - Read from
     - Registers whose input changes
   * - floor and table index
     - ``u_rsqrt.pivot_scaled[15:0]``
     - ``u_rsqrt.estimate[10:0]``, ``u_rsqrt.square[15:0]``, ``u_rsqrt.pivot_table[8:0]``
   * - FLOOR set
     - ``u_rsqrt.pivot_scaled[15:8]``, ``u_rsqrt.valid_scaled``
     - ``u_regs.irq_status[3]``

No register is added or removed, and no clock gate changes. The exponent ``t`` needs no change,
because a floored pivot keeps the exponent 4 that every pivot below 2^10 has.

Gate count
----------

The trial synthesis runs the project's synthesis script on the patched copy (``make synth-eco
ECO_DIR=build/front/eco``), and the base was synthesized from the same sources the same way.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Base
     - B stepping
     - Change
   * - ``u_rsqrt`` cells, whole-top synthesis
     - 2,271
     - 2,537
     - +266
   * - ``u_regs`` cells, whole-top synthesis
     - 1,158
     - 1,167
     - +9
   * - registers in the design
     - 20,663
     - 20,663
     - 0
   * - floor logic synthesized on its own
     -
     - 13
     - +13
   * - FLOOR set term in ``u_regs``
     -
     - 1
     - +1

A whole-top synthesis is not a measure of the fix, because it rebuilds the table logic around the new
index and moves every unit by a few percent (``u_bchol``, which the patches do not touch, moved by 146
cells between the two runs, and an earlier pair of runs gave +186 cells for ``u_rsqrt``). The metal fix
itself is the floor, 13 gates (two OR4, a NOR2, eight AND2 with an inverted input, an OR2 and an AND2),
and the OR of the FLOOR set term, which spares make from a NOR2 and an inverter. The layout keeps three
spare groups beside the table stage and two beside the interrupt status register for them.

By the trial estimate the base misses the clock by 0.11 ns in the last Newton stage of ``u_rsqrt`` and
the B stepping meets it with 0.04 ns to spare, its worst path in a lane multiplier, so neither worst
path runs through the touched stage.

Verification
------------

``make -C tests/unit/front floor`` first applies both patches, without fuzz, to a copy of ``rtl/``. It
then applies ``01_pivot_floor.patch`` to a copy of ``jd_rsqrt`` and checks every 16-bit pivot, and 64
accumulators that the scaling clamps, against the model's floored reciprocal. It also checks that
``floor_event`` rises for exactly the 288 floored pivots, four cycles ahead of their results, and that
the patched unit fails the base vectors.

``make equiv-eco ECO_DIR=build/front/eco`` proved the trial netlist equivalent to the patched RTL.

``make -C tests/unit/front floor-top`` runs the whole patched block on a one-user slot whose antenna 7
has no residual, so that the last covariance pivot is 0. The symbols match the model with the floor,
IRQ_STATUS reads 0x0B after the slot (SOLVED, DRAINED and FLOOR) and FLOOR clears on a write of one.
The base block on the same slot matches the model without the floor and leaves FLOOR clear, and each
revision fails the other's expectation.

Testbench on the B stepping
---------------------------

``design_b.json`` is the B stepping's design file for sign-off. It is written from ``design.json`` by
``eco/design_b.py`` (``make design_b.json``) and names the patched copy, so ``make bstep-src`` must run
first. ``make bstep-bench`` builds the patched testbench in Verilator under ``build/bstep/bench`` and
runs it like ``make bench``, with the same pass rule.

Every base run is kept, with the base's stimulus. Sign-off allows twelve runs and the base has twelve, so
the floor run is appended to ``one_user`` (``+test=one_user +floor``) and runs in the same simulation
after its slot. Apart from the slots of the saturation and floor runs, every slot is a committed case
read unchanged and must leave FLOOR clear. ``tb/gen_floor_case.py`` checks that the model with the floor
gives the committed symbols and floors no pivot in each of those cases (``k16_a``, ``k16_b``, ``k1``,
``k5`` and ``k10_codes``).

Saturation run
~~~~~~~~~~~~~~

``saturation`` runs ``spread``, ``sat_strong`` and ``sat_weak`` as on the base, but the floor changes
``sat_strong``. Its block factor has six negative pivots, which clamp to 0 on both revisions. The B
stepping floors the first of them (column 9 of 32) to 256, and every block pivot after it then comes out
0 too, so 23 pivots are floored. Every symbol of the slot is then full scale (127 or -128), and 351 of its
352 output words differ from the base's, so in that slot the word check sees only signs and ``sym_last``.

The patched bench therefore reads all three slots of the run again from cases that
``tb/gen_floor_case.py`` writes into ``build/bstep/src/tests/cases`` at ``make bstep-src``. Each keeps the
committed stimulus, its symbols come from ``run_slot(..., floor=True)``, and its ``floor.hex`` holds the
number of floored pivots. The generator first checks that the model without the floor gives the committed
symbols, and it fails if ``sat_strong`` no longer floors a block pivot.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Slot
     - Floored pivots
     - Words that differ from the base
     - FLOOR read after the slot
   * - ``spread``
     - 0
     - 0 of 176
     - clear
   * - ``sat_strong``
     - 23, all in the block factor
     - 351 of 352
     - set, then cleared
   * - ``sat_weak``
     - 0
     - 0 of 44
     - clear

The bench expects FLOOR in IRQ_STATUS after SOLVED exactly when the slot's count is not zero. FLOOR is
not expected to stay set into the next slot. After every slot the bench writes the IRQ_STATUS value it
read back to the register, and that write of one clears FLOOR, so a read after it must find FLOOR clear
before the next slot starts. ``sat_weak`` then checks again that FLOOR stays clear through a slot with no floored pivot.
In ``jd_tb.sv`` the patch only makes the FLOOR test of the slot check follow a flag and calls the
saturation slots in ``tb/jd_tb_floor.svh`` in place of the plain ones.

Floor run
~~~~~~~~~

The floor run takes three slots, each compared word by word with the model:

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Slot
     - Stimulus
     - Checked
   * - ``floor_edge``
     - the model test's interferer slot (seed 100) with 4 users and 14 dB, covariance pivots from 266 up
     - symbols equal to the base's, FLOOR clear after the slot
   * - ``floor_20db``
     - the model test's 20 dB interferer slot (16 users), whose covariance pivots 1 to 7 lie below 256
     - symbols of the model with the floor on, ``irq`` raised by FLOOR alone while PHASE is 2,
       IRQ_STATUS 0x8 and then 0x9 at SOLVED, ``irq`` low with every other enable, FLOOR kept by a
       write of 0 and by clears of the other bits, cleared by writing 0x8
   * - ``k1``
     - the committed case, after FLOOR is cleared
     - symbols of ``out.hex``, FLOOR clear with its enable set

``tb/gen_floor_case.py`` writes both floor cases with the model's floor on, and it fails if the 20 dB slot
has no pivot below 256 or changes fewer than half of its words, or if the edge slot has no pivot from 256
to 511 or any word that differs from the base. In the 20 dB slot the floor changes all 352 words.

Checks that must fail
~~~~~~~~~~~~~~~~~~~~~

The generator also writes ``floor_20db_base`` and, under ``base_symbols``, the three saturation slots with
the base symbols and a count of 0. ``make bstep-bench-bad`` must see six failures:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad case
     - First failures
   * - floor run on the base RTL
     - no ``irq`` for FLOOR
   * - floor run on the B stepping against ``floor_20db_base``
     - word 0 of ``floor_20db``
   * - saturation run on the base RTL
     - word 0 of ``sat_strong``, and IRQ_STATUS 0x1 after it where FLOOR should be 1
   * - saturation run on the B stepping against ``base_symbols``
     - word 0 of ``sat_strong``, and IRQ_STATUS 0x9 after it where FLOOR should be 0
   * - saturation run on the committed cases, which have no ``floor.hex``
     - no floor count for ``spread``, and the run stops
   * - the generator on a copy of the committed cases with ``k1`` and ``sat_strong`` swapped and one
       word of ``spread`` changed
     - ``spread`` differs from the model, ``sat_strong`` floors no block pivot, the floor acts on ``k1``

No drawn mutant falls in the floor logic. ``make bstep-faults`` therefore puts five faults of its own
into copies of the patched RTL. The floor run must fail on each, and the saturation run on each but the
ignored enable, because it never enables FLOOR. All nine are caught:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Fault
     - First failure, floor run
     - First failure, saturation run
   * - write-one clear of FLOOR ignored
     - IRQ_STATUS reads 0x8 after FLOOR is cleared
     - FLOOR still set after ``sat_strong``
   * - IRQ_ENABLE bit 3 ignored in ``irq``
     - no ``irq`` for FLOOR
     - not run
   * - ``pivot_table`` takes the unfloored pivot
     - word 0 of ``floor_20db``
     - word 0 of ``sat_strong``
   * - ``floor_event`` without the valid bit
     - FLOOR set after the ``k1`` slot of ``one_user``
     - FLOOR set after ``spread``
   * - floor below 512 instead of 256
     - word 0 of ``floor_edge``
     - word 0 of ``sat_strong``

Results
~~~~~~~

All twelve runs pass in ``make bstep-bench`` (34.5 s together on a loaded machine, ``saturation`` 3.6 s of
it), and the base's ``make bench`` still passes. The sign-off run ``h5_b`` (design, bench, coverage and
mutants, on the patches applied to commit ee3a523) gave:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Check
     - Bar
     - Result
   * - Runs
     - 12, 40 s together
     - all twelve pass, 34.4 s together
   * - Lines
     - 90%
     - 99.4% (2,512 of 2,526)
   * - Branches
     - 90%
     - 98.9% (1,010 of 1,021)
   * - Mutants over all modules
     - 26 of 30
     - 28 of 30 (93.3%)
   * - Mutants in control logic
     - 14 of 20
     - 17 of 20 (85%)

The coverage equals the base's. The survivors are the five of the base draw, which ``tb/README.rst``
explains. The patches do not move the draw, and the two mutants that sign-off sets aside there (10 and
16) are set aside only when the configuration holds ``scan_en`` and ``scan_mode`` at 0 under
``[[inserted]]``, as the base's does. Without that entry both survive and the draw scores 26 of 30.

The runs take 34.4 s of the 40 s that sign-off allows, against 19.1 s in ``h2_b``, before the base added
the saturation run and lengthened ``settings`` and ``reset_min``, so little room is left for another slot.

The B stepping's layout has since been signed off whole, last in the release 1.0 run with the release
bars (run record *Release 1.0*): SIGNOFF PASS, with the same coverage and mutant scores as above. Not
run yet: the four-state runs of the B stepping in the simulator.
