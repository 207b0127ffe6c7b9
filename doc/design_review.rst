=============
Design review
=============

The architecture was reviewed before design work by working concrete cases through it, and reviewed
again when three decisions changed it. Writing the specification found four more faults. Each row
gives the failing case, its severity, the fix now in the specification and the run that covers it.
Runs named ``test=...`` are testbench runs, and the model test is ``make model-test``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Data whitening ran as its own phase before the matched filter, but 704 chips of 8 words do not
       fit a 64-chip ring, so the filter would have read the end of half 2.
     - blocking
     - Whitening is interleaved with the filter: 47 chips at the start of each half, then 32 before
       each further symbol pair, zeros past chip 351.
     - ``test=workload``
   * - 2
     - A slot gives 352 output words and ``u_sym`` holds 256. Back substitution produces block row 21
       first, so in-order output deadlocked and a plain FIFO reversed and interleaved the symbols.
     - serious
     - The solutions stay in ``u_mf`` and ``u_corr``, and the output engine copies them in output
       order after back substitution.
     - ``test=workload``
   * - 3
     - With the decoder stalled over a slot boundary, the next slot wrote T0 over the half-2 solutions
       still waiting in ``u_corr``.
     - serious
     - The sequencer holds the next slot before its correlation phase until ``u_corr`` is drained, and
       before its matched filter until ``u_mf`` is drained.
     - ``test=sym_stall``
   * - 4
     - The cycle count left out window refills, responses passing through ``u_res`` and port-bound
       whitening. Recounted, a slot took about 73,900 cycles and left 7% for control.
     - serious
     - A shadow window is filled while the window is in use, the responses are formed straight into
       it, and the count is 62,100.
     - ``test=workload`` (slot cycles)
   * - 5
     - At seven lanes the seventh lane idles in the paired phases and the port-bound phases do not
       shrink, so the scaled slot time nears 80,000 before any control.
     - serious
     - The lane count is chosen between 5 and 6 from the cell count. Seven is taken only if the
       workload run shows the scaled time within the limit.
     - First synthesis count, then ``test=workload``
   * - 6
     - With one user only T0(0, 0) and T1(0, 0) were written, and the factor read the other 255 words
       of each block as stale data from an earlier slot.
     - serious
     - Every loop runs over the programmed user count, so blocks, factor and substitutions are
       ``K x K``.
     - ``test=one_user``, ``test=fewer_users``
   * - 7
     - The table index came from a normalized mantissa, so forcing it moved the estimate by at most
       two while the shift still scaled the result. A pivot of 2^12 gave a reciprocal about 64 times
       too large, and a working floor needed about 30 gates.
     - blocking
     - The index is the upper eight bits of the pivot at its factorization's scale. The B stepping's
       patch is synthesized with the trial netlist, which fixes its gates, slack and spares.
     - Trial synthesis of the B-stepping patch, model test
   * - 8
     - The APB side was not told that the core was in reset, so an access then waited forever. A core
       reset just after the acknowledge also cleared the read data under a live acknowledge.
     - serious
     - A core-in-reset flag, synchronized into ``pclk``, ends accesses with ``apb_pslverr``. The held
       registers have no reset. The core reset lasts at least three ``pclk`` periods.
     - ``test=core_reset``, ``test=reset_min``
   * - 9
     - The sticky floor flag had no write strobe, read select or spares in the base revision, and its
       set signal crossed about 600 um from the pivot unit. A floored pivot left in a stage could keep
       setting it.
     - serious
     - The flag is a reserved bit of IRQ_STATUS, whose strobe and select exist. The register file sits
       beside the pivot unit with two spare groups, and a valid bit travels with each pivot.
     - Trial synthesis of the B-stepping patch, floorplan check script
   * - 10
     - Channel B at 100 um had about 380 usable horizontal tracks west of the centre column for the
       port-0 signals of four macros plus clock, scan, reset and repeaters, and channel A at 70 um
       could not take the overflow.
     - serious
     - Channel B is 160 um and channel A 100 um, with a track budget for each channel half.
     - Global-route congestion map
   * - 11
     - The centre column held about 445,000 um² of logic in 636,500 um² (70%), while 45% had been
       quoted over all free area, so placement would push lanes into the routing channels.
     - serious
     - The channels are routing area under soft blockages, utilization is counted over the placeable
       area, and the centre column is about 950 um wide before the resize.
     - Floorplan check script
   * - 12
     - The macros stood flush with the outline, so the port-1 tie-offs of the outer macros had no
       route along the die edge.
     - serious
     - Macros stand 15 um inside the core edge, and a ring there carries the tie-offs.
     - Floorplan check script, global-route congestion map
   * - 13
     - The channel phase was counted at 1,700 cycles, but each tap vector writes eight words into one
       bank, so it takes at least 2,048.
     - minor
     - Counted at 2,100.
     - ``test=workload``
   * - 14
     - A pivot scale taken from the first diagonal clipped the later pivots whenever a later diagonal
       was larger, for example user 0 12 dB weaker than user 1, or antenna 0 in a deep fade.
     - blocking
     - Each factorization takes its scale from its largest diagonal, found before or while the matrix
       is written, so no pivot can exceed the range.
     - ``test=spread``, model test
   * - 15
     - Settings written while a slot ran changed the loop bounds and codes of that slot halfway, and
       nothing defined when a slot began.
     - serious
     - A slot starts with CTRL.START, which latches USERS, LOADING and the codes. Writes to them and a
       second START are refused with ``apb_pslverr`` until back substitution ends.
     - ``test=settings``, ``test=registers``
   * - 16
     - After a core reset in mid-slot, a source that resumed in the middle of its stream was taken as
       the start of a new slot, and the block stayed out of step for good.
     - serious
     - Each stream has a first-beat flag. Beats before the first flag are discarded and counted in
       IRQ_STATUS.DISCARD, and a flag in mid-stream is counted in STATUS.FRAMING.
     - ``test=framing``
   * - 17
     - The data ring's refill for symbol pair ``p`` lands on 15 chips that pair ``p - 1`` still reads.
     - serious
     - A fill starts only after the previous pair has loaded its last window.
     - ``test=workload``, ``test=backpressure``
   * - 18
     - Channel B west carries 300 port-0 signals (four macros of 75), not about 280.
     - minor
     - The track budget uses 300 and still leaves the channel half 54% full.
     - Global-route congestion map
   * - 19
     - Normalizing the covariance to the top bit of the pivot range would give the whitening an odd
       power of two, whose square root is not a shift, and the loading would be off by a factor of two.
     - serious
     - The covariance is normalized by an even shift, so its largest diagonal lies in
       ``[2^14, 2^16)`` at the pivot's scale.
     - Model test
   * - 20
     - An interferer more than about 12 dB above the noise leaves covariance pivots below 256, which
       read table entry 0, so the base revision drops antennas from the whitening (13.5 dB loss at
       20 dB).
     - serious
     - The base revision's range is stated in the specification. The B stepping's pivot floor brings
       the loss at 20 dB to 0.28 dB.
     - Model test
