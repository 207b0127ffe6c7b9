=============
Design review
=============

The architecture was reviewed before design work by working concrete cases through it, and reviewed
again when three decisions changed it (rows 14 to 16). Writing the specification found four more
faults (rows 17 to 20), and the first integration of the complete RTL found the rest up to row 32.
Rows 33 to 37 come from the review of the compact derivative's plan, and rows 38 to 42 from the
review of the 90 MHz grade's plan. Each row gives
the failing case, its severity, the fix now in the design or the reason for none, and the test or run
that covers it. Runs named ``test=...`` are the testbench runs of ``design.json``, the model test is
``make model-test``, and a unit test is named by its folder under ``tests/unit`` and its target, so
``front/whiten`` is ``make -C tests/unit/front whiten``.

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
     - ``test=workload``, ``front/whiten`` (the ring after every fill)
   * - 2
     - A slot gives 352 output words and ``u_sym`` holds 256. Back substitution produces block row 21
       first, so in-order output deadlocked and a plain FIFO reversed and interleaved the symbols.
     - serious
     - The solutions stay in ``u_mf`` and ``u_corr``, and the output engine copies them in output
       order after back substitution.
     - ``test=workload`` (every word in order), ``periph/out``
   * - 3
     - With the decoder stalled over a slot boundary, the next slot wrote T0 over the half-2 solutions
       still waiting in ``u_corr``.
     - serious
     - The sequencer holds the next slot before its correlation phase until ``u_corr`` is drained, and
       before its matched filter until ``u_mf`` is drained.
     - ``test=sym_stall``, ``periph/seq``
   * - 4
     - The cycle count left out window refills, responses passing through ``u_res`` and port-bound
       whitening. Recounted, a slot took about 73,900 cycles and left 7% for control.
     - serious
     - A shadow window is filled while the window is in use, the responses are formed through the
       lanes into the shadow, and the count is 62,100 (67,494 measured at six lanes, see row 23).
     - ``test=workload`` (``FIGURE slot_cycles``)
   * - 5
     - At seven lanes the seventh lane idles in the paired phases and the port-bound phases do not
       shrink, so the scaled slot time nears 80,000 before any control.
     - serious
     - The lane count is chosen between 5 and 6 from the cell count. Seven is taken only if the
       workload run shows the scaled time within the limit (78,762 measured).
     - ``make synth`` (count by unit), then ``test=workload``
   * - 6
     - With one user only T0(0, 0) and T1(0, 0) were written, and the factor read the other 255 words
       of each block as stale data from an earlier slot.
     - serious
     - Every loop runs over the programmed user count, so blocks, factor and substitutions are
       ``K x K``.
     - ``test=one_user``, ``test=sym_stall`` (its second slot has fewer users), ``back/fewer``
   * - 7
     - The table index came from a normalized mantissa, so forcing it moved the estimate by at most
       two while the shift still scaled the result. A pivot of 2^12 gave a reciprocal about 64 times
       too large, and a working floor needed about 30 gates.
     - blocking
     - The index is the upper eight bits of the pivot at its factorization's scale. The B stepping's
       patch is synthesized with the trial netlist, which fixes its gates, slack and spares.
     - ``make synth-eco``, ``front/floor``, ``front/floor-top``
   * - 8
     - The APB side was not told that the core was in reset, so an access then waited forever. A core
       reset just after the acknowledge also cleared the read data under a live acknowledge.
     - serious
     - A core-in-reset flag, synchronized into ``pclk``, ends accesses with ``apb_pslverr``. The held
       registers have no reset. The core reset lasts at least three ``pclk`` periods.
     - ``test=core_reset``, ``test=reset_min``, ``periph/apb``
   * - 9
     - The sticky floor flag had no write strobe, read select or spares in the base revision, and its
       set signal crossed about 600 um from the pivot unit. A floored pivot left in a stage could keep
       setting it.
     - serious
     - The flag is a reserved bit of IRQ_STATUS, whose strobe and select exist. The register file sits
       beside the pivot unit with two spare groups, and a valid bit travels with each pivot.
     - ``front/floor-top`` (set, read and clear), ``make check-spares``
   * - 10
     - Channel B at 100 um had about 380 usable horizontal tracks west of the centre column for the
       port-0 signals of four macros plus clock, scan, reset and repeaters, and channel A at 70 um
       could not take the overflow.
     - serious
     - Channel B is at least 160 um and channel A at least 100 um, with a track budget for each
       channel half.
     - ``make route-global`` (congestion map and overflow)
   * - 11
     - The centre column held about 445,000 um² of logic in 636,500 um² (70%), while 45% had been
       quoted over all free area, so placement would push lanes into the routing channels.
     - serious
     - The channels are routing area, utilization is counted over the placeable area, and the column
       width is derived from the netlist's cell area.
     - ``make check-floorplan``
   * - 12
     - The macros stood flush with the outline, so the port-1 tie-offs of the outer macros had no
       route along the die edge.
     - serious
     - Macros stand about 15 um inside the core edge, and a ring there carries the tie-offs.
     - ``make check-floorplan``, ``make route``
   * - 13
     - The channel phase was counted at 1,700 cycles, but each tap vector writes eight words into one
       bank, so it takes at least 2,048.
     - minor
     - Counted at 2,100 (2,112 measured).
     - ``test=workload``
   * - 14
     - A pivot scale taken from the first diagonal clipped the later pivots whenever a later diagonal
       was larger, for example user 0 12 dB weaker than user 1, or antenna 0 in a deep fade.
     - blocking
     - Each factorization takes its scale from its largest diagonal, found before or while the matrix
       is written, so no pivot can exceed the range.
     - ``test=spread``, model test, ``front/cov`` and ``back/check`` on the ``spread`` case
   * - 15
     - Settings written while a slot ran changed the loop bounds and codes of that slot halfway, and
       nothing defined when a slot began.
     - serious
     - A slot starts with CTRL.START. Writes to USERS, LOADING, CODE and a second START are refused
       with ``apb_pslverr`` until back substitution ends, so the registers are the slot's settings,
       and the output engine keeps its own K.
     - ``test=settings``, ``test=registers``, ``periph/apb``
   * - 16
     - After a core reset in mid-slot, a source that resumed in the middle of its stream was taken as
       the start of a new slot, and the block stayed out of step for good.
     - serious
     - Each stream has a first-beat flag. Beats before the first flag are discarded and counted in
       IRQ_STATUS.DISCARD. Each interface keeps a record of the slots started whose first beat has
       not arrived through a core reset, so the next START also drops whole streams of abandoned
       slots. A flag before a slot has all its beats ends that slot's stream, is counted in
       STATUS.FRAMING and is kept for the next slot. A next flag exactly as many beats later as the
       cut slot was short shows a split whole stream, and the slot's own stream after it is dropped.
       A slot that takes all its beats before that flag is told by the next beat the source
       presents, and is counted as a framing error.
       The record is emptied only while both resets are low, and a START beyond it makes every
       later slot a framing error until then.
     - ``test=framing``, ``test=reset_unbegun``, ``test=short_stream``, ``periph/streams``
   * - 17
     - The data ring's refill for symbol pair ``p`` lands on 15 chips that pair ``p - 1`` still reads.
     - serious
     - A fill starts only after the previous pair has loaded its last window.
     - ``test=workload``, ``test=sym_registered`` (its random-gap part), ``front/whiten``
   * - 18
     - Channel B west carries 300 port-0 signals (four macros of 75), not about 280.
     - minor
     - The track budget uses 300 and still leaves the channel half 54% full at its narrowest.
     - ``make route-global``
   * - 19
     - Normalizing the covariance to the top bit of the pivot range would give the whitening an odd
       power of two, whose square root is not a shift, and the loading would be off by a factor of two.
     - serious
     - The covariance is normalized by an even shift, so its largest diagonal lies in
       ``[2^14, 2^16)`` at the pivot's scale.
     - Model test, ``front/cov``
   * - 20
     - An interferer more than about 12 dB above the noise leaves covariance pivots below 256, which
       read table entry 0, so the base revision drops antennas from the whitening (13.5 dB loss at
       20 dB).
     - serious
     - The base revision's range is stated in the specification. The B stepping's pivot floor brings
       the loss at 20 dB to 0.28 dB.
     - Model test, ``front/floor-top``
   * - 21
     - The first synthesis of the complete RTL gave 92,181 cells at six lanes against the estimated
       37,000.
     - serious
     - Five lanes, by the rule of row 5, with nothing added or cut. The statement's count is an
       estimate, so the planned size becomes the five-lane synthesis, 84,111 standard cells by unit
       (specification, Size and lane count).
     - ``make synth`` (count by unit)
   * - 22
     - The block factor reads one factor word per product, 5,456 at ``K = 16``, all from ``u_fact``,
       so it took about 7,000 cycles against the 4,500 counted.
     - serious
     - Every factor word is also written to ``u_res`` at its ``u_fact`` address, and each sweep reads
       its second row from there (4,174 cycles).
     - ``back/check`` (factor words and cycle count), ``test=workload``
   * - 23
     - Each formed response word returns through the lane readout into the shadow 11 cycles after its
       op, and a ring fill is 256 writes on the single ``u_res`` port, so the correlation and the
       matched filter take 16,964 and 25,199 cycles at six lanes against 14,400 and 21,900.
     - minor
     - None, because the slot stays within 80,000 cycles (79,136 at five lanes, 67,510 at six). Only a
       change to the window would remove the 11 cycles.
     - ``test=workload`` (``FIGURE slot_cycles``)
   * - 24
     - The limit scales the five-lane slot time by 5/6 to 65,947, below the 67,510 that six lanes
       really take, because the port-bound phases do not shrink with more lanes.
     - minor
     - None, because both figures are within the limit. The specification gives both.
     - ``test=workload`` at five and at six lanes
   * - 25
     - Each input queue let in up to two beats past the end of a slot's stream, so the next slot's
       first beats slipped in during the previous slot's last channel and matched-filter cycles,
       before their own START.
     - serious
     - START loads the slot's beat count into each input interface, and ready never admits more beats
       than the slot still takes.
     - ``test=workload`` (beat credits), ``periph/streams``
   * - 26
     - The block-Cholesky unit used three row selects before their declarations. Verilator accepted
       it, but the Yosys front end rejected the file, which stopped the sign-off checks that read the
       RTL with it (mutants and equivalence).
     - serious
     - The declarations stand ahead of their first use.
     - ``make signoff-function``
   * - 27
     - Synthesis built the reset synchronizers' scan bypass with a consensus term, which case analysis
       on ``scan_mode`` cannot cut, so in the ``func`` mode ``rst_n`` was timed into the whole reset
       tree and gave false paths of -2.7 ns.
     - serious
     - The bypass is an instantiated ``sky130_fd_sc_hd__mux2_1``.
     - Placement timing (``make place``) and sign-off's slack check in the first whole sign-off run
   * - 28
     - The window's load index and word stayed non-zero after the shadow loads, so they would have
       been ORed into the window requests of the next unit.
     - serious
     - Both return to zero after every load.
     - ``back/check`` (every bundle zero while its unit is idle)
   * - 29
     - At the planned channel widths the five-lane netlist needs a 1,593 um column, which makes the
       die 2.40:1 against a target of about 2:1.
     - minor
     - Both channels widen in steps of two global-route cells until the outline is within 2.2:1 (A
       156 um, B 218 um, 2.19:1).
     - ``make floorplan``, ``make check-floorplan``
   * - 30
     - The flow timed hold at the fast corner only, on the router's own extraction, which had no cut
       resistance and 15% more capacitance per net than sign-off's. An SRAM data pin that the flow
       passed with 25 ps missed hold by 8 ps at sign-off's typical corner.
     - serious
     - Every stage loads all three corners, routed DEFs are extracted as sign-off extracts them, and
       the reports time one corner a session. The fixed SRAM margin and its delay cells are gone.
     - ``make timing-report timing-correlation`` (run record on timing correlation)
   * - 31
     - Legalization put cells whose npc shapes leave a notch narrower than npc.2 side by side, and
       only the timing ECO moved them apart, once a pair with no free site broke the rule.
     - serious
     - A padding rule from the cells' GDS (one site on both sides of ``and2_0`` and ``conb_1``)
       applies at every legalization, and the global route stage legalizes again after placement
       improvement. The ECO's npc step finds no pair.
     - ECO log (``npc: 0 abutting pairs``) and sign-off's DRC on the layout of commit e78de59
   * - 32
     - The specification held that the matched filter's combiner never saturates. A part of -2048
       rotated by a chip reaches +2048 and is clamped (49 such sums in ``sat_weak``).
     - minor
     - The RTL and the model already clamp alike, and the specification says so.
     - ``test=saturation``
   * - 33
     - An outline of 5,000,000 um2 could not hold the ten macros (2,751,559 um2), their halos and the
       logic at any routable density: the three-row plan with the specification's channels gave a
       1,091 um column, 69% at the start of placement and about 85% at the end.
     - serious
     - The derivative's bound is 5,300,000 um2. The released block keeps 45%; only the derivative
       has another outline, 5,297,711 um2 at 55.7%.
     - Outline trials with their floorplan figures, first and final global routes and congestion map
       (run record *Compact derivative and its B stepping*, ``make outline-trials``)
   * - 34
     - The track budgets counted the fence strips along channel B as free met1 tracks; sized from
       that budget, channel B would shrink to 87 um with 230 usable tracks for 325 signals.
     - serious
     - The compact set counts fence strips on met3 only and uses at most 70% of the free tracks.
     - The channel table of the specification (*Channels of the compact derivative*), the floorplan
       check's track rows (``make LEVEL=compact check-floorplan``) and ``scripts/channel_usage.py``
       on the global route
   * - 35
     - The derivative is a new GDS, so release 1.0's B stepping cannot serve it, and the B-stepping
       report shows slack and spare distance but not the free tracks that the rerouted nets need.
     - serious
     - The derivative has its own B stepping: the same ECO stage, its own frozen configuration,
       equivalence, XOR through li1 and sign-off. On the derivative one spare stood farther from a
       weak gate than in the base, and the stage's own timing check refused the first ECO on slew;
       the derivative puts the flag's OR select on the flag's strong wire.
     - The derivative B stepping's ECO timing stage, equivalence, XOR and sign-off in ``make
       signoff``
   * - 36
     - The locked limits bounded only the area, so a 2.50:1 outline would pass.
     - minor
     - A locked goal holds the aspect between 1.8 and 2.4; the compact set checks it too.
     - Sign-off's goals check; ``make check-floorplan-compact-bad``
   * - 37
     - The derivative's views would carry the cell name ``joint_detector``, like release 1.0's of
       another size, so a library holding both keeps whichever it reads last.
     - minor
     - The derivative's views carry ``joint_detector_compact``; the RTL top is unchanged.
     - ``make LEVEL=compact check-view-names`` and its bad case ``check-view-names-bad``
   * - 38
     - The plan put the worst adder chain's miss at 11.111 ns at 1.7 ns, from a flow timing of the
       routed base. Sign-off's +0.304 ns at 13.333 ns is -1.918 ns at 11.111 ns, so adders sized to
       remove two of the ten full adders would leave the worst lane endpoints short.
     - serious
     - The miss is taken from sign-off's parasitics: release 1.0's routed base timed against the
       grade's constraints has 1,192 failing endpoints, 629 of them lane adder chains down to
       -1.919 ns, and 231 covariance operand selects that the plan did not list. The grade's
       synthesis is told the base layout's clock tree, so its carry networks are built for the time
       the layout leaves (3,379 full adders against 3,790).
     - The path-class table (``make path-classes``) and the grade's attempts at placement and global
       route (run record *90 MHz grade*), and its sign-off's slack check
   * - 39
     - The floor's paths keep +5.33 ns (base) and +5.07 ns (compact) at 13.333 ns, which is +3.11
       and +2.85 ns at 11.111 ns against the 3 ns reserve, yet they were not on the list of paths to
       watch, and the B-stepping report and the ECO's timing stage read the base's constraints.
     - serious
     - Both read the level's constraints (``$(CONSTRAINTS)``), so on the grade they time at
       11.111 ns, and the grade's floor paths are held to 3 ns there.
     - ``make LEVEL=fast bstep-report`` and the grade's B-stepping timing stage
   * - 40
     - The base's floorplan set solves the column for 45% +- 1.5, and the faster adders add area, so
       the set either fails the band or widens the die past 6,050,000 um2.
     - serious
     - The grade has a set of its own (``fast``) that fixes the base's column width and channels, so
       the outline is the base's, and takes the start from its netlist under the 62% ceiling.
     - ``make LEVEL=fast check-floorplan``, ``make check-floorplan-fast-bad`` and the grade's global
       routes
   * - 41
     - The limits bounded only the area and aspect, so a grade that broke the chip's floorplan would
       pass, and no check compared pins or straps with the base's abstract.
     - serious
     - Locked goals hold the die's width and height to the base's. ``make check-view-lef`` holds the
       grade's LEF to the base's outline, pins, supply pins and met5 obstructions, apart from the
       cell name and the obstructions below met5.
     - Sign-off's goals check; ``make LEVEL=fast check-view-lef`` and its bad case, a pin moved by
       0.46 um
   * - 42
     - A third chain in ``make signoff`` adds its flow, detailed route and XOR beside a sign-off,
       where release 1.1 already reached 36.4 GB with two chains.
     - serious
     - Sign-offs take one lock, and sign-off, detailed routing and the XOR share two slots, so a
       sign-off runs beside at most one other heavy step.
     - The release run's time and memory record, and CI's time
