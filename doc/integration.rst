Joint detector integration
==========================

The joint detector is one flat hard block, ``joint_detector``, of 3,637.68 x 1,661.92 um in sky130hd
with its ten SRAM macros inside. All of its signal pins are on met2, on the south and north edges of
its centre column, and its supply comes in on met5 straps that cross the whole block from east to
west. The chip carries three instances, one for each carrier. Each instance is complete in itself,
with its own streams, its own APB slave and its own interrupt, and shares only clocks, resets, test
pins and supplies with the others.

The figures below come from the clean-checkout ``make signoff`` of commit e1d53a2 (run record
*Split stream mend*), which rebuilt every level's layout (the timing ECO stage,
``build/flow/7_eco``) and its B stepping (``build/bstep/8_bstep``), wrote their views and ran
sign-off on all six. Figures of the layouts and the base levels' views were printed, each with the
file that it came from, by ``make integration-figures`` on that run's build. Clock arrivals, power
and IR drop come from that run's sign-off reports, and the B-stepping figures from its B-stepping
views, the B steppings' timing reports and ``make bstep-report``. Each table says which of these
made its figures, and a figure from anywhere else names its own source.

Every level keeps the outline, pins, supply pins and met5 straps of its release (base 1.0,
derivative 1.1, grade 1.2), so a chip floorplan made for a release takes the new layout unchanged.

Views
-----

``make views`` writes the hand-off views of the base revision into ``build/flow/views``, one session
a view, and ``manifest.txt`` there lists each file with its size and SHA-256. With ``HANDOFF`` set to
another stage prefix the same target writes that layout's views into ``build/flow/views_NAME``,
where NAME is the prefix's file name: ``make views HANDOFF=build/bstep/8_bstep`` writes the B
stepping's into ``build/flow/views_8_bstep``, and ``make signoff`` writes both.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - View
     - File
     - Contents
   * - Layout
     - ``joint_detector.gds``
     - The timing ECO stage's GDS. Pin shapes are also on each metal's drawing datatype, so the
       chip's wires meet them.
   * - Abstract
     - ``joint_detector.lef``
     - Outline, pins and obstructions. On met5 only the supply straps are obstructed (see `Routing
       over the block`_).
   * - Timing models
     - ``joint_detector__ss_100C_1v60.lib``, ``__tt_025C_1v80.lib``, ``__ff_n40C_1v95.lib``
     - The functional mode at each corner, with the clock tree delays inside. Each is written from
       that corner's parasitics alone, and from the functional constraints without
       ``set_driving_cell``, so that no port driver is folded into the arcs.
   * - Shift models
     - ``joint_detector__shift__ss_100C_1v60.lib``, ``__shift__ff_n40C_1v95.lib``
     - The scan shift mode at ss and ff, written in the same way from the shift constraints. The
       cell is ``joint_detector`` and the library carries the mode, as in
       ``joint_detector_shift_ss_100C_1v60``.
   * - Netlists
     - ``joint_detector.v``, ``joint_detector.pg.v``
     - Without and with supply pins. Fill and decap cells are left out.
   * - Parasitics
     - ``joint_detector.max.spef``, ``.nom.spef``, ``.min.spef``
     - Max RC for ss, nominal RC for tt and min RC for ff, from the kit's calibre rules
   * - Constraints
     - ``joint_detector.func.sdc``, ``joint_detector.shift.sdc``
     - Each mode as the slow corner resolves it, with the port budgets' reference pins written out,
       so that the files stand without the sign-off helper

The flow's timer read the slack below on the views' own parasitics, in the sessions that wrote the
models (functional mode, no port drivers), to two decimals. Sign-off, with its own extraction and the
port drivers, read +0.775 ns of setup at ss and +0.025 ns of hold at ff on the same layout. The
-0.17 ns at tt comes from the models' own session, in which every input pin switches on an ideal
edge; its endpoint was not traced. Sign-off, with the ``sky130_fd_sc_hd__buf_2`` driver of the
block's own constraints, read +0.065 ns of hold at tt on the same layout, and the models carry their
hold times to the pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Worst setup slack (ns)
     - Worst hold slack (ns)
   * - ss, 1.60 V, 100 C
     - +0.77
     - +0.15
   * - tt, 1.80 V, 25 C
     - +2.96
     - -0.17
   * - ff, 1.95 V, -40 C
     - +3.39
     - +0.02

