B stepping
==========

The B stepping floors small factorization pivots and records that it did so. A pivot whose upper eight
magnitude bits are zero is replaced by 256 in front of the reciprocal table, so it reads entry 1 and
the Newton step works on 256, and a valid floored pivot sets the sticky flag IRQ_STATUS.FLOOR, which
software clears by writing one and can route to ``irq`` through IRQ_ENABLE bit 3. The base revision
ships without either change, so its RTL stays as it is and the change lives here as patches, which
the build applies in name order to a copy of ``rtl/``.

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

Not run yet: the top-level testbench's own runs on the B stepping, a floored pivot in the block
factor, and the sign-off of the B stepping's layout.
