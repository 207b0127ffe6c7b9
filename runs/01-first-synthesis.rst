First synthesis of the whole block and the lane count
======================================================

The first synthesis of the complete RTL (all units connected, six lanes, the project's script with kept
registers and same polarity, slow corner) gave 92,181 cells, 20,665 of them flops, and 950,917 um2 of
standard cells. The plan had estimated about 37,000. Its estimate of the layout missed the core clock by
0.31 ns on a lane path (``s1_mode`` into the scaled operand, since registered earlier).

.. list-table:: Cells by unit, six lanes
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - each lane (six)
     - 9,219
     - 1,579
   * - whitening unit
     - 6,554
     - 2,102
   * - covariance unit
     - 6,352
     - 1,649
   * - block-Cholesky unit
     - 5,685
     - 1,598
   * - window
     - 5,066
     - 1,628
   * - system-matrix unit
     - 4,112
     - 1,260
   * - reciprocal square root
     - 2,228
     - 202
   * - sample interface
     - 1,217
     - 589
   * - register file
     - 1,192
     - 569

The lanes are 60% of the cells. Each carries a 12 x 12 complex multiplier in two stages, a code combiner
of sixteen rotated samples per part, an accumulator file of 32-bit complex entries, the scaling path of the
reciprocal and a rounding read path. The plan's rule chooses the lane count between 5 and 6, nearest
37,000 cells, so the top now has five lanes. Function was neither padded nor cut.

.. list-table:: Before and after
   :header-rows: 1

   * - Lanes
     - Cells
     - Flops
     - Standard-cell area
     - Slot cycles (bench)
     - Scaled to six lanes
   * - 6
     - 92,181
     - 20,665
     - 950,917 um2
     - 67,510
     - 67,510
   * - 5
     - 84,121
     - 19,370
     - 867,682 um2
     - 79,136
     - 65,947

At five lanes each lane holds eight accumulator entries (one for each of the eight user rounds), which
makes a lane 9,740 cells. The count stays 2.3 times the planned figure. The locked size limit (74,000
cells, with 1.5 times that allowed for the synthesized netlist) passes it, but the statement of work's
37,000 does not, and this stands as an open item. The outline grows with the area, as the floorplan
section of the specification derives.

The figures come from ``make synth`` at commits 5f33ced (six lanes) and 800852b (five lanes), and from the
bench's workload run.