The shift models hold a setup and a hold check on every data input and on each ``scan_in`` bit
against its chain's clock (``clk`` for bits 0 to 6, ``pclk`` for bit 7), an arc from the clock to
every output, ``scan_out`` included, and the clock tree delays. They are written with ``scan_en``
left free, as the flow's own constraints leave it, so they also hold its setup and hold checks at
the scan flops against ``clk`` and ``pclk``, and a chip can time its scan enable tree into the block.
``scan_mode`` has no arc, since the tester holds it at 1 for the whole test. There is no arc from
``scan_in`` to ``scan_out``,
because every chain runs through the block's flops. The shift models differ from the functional ones
only at the reset pins. ``rst_n`` and ``presetn`` keep a setup check and lose their hold check, as
the shift constraints bound them and drop hold, and in shift ``rst_n`` is checked against both
clocks. A model holds its delays from the clock pins and has no period of its own, so the scan
ports' arcs equal those of the functional models at the same corner. In the sessions that wrote the
base's shift models, the timer read +9.31 ns of setup and +0.15 ns of hold at ss, and +16.25 ns of
setup and +0.02 ns of hold at ff.

A chip times its scan shift with the shift models at ss and ff in place of the functional ones, with
both clocks at 40 ns, each instance's ``scan_mode`` held at 1 by case analysis, and the reset pins
constrained as the block's shift constraints do. There is no tt shift model. The B steppings'
views carry shift models as well.

``make check-view-lef`` holds the level's abstract to the base's (``VIEW_LEF_REFERENCE``). The
outline, every pin with its shapes, the supply pins and the met5 obstructions must match, while the
macro name and the obstructions below met5 may differ. It is meant for a level that stands in for
the base, and it builds no view, so ``make views`` comes first. Its bad case,
``check-view-lef-bad``, moves one pin by 0.46 um and must be refused for that pin alone.

Outline
-------

The outline runs from (0, 0) to (3,637.68, 1,661.92) um, 6.05 mm² in all. The SRAMs stand in three
rows inside a ring of 15.18 um on the east and west and 19.04 um on the south and north, with the
logic in a centre column between them. The block's cells and wells stay at least 14.99 um inside the
outline on the east and west and 18.85 um on the south and north (the abstract's li1, nwell and pwell
obstructions). Its metal below met5 keeps 7.43 um from the west edge and 2.84 um from the east edge
(met3), and reaches the south and north edges only at the pins and the wires that meet them.

The block can be placed as drawn (R0) or mirrored about its vertical axis (MY), which keeps the
straps at their heights. Mirroring about the horizontal axis (MX or R180) moves every strap by
8.16 um against a chip grid that was lined up with an unmirrored instance, because the lowest strap
is 44.64 um from the south edge and the highest 36.48 um from the north edge.

Pins
----

The 401 signal pins all sit on met2 at the south and north edges, each 0.14 x 0.485 um and at least
0.92 um from its neighbour, centre to centre. The east and west edges carry no signal pin. Positions
are from the timing ECO stage's DEF, and the LEF and DEF give each pin exactly. The B stepping keeps
every pin where it is.

.. list-table::
   :header-rows: 1
   :widths: 8 46 16 30

   * - Edge
     - Ports
     - In, out
     - x span (um)
   * - South
     - ``est_valid``, ``est_first``, ``est_data[63:0]``, ``est_ready``
     - 66, 1
     - 1,451.99 to 1,541.23
   * - South
     - ``smp_valid``, ``smp_first``, ``smp_data[191:0]``, ``smp_ready``
     - 194, 1
     - 1,546.75 to 1,942.35
   * - South
     - ``scan_out[7:0]``, among the sample pins
     - 0, 8
     - 1,534.79 to 1,984.67
   * - South
     - ``clk``, ``scan_en``, ``rst_n``, ``scan_mode``
     - 4, 0
     - 1,849.43, 2,096.91, 2,334.27, 2,374.75
   * - South
     - ``scan_in[7:0]``
     - 8, 0
     - 2,918.47 to 2,928.59
   * - North
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - 47, 34
     - 2,141.99 to 2,366.47
   * - North
     - ``sym_ready``, ``sym_valid``, ``sym_last``, ``sym_data[31:0]``, among the APB pins
     - 1, 34
     - 2,346.23 to 2,388.55
   * - North
     - ``pclk``, ``irq``, ``presetn``
     - 2, 1
     - 2,274.47, 2,371.07, 2,375.67

