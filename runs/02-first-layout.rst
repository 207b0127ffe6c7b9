First layout of the full netlist to GDS
=======================================

The five-lane netlist (84,566 cells, 19,370 flops, 871,721 um2 of standard cells from ``make synth``)
was taken from the floorplan to the timing ECO's GDS. Four runs decided something. Their databases were
kept side by side, and each started again at the stage whose inputs changed.

Pivot region against the global route
-------------------------------------

Placement met timing at once (setup +0.71 ns, hold +0.15 ns), but the first complete global route left
12 gcell edges one track over the adjusted capacity, every one of them in the gcell column at
x = 2,346 um. That is the east edge of the placement region that held the reciprocal square root and
the whole register file::

    violation type: Horizontal congestion
        srcs: ... net:clknet_0_u_regs__0015_ ... net:u_regs._0265_
        comment: capacity:18 usage:19 congestion:1
        bbox = (2346.0000, 455.4000) - (2352.9000, 462.3000) on Layer -

The register file's settings go to units all over the east half of the column, so its cells piled
up against the region's edge, and the wires leaving them crossed the edge in one gcell column. A region
a fifth larger (density 0.28 in place of 0.35) only moved the wall: 36 edges, now at x = 2,366 um.
The region exists so that the B stepping's flag sits beside the pivot floor, and only the interrupt
status register carries that flag. With the pivot unit and that register alone in the region (2,192
cells, a 236 um square), three edges were left, at a met4 strap column in the block-Cholesky unit's
selection logic and at the south-west corner of the symbol memory.

Placement with ``-routability_driven`` was identical cell for cell, since the placer's own congestion
estimate never reached its threshold. Wider cell spreading around the last edges (reach 14 um, two sites)
still left three. The router reports those edges as over the adjusted capacity with no edge short of
physical tracks (``GRT-9038 Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks``), and the
detailed route of that database ran with no violation in 16 s. The route stage therefore accepts up to
three such edges.

Slews on the routed wires
-------------------------

That first detailed route ended with 645 pins over the 0.75 ns slew limit after extraction, the worst
on ``scan_mode`` (2.8 ns across the die to the three reset bypass muxes) and on weak gates driving a
buffer that placement had put far away. The placement stages had seen none of them, and the global
route stage repaired only timing. A ``repair_design`` on the global routes, tried on the saved
database, cleared all 711 (336 cells resized, 646 buffers). It is now part of the global route stage,
and every port except the clocks and ``scan_mode`` gets a buffer at placement (319 inputs, 79 outputs),
so the chip sees one known cell at each port.

The timing ECO
--------------

The ECO stage failed twice in legalization (DPL-0036). With a hold margin of 0.05 ns the repair put
1,796 delay cells in for the ends under that margin, and they found no free site. At zero margin there
were 31 new cells, and still none fitted, because the decap cells fill every gap and are core cells,
which ``remove_fillers`` keeps. The ECO now takes the decaps out with the fill, repairs hold toward zero
with the same margin just under zero as the global route (at zero the repair pads 495 ends that meet
narrowly), and ends the tie cells' padding before refilling, which had failed the placement check with
283 padding faults.

Worst path at placement
-----------------------

The worst core path after placement with timing repair is a lane multiplier's partial-product adder, a
ripple of eleven full adders from the operand register into ``u_cmul``'s upper sum, with 1.14 ns left
at the slow corner and ideal clocks (``reports/3_setup_clk.rpt``)::

    Startpoint: u_lanes.g_lane[1].u_lane.s3_b_im[7]$_DFF_P_
    Endpoint: u_lanes.g_lane[1].u_lane.u_cmul.ri_hi[16]$_DFF_P_
       0.89    2.92 v u_lanes.g_lane[1].u_lane._15547_/COUT (sky130_fd_sc_hd__fa_2)
       ...
       0.79   11.07 v u_lanes.g_lane[1].u_lane._15635_/COUT (sky130_fd_sc_hd__fa_2)
              11.32   data arrival time
              12.45   data required time
               1.14   slack (MET)

The APB clock has 8.32 ns left on its worst path. The stages that the B stepping touches keep at
least 3.92 ns (the scan enable of ``u_rsqrt.square[13]``) and 5.45 ns on the pivot's own data path,
above the 3 ns that the specification reserves (``reports/3_bstep.rpt``).

Results
-------

.. list-table:: Slow-corner setup and fast-corner hold by stage, run at commit 8b5ac6d
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflowing edges
     - Router violations
   * - placement
     - +1.14
     - +0.15
     -
     -
   * - clock tree
     - +1.10
     - +0.07
     -
     -
   * - global route
     - +0.73
     - +0.05
     - 2
     -
   * - final, extracted
     - +0.86
     - +0.06
     -
     - 0
   * - timing ECO, extracted
     - +0.86
     - +0.06
     -
     - 0

.. list-table:: Before and after, at the global route
   :header-rows: 1

   * - Run
     - Region
     - Overflowing edges
     - Slew misses after the route
   * - first
     - pivot unit and register file, 346 um
     - 12
     - not routed
   * - region a fifth larger
     - the same, 387 um
     - 36
     - not routed
   * - pivot unit and interrupt status
     - 236 um
     - 3
     - 645
   * - with port buffers and repair on the global routes
     - 236 um
     - 2
     - 40, mended by the ECO

The ECO stage resized 9 cells, added 22 buffers for slew and no delay cell, and routed 73 nets again.
Antenna checks found no violation after the route or after the ECO. The project's clock report on the
ECO database gives an insertion delay of 4.89 to 5.51 ns on ``clk`` at the slow corner (skew 0.62 ns
over 19,662 sinks) and 0.83 ns on ``pclk``. The worst port register lies 0.148 ns from the mean arrival,
against a bound of 0.300 ns.

The first congestion map is ``doc/images/congestion_first_route.png`` and the routed layout
``doc/images/layout.png``, both drawn by ``make doc-images`` from the run at commit 8b5ac6d. Sign-off
timing with its own extraction is in the first sign-off record.