The north edge packs 119 pins into 247 um and the south edge 282 pins into 1,477 um, so the chip
needs a routing channel beside both spans for the fan-out. Every port that switches has a buffer of
its own inside the block, so the chip sees one known cell at each pin.

Supply
------

VDD and VSS come in on met5 straps only, 3.2 um wide, which run the whole width of the block and
alternate every 27.2 um. The SRAMs' ``vccd1`` and ``vssd1`` are on the same nets, so the block has
one supply. Inside, the straps meet met4 straps over the standard cells and the SRAMs' met4 supply
bars. Heights are lower edges, from the base's abstract, which the B stepping shares.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 24 22 16

   * - Net
     - Layer
     - Straps
     - Lowest, highest (um)
     - Pitch of the net (um)
     - Width (um)
   * - VSS
     - met5
     - 30
     - 44.64, 1,622.24
     - 54.4
     - 3.2
   * - VDD
     - met5
     - 29
     - 71.84, 1,595.04
     - 54.4
     - 3.2

Each strap is a pin of its net from edge to edge. Since sky130 has no metal above met5, the chip
cannot drop onto the straps from above and must meet their ends at the east and west edges. It can
do that with met5 stubs onto a ring of its own on met4 beside each edge, or with its own met5
straps at the same heights running straight on. Feeding both ends matters, as the next table shows.

IR drop
~~~~~~~

Sign-off computes the block's static drop with every met5 strap as an ideal source, which is how the
chip's grid meets the block, and found 1.16 mV (0.064%) per rail on the workload run, against the
block's limit of 3% (*Joint detector specification*, Power grid). That figure leaves out the straps'
own resistance along x. The chip sees it because it can feed a strap only at its ends, and a strap is
32.4 ohm from end to end (0.0285 ohm per square in the technology LEF, 1,137 squares). The rest of
the table is a hand estimate, not a run. It takes the sign-off's 191.5 mW at 1.80 V, that is 106 mA,
shared evenly by the 29 VDD straps (3.7 mA each), and the same on VSS: fed at both ends with the
current spread evenly, the drop at a strap's middle is I R / 8; with the current all at the middle,
I R / 4; fed at one end, I R / 2.

.. list-table::
   :header-rows: 1
   :widths: 58 42

   * - Case, one instance
     - Drop on each rail
   * - Inside the block, ideal straps (sign-off)
     - 1.16 mV
   * - Along the straps, fed at both ends, current spread evenly
     - 15 mV (estimate)
   * - Along the straps, fed at both ends, current all at the centre column
     - 30 mV (estimate)
   * - Along the straps, fed at one end
     - 59 mV (estimate)

So with both ends fed, the block takes about 16 to 31 mV of each rail's budget in the chip, and the
chip's own drop up to the strap ends comes on top. The three instances draw about 319 mA together
on the workload. The straps' current limit is far off, since one strap end carries about 2 mA and
met5 allows 10.17 mA per um of width (about 32 mA for a strap).

Routing over the block
----------------------

The abstract obstructs li1 to met4 over the whole block right up to the pins, so the chip routes
nothing over the block below met5 and reaches each pin from outside the outline. On met5 the abstract
obstructs only the straps. The chip may therefore route east to west on met5 between them,
but never north to south, which would cut the straps. On the block's met5 grid (3.4 um pitch, the
first track 1.7 um above the block's origin) there are five tracks in each 24 um gap between
straps, 12 below the lowest strap and 10 above the highest, 312 in all. A chip whose met5 grid lies
on the same offset uses exactly these tracks.

The block's extraction saw no metal above its met4 wires except the straps, so a chip wire over the
block adds coupling that neither the block's parasitics nor its models hold. We would keep such
routes to static or slow signals, or time the chip flat with a new extraction. The straps' ends
at the east and west edges belong to the supply joint and need to stay clear of signal routes.

The block needs no placement halo of its own, since its cells and wells keep 15 um or more from its
outline. The room outside it is for the chip: the supply joint along the east and west edges, and the
pin fan-out along the south and north edges.

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other, and every crossing between them is inside the
block behind a two-flop synchronizer. Both run at 40 ns in scan shift. Insertion delay is the mean
clock arrival at the block's registers from sign-off (the flow's clock report agrees within 2 ps),
and pin capacitance is from the ss model of ``make views``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 34 20

   * - Clock
     - Pin
     - Period
     - Insertion at ss, tt, ff (ns)
     - Pin capacitance
   * - ``clk``
     - south, x 1,849.43 um
     - 13.333 ns
     - 6.29, 3.46, 2.29
     - 21.9 fF
   * - ``pclk``
     - north, x 2,274.47 um
     - 20 ns
     - 0.87, 0.50, 0.34
     - 17.5 fF

The constraints assume 0.4 ns of setup and 0.05 ns of hold uncertainty on both clocks. The tree of
``clk`` has 0.88 ns of skew inside the block at ss, and its port registers lie within 0.287 ns of the
mean arrival (sign-off, same layout). That is inside sign-off's limit of 0.5 ns and inside the 0.3 ns
that the flow's clock report allows them.

The chip's tree must see the ``clk`` pin as a sink with the block's insertion behind it. The timing
models carry that insertion, so a chip timed with them gets the windows right. For example, at ss
``smp_data[0]`` may arrive as late as 3.58 ns after the capturing edge of ``clk`` at the pin (a
setup time of -3.58 ns, the worst of its table) and must be held up to 5.32 ns after it, and
``sym_data[0]`` changes 7.41 to 11.42 ns after the pin's edge over the model's slews and loads. A chip
flop that feeds or reads the streams therefore wants its clock about as late as the block's registers
get theirs, some 6.3 ns after the block's pin at ss.

Resets
------

Both resets are asserted asynchronously and released through two flops of their own clock. In scan
mode the synchronizers are bypassed. The minimum lengths come from *Joint detector interface*,
Clocks and resets.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 28

   * - Reset
     - Pin
     - Active
     - Minimum low
     - Clears
   * - ``rst_n``
     - south, x 2,334.27 um
     - low
     - 60 ns
     - the core and a running slot
   * - ``presetn``
     - north, x 2,375.67 um
     - low
     - 20 ns
     - the APB side and ``irq``

The block's constraints bound each reset pin at 6.667 ns to the registers' asynchronous pins and
drop its hold check. The timing models leave out exceptions with ``-to``, so they keep an ordinary
setup and hold check on both pins, and at ss ``rst_n`` shows up to 5.09 ns of hold at the pin. The chip
should not repair that. It should constrain the reset pins as the block does, as asynchronous inputs
with the 6.667 ns bound on assertion and no hold check.

Port budgets
------------

The budgets of the functional mode are in ``constraints/func.sdc``. Each is the time left to the
chip outside the block, counted from the mean clock arrival at the block's registers, so it already
allows for the block's insertion delay. Every minimum is 0 ns. Input pins are driven by a
``sky130_fd_sc_hd__buf_2`` and outputs loaded with 10 fF in the block's own timing, with a slew limit
of 0.75 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 12 21 21

   * - Ports
     - Clock
     - Input delay, max (ns)
     - Output delay, max (ns)
   * - ``smp_*``
     - ``clk``
     - 8.7
     - 8.7
   * - ``est_*``
     - ``clk``
     - 6.0
     - 6.0
   * - ``sym_*``
     - ``clk``
     - 5.3
     - 5.3
   * - ``apb_*``, ``irq``
     - ``pclk``
     - 10.0
     - 10.0
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` (30% of the period)
     - ``clk``
     - 4.0
     - 4.0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 6.0
     - 6.0

For example, a sample beat may reach the pin up to 8.7 ns after the clock edge at the block's
registers, which leaves the block 13.333 - 8.7 - 0.4 = 4.23 ns to its first flop. The models hold
the layout's real delays, which are shorter than the budgets allow. The budgets are the contract,
though, and the block's sign-off holds only within them. In scan shift the data ports keep these
budgets and the scan ports get 12 ns each (``constraints/shift.sdc``).

Test pins
---------

``scan_mode`` is static and ``scan_en`` switches only while the tester holds the clocks. Both are low
in functional mode and high in shift. Each instance has eight chains: chains 0 to 5 on ``clk`` with
2,827 flops each, chain 6 with 2,822, and chain 7 on ``pclk`` with 142 (``scan_chains.txt``; the
spare flops are on the chains). The B stepping uses no spare flop and reconnects no scan link, so
its chains are the base's. The chip's three instances bring 24 chains.

Three instances
---------------

The three instances use the same views, since they are one cell. Each needs its own stream
connections, its own APB select and its own ``irq``. They can share ``clk``, ``pclk``, the resets and
the test pins, provided the chip's tree gives each ``clk`` pin the same arrival. Together they draw
about 575 mW on the workload (three times 191.5 mW, sign-off), of which 271 mW goes to the SRAMs.

Because the B stepping keeps the cell name, all three instances change together when the chip
takes it. A chip that carried both revisions at once would need the B stepping renamed.

Base revision and B stepping
----------------------------

The B stepping floors small factorization pivots and records that it did so (*B stepping*, and
*Joint detector specification*, Spare cells and the B stepping). It is a metal-only
change that uses spare cells that the base layout already holds, so the outline, the pins, the
supply and the abstract's pins stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base revision
     - B stepping
   * - Pivot with ``P[15:8] = 0``
     - used as it is, so whole whitening rows are zeroed. With an interferer 20 dB above the noise
       that costs 13.5 dB.
     - replaced by 256, which brings the same case to 0.28 dB
   * - IRQ_STATUS bit 3, FLOOR
     - reads 0. Its write-one clear and its enable work.
     - set when a valid pivot is floored, cleared by writing one
   * - ID register
     - 0x4A44_0105
     - 0x4A44_0105, so software cannot tell the revisions apart by ID
   * - Views
     - ``build/flow/views``
     - ``build/flow/views_8_bstep``, with the base's outline, pins and straps. Its models read
       +0.77 ns of setup and +0.15 ns of hold at ss (base +0.77, +0.15), and the base's figures at
       tt and ff.
   * - Changed paths at ss (setup, flow's timer)
     - +5.59 ns into the table stage before the change
     - +4.03 ns, through the new nets into ``u_rsqrt.square[9]``
   * - Sign-off
     - SIGNOFF PASS, 34 checks
     - SIGNOFF PASS, 34 checks

``make bstep-report`` measures how ready the base layout is for the change. Setup must keep 3 ns at
ss on the paths that the change touches, and at least three spare groups must lie within 50 um of
the table stage and two beside the FLOOR flop. The run on the base layout met every bar, on the
same extraction as the flow's timing:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Paths, setup and hold slack (ns)
     - ss
     - tt
     - ff
   * - Scaled pivot to the table stage
     - +5.588, +0.634
     - +9.264, +0.281
     - +10.818, +0.152
   * - Into IRQ_STATUS bit 3
     - +8.510, +1.188
     - +10.732, +0.579
     - +11.581, +0.323

Spare groups ``spare_0`` to ``spare_2`` lie 11 to 26 um from the centre of the table stage, with
their flops on a gated ``clk`` leaf, and ``spare_3`` and ``spare_4`` 24 and 10 um from the FLOOR flop,
with their flops on an ungated ``clk`` leaf. Each group has an inverter, a NAND2, a NOR2, an AOI21
and a MUX2 of drive 4, a scan flop and a tie cell. The FLOOR flop lies about 960 um from the table
stage, so the set term's wire crosses that distance. Into the flop the base has 8.5 ns of setup to
spare at ss, which leaves room for that wire.

On the derivative's and the grade's layouts three spare groups lie within 50 um of the table stage
as well, and ``make bstep-report`` met every bar there
(``build/compact/flow/bstep_report.txt`` and ``build/fast/flow/bstep_report.txt`` of the same run).

Compact derivative
------------------

``joint_detector_compact`` is the same design, RTL top ``joint_detector``, laid out in a smaller
outline for the chip that carries three instances. Its views carry the name ``joint_detector_compact``
(GDS top cell, LEF macro and the layout cell that its ``FOREIGN`` names, Liberty cells, netlist
module, SPEF design and each SDC's current design);
``make LEVEL=compact views`` writes them into ``build/compact/flow/views`` and ``make LEVEL=compact
views HANDOFF=build/compact/bstep/8_bstep`` its B stepping's into ``build/compact/flow/views_8_bstep``.
The figures below are from ``make LEVEL=compact integration-figures`` and ``make
integration-figures`` and from the sign-off reports of the derivative and the base in the same run
as above.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Base revision
     - Compact derivative
   * - Outline (LEF), area
     - 3,637.68 x 1,661.92 um, 6,045,533 um2
     - 3,490.48 x 1,517.76 um, 5,297,711 um2 (12.4% less)
   * - Macro arrangement
     - ten SRAMs in three rows, logic in the centre column
     - the same rows and orientations; channels sized from the track budgets (A 80.88 um, B 149.18
       um); the die 147.2 um narrower and 144.16 um lower
   * - Signal pins
     - 401 on met2, 0.14 x 0.485 um, 0.92 um apart at the closest
     - the same pins, sides, layer and sizes
   * - North edge, from x
     - 2,141.99 to 2,388.55 um (119 pins)
     - 1,894.51 to 2,241.35 um
   * - South edge, from x
     - 1,451.99 to 2,928.59 um (282 pins)
     - 1,451.99 to 2,781.39 um
   * - ``est_*``, ``smp_*`` (south)
     - 1,451.99 to 1,541.23; 1,546.75 to 1,942.35 um
     - 1,451.99 to 1,513.63; 1,515.47 to 2,058.27 um
   * - ``apb_*``, ``sym_*`` (north)
     - 2,141.99 to 2,366.47; 2,346.23 to 2,388.55 um
     - 1,894.51 to 2,204.55; 2,187.99 to 2,241.35 um
   * - ``scan_in*``, ``scan_out*`` (south)
     - 2,918.47 to 2,928.59; 1,534.79 to 1,984.67 um
     - 2,771.27 to 2,781.39; 1,505.35 to 1,910.15 um
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode`` (south)
     - 1,849.43; 2,334.27; 2,096.91; 2,374.75 um
     - 1,786.87; 2,222.95; 2,022.39; 2,228.47 um
   * - ``pclk``, ``presetn``, ``irq`` (north)
     - 2,274.47; 2,375.67; 2,371.07 um
     - 2,077.59; 2,229.39; 2,216.51 um
   * - met5 straps, VDD and VSS
     - 29 and 30, 3.2 um wide, 54.4 um pitch
     - 27 and 27, same width and pitch; lowest VSS at 44.64 um, lowest VDD at 71.84 um
   * - ``clk`` pin capacitance, ss
     - 21.9 fF
     - 13.7 fF
   * - ``clk`` insertion at ss (mean, spread), port registers' offset
     - 6.293 ns (5.721 to 6.603), 0.288 ns
     - 4.304 ns (3.986 to 4.593), 0.227 ns
   * - Setup, hold (sign-off, worst corner)
     - +0.775 ns at ss, +0.025 ns at ff
     - +0.626 ns at ss, +0.037 ns at ff
   * - Power, static IR drop
     - 191.5 mW, 0.064%
     - 188.0 mW, 0.061%
   * - ``smp_data[0]`` setup, hold at the pin (ss model)
     - -3.58, 5.32 ns
     - -2.02, 3.43 ns
   * - ``sym_data[0]`` clock to output (ss model)
     - 7.41 to 11.42 ns
     - 5.00 to 8.90 ns

What differs for the chip: the outline and every pin's x position (the pins keep their order, sides,
layer and spacing, so a chip that places both revisions routes to each by its own LEF); the number of
met5 straps and their offsets from the north edge (28.32 um to the top VDD strap, 55.52 um to the top
VSS strap); a clock insertion about 2.0 ns shorter at ss, so a chip that balances its own registers
to the block's port registers uses the derivative's models; and the port windows above, which move
by up to 2.5 ns at ss. The port budgets, modes, clocks and resets are the base's. The derivative has
the same eight scan chains, with 2,821 flops on chain 6 and 143 on chain 7 (``scan_chains.txt``).
The derivative's B stepping is the base's change on the derivative's spares. Its changed paths have
+3.47 ns of setup at ss after the change (the B stepping's timing report,
``build/compact/bstep/reports/8_bstep_timing.rpt``).
Views of the derivative written before commit 3299e26 name ``FOREIGN joint_detector`` in the LEF
while their GDS top cell is ``joint_detector_compact``; a chip-level GDS merge would then look for
the base's cell. ``make LEVEL=compact check-view-names`` now refuses such a LEF.

90 MHz grade
------------

``joint_detector_fast`` is the same design, RTL top ``joint_detector``, closed at 11.111 ns for a chip
whose baseband clock runs at 90 MHz. At five lanes a slot takes 0.88 ms in place of 1.06 ms. It
stands in for the base: its abstract has the base's outline, the base's 401 signal pins with the same
shapes on the same tracks, and the base's supply pins and met5 straps, so a chip floorplan made for
the base takes it unchanged. ``make LEVEL=fast check-view-lef`` holds its LEF to the base's, apart
from the cell name and the obstructions below met5, which differ. Its views carry the name
``joint_detector_fast`` (``make LEVEL=fast views`` writes them into ``build/fast/flow/views``; its B
stepping's into ``build/fast/flow/views_8_bstep``).

The grade's budgets keep each stream's share of the period, since the logic outside the block runs
on the same faster clock:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Constraint
     - Base (13.333 ns)
     - 90 MHz grade (11.111 ns)
   * - Sample stream, both ways (65%)
     - 8.7 ns
     - 7.25 ns
   * - Estimate stream (45%)
     - 6.0 ns
     - 5.0 ns
   * - Symbol stream (40%)
     - 5.3 ns
     - 4.42 ns
   * - APB and ``irq``, ``pclk``
     - 10 ns, 20 ns
     - 10 ns, 20 ns
   * - Scan ports in the functional mode (30%)
     - 4.0 ns on ``clk``, 6.0 ns on ``pclk``
     - 3.333 ns on ``clk``, 6.0 ns on ``pclk``
   * - Scan shift
     - 40 ns, data ports at their functional budgets
     - 40 ns, data ports at the grade's budgets
   * - Crossings and reset pins (half the core period)
     - 6.667 ns
     - 5.556 ns

The figures below are from ``make LEVEL=fast integration-figures`` and ``make integration-figures``
and from the sign-off reports of the grade and the base in the same run as above.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Base revision
     - 90 MHz grade
   * - ``clk`` insertion at ss (mean, spread), port registers' offset
     - 6.293 ns (5.721 to 6.603), 0.288 ns
     - 4.069 ns (3.656 to 4.234), 0.083 ns
   * - ``clk`` insertion at tt and ff (mean)
     - 3.465 ns, 2.286 ns
     - 2.276 ns, 1.523 ns
   * - ``clk`` pin capacitance, ss
     - 21.9 fF
     - 13.0 fF
   * - Setup, hold (sign-off, worst corner)
     - +0.775 ns at ss (13.333 ns), +0.025 ns at ff
     - +0.538 ns at ss (11.111 ns), +0.033 ns at ff
   * - Power, static IR drop
     - 191.5 mW at 75 MHz, 0.064%
     - 216.9 mW at 90 MHz, 0.070%
   * - ``smp_data[0]`` setup, hold at the pin (ss model)
     - -3.58, 5.32 ns
     - -2.16, 3.46 ns
   * - ``sym_data[0]`` clock to output (ss model)
     - 7.41 to 11.42 ns
     - 4.93 to 8.89 ns

What differs for the chip: the ``clk`` period and the stream budgets above, the cell name, and the
timing models, whose windows follow the grade's shorter clock insertion (about 2.2 ns less at ss), so
a chip flop that feeds or reads the streams wants its clock about 4.1 ns after the block's pin at ss
in place of 6.3 ns. Power rises with the clock, by 25 mW. The outline, pins, supply and routing over
the block are the base's. The grade has its own B stepping, built by the same metal-only stage on
its own layout. In the clean run it passed the flow's equivalence check (``make LEVEL=fast
equiv-bstep``) and its whole sign-off, SIGNOFF PASS with 34 checks (setup +0.538 ns at ss at
11.111 ns, hold +0.033 ns at ff). Its changed paths have +1.79 ns of setup at ss after the change
(``build/fast/bstep/reports/8_bstep_timing.rpt``). All six levels passed sign-off in that run.

Chip-level read
---------------

``make chip-read`` (``LEVEL=compact`` for the derivative) writes a top, ``jd_chip_read``, that
instantiates the level's block three times from its LEF pins (``scripts/chip_top.py``; ``clk`` and
``pclk`` shared, every other pin to a top port of its own), and reads it in the place-and-route
tool with the abstract, the cell library and one of the block's timing models
(``flow/chip_read.tcl``). It does so five times, for the functional mode at ss, tt and ff and for the
shift mode at ss and ff. It places the three blocks in one column, 100 um apart, and checks that
each is a ``BLOCK`` macro inside the die without overlap and that timing reaches the same pins of
each instance through the model. The functional read takes the level's own ``clk`` period. For the
shift mode the top has constraints of its own, with both clocks at 40 ns and every instance's
``scan_mode`` held at 1, and the read must also find a check on ``scan_en`` and on each ``scan_in``
bit and an arc from its clock to each ``scan_out`` bit.

``make check-view-pins`` holds the LEF, the five models and both netlists to one pin list with the
same directions and supplies, and ``make check-view-names`` holds each model's cell to the level's
name and its library to the cell, mode and corner. Each check has bad cases that must be refused.
``chip-read-bad`` gives the abstract class ``CORE``, and then the slow shift model another cell
name. ``check-view-pins-bad`` renames a model pin, turns a netlist port and leaves out the fast
shift model. ``check-view-names-bad`` renames the macro, the ``FOREIGN`` cell and the slow shift
model's cell, and gives the fast shift model a library name without the mode.

On the views of all six levels, the three instances placed and timed at ss, tt and ff in the
functional mode and at ss and ff in the shift mode. In each instance 318 of the 320 inputs (319 in
the shift mode) and all 79 outputs have a path through the model. In the shift mode all 8
``scan_in`` bits of each instance have a check (7 on ``clk``, 1 on ``pclk``), all 8 ``scan_out`` bits
an arc from their clock, and ``scan_en`` a check. In the functional mode ``scan_en`` and
``scan_mode`` have no path, since the functional models hold both low, and ``scan_mode`` has none in
either mode. This read is a first check that the views load and link. It routes nothing, and runs no
chip-level timing with real port delays, no IR and no GDS merge.

Estimates
---------

The SRAMs have typical views only (tt, 1.8 V, 25 C). The block's timing at ss and ff therefore uses
the typical view for every SRAM with twice the cell derate (0.90 early, 1.10 late), so the block's own
margins on paths into and out of the SRAMs at ss and ff are estimates. Hold into the SRAMs was the
margin that failed in an earlier sign-off (*Rebuild from a clean checkout and whole sign-off*,
First run, commit 6cb8dca). The models' port arcs go from pins to flops and pass through no SRAM,
so they do not rest on those views.

The SRAMs' power, 90.4 mW of the 191.5 mW per instance, comes from their typical views and the 5 mW a
macro that the specification assumes. The supply currents and the IR drop figures above rest on it.

The parasitics of the views come from the flow's extraction, which uses the same open extractor and
the kit's max, nominal and min rules as sign-off's own. On the base layout the flow's worst setup and
hold equalled sign-off's within 1.7 ps at every corner in both modes (``make timing-correlation`` in
the same run). The models themselves were not compared with sign-off.

Not checked
-----------

The views have been read into a chip-level top only as far as the chip-level read above (link,
placement, timing through the models at zero outside delay); no routing, timing with real port
delays or IR run covers the three instances in a chip. No router has used the met5 tracks that the
abstract leaves open. The drop along the straps is a hand estimate. The B steppings' views have been
read only by the chip-level read, the two view checks and the flow's own timer.
