Runs
====

One row for each run that reached a stage. Slack is at the slow corner (ss, 1.60 V, 100 C, 5% OCV, 0.4 ns
uncertainty) for setup and at the fast corner for hold. Overflow is the global router's, and DRC counts the
detailed router's markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis, six lanes
     - 5f33ced
     - synthesis
     - -0.31 (estimate)
     -
     -
     -
     -
     - 950,917
     - `01-first-synthesis.rst`
   * - synthesis, five lanes
     - 800852b
     - synthesis
     - -0.28 (estimate)
     -
     -
     -
     -
     - 867,682
     - `01-first-synthesis.rst`
   * - layout, pivot region with the register file
     - 6ac2e7a
     - global route
     - +1.16
     - 0.00
     - +0.03
     - 12
     -
     - 1,237,682
     - `02-first-layout.rst`
   * - layout, pivot unit and interrupt status in the region
     - b83247e
     - detailed route
     - +0.48 (final)
     - 0.00
     - +0.04
     - 3
     - 0
     - 1,218,252
     - `02-first-layout.rst`
   * - layout, port buffers and repair on the global routes
     - 8b5ac6d
     - timing ECO, GDS
     - +0.86
     - 0.00
     - +0.06
     - 2
     - 0
     - 1,215,515
     - `02-first-layout.rst`
   * - first whole sign-off
     - 8b5ac6d
     - sign-off, one slew miss
     - +0.987 (sign-off)
     - 0.00
     - +0.054 (sign-off)
     - 2
     - 0
     - 1,215,515
     - `03-first-signoff.rst`
   * - clean checkout, spare flops on shared leaves
     - 6cb8dca
     - sign-off, one hold miss into an SRAM (-8 ps at tt), stopped in DRC
     - +0.78 (flow)
     - 0.00
     - -0.008 (sign-off, tt)
     - 0
     - 0
     - 1,215,580
     - `04-clean-signoff.rst`
   * - clean checkout, delay cells on SRAM inputs
     - fdf876d
     - sign-off, one npc.2 notch
     - +0.908 (sign-off)
     - 0.00
     - +0.028 (sign-off)
     - 0
     - 0
     - 1,215,990
     - `04-clean-signoff.rst`
   * - ECO moves npc pairs apart, whole sign-off
     - 4586ab9
     - SIGNOFF PASS
     - +0.908 (sign-off)
     - 0.00
     - +0.028 (sign-off)
     - 0
     - 0
     - 1,215,990
     - `04-clean-signoff.rst`
   * - clean checkout, correlated flow and npc padding
     - c1712be
     - SIGNOFF PASS
     - +0.304 (sign-off)
     - 0.00
     - +0.022 (sign-off)
     - 0
     - 0
     - 1,218,176
     - `06-clean-signoff-c1712be.rst`
   * - B stepping, metal-only ECO on the c1712be base, whole sign-off
     - 48e3aca
     - SIGNOFF PASS
     - +0.316 (sign-off)
     - 0.00
     - +0.023 (sign-off)
     -
     - 0
     - 1,218,176
     - `07-bstep-signoff.rst`
   * - release 1.0, clean checkout, base with release bars
     - 9b26ece
     - SIGNOFF PASS (``--release``)
     - +0.304 (sign-off)
     - 0.00
     - +0.022 (sign-off)
     - 0
     - 0
     - 1,218,176
     - `08-release-1.0.rst`
   * - release 1.0, same run, B stepping with release bars
     - 9b26ece
     - SIGNOFF PASS (``--release``)
     - +0.316 (sign-off)
     - 0.00
     - +0.023 (sign-off)
     -
     - 0
     - 1,218,176
     - `08-release-1.0.rst`
   * - compact derivative, outline trials u56, u58, u60, u56m
     - 8abdc52
     - global route
     - +0.64, +0.76, +0.63, +0.61 (flow)
     - 0.00
     - +0.02 to +0.05 (flow)
     - final 4, 42, 88, 9 edges
     -
     -
     - `09-compact-derivative.rst`
   * - compact derivative, u56 outline, working checkout
     - 96d2328
     - SIGNOFF PASS
     - +0.780 (sign-off)
     - 0.00
     - +0.059 (sign-off)
     - 4 edges, one track over
     - 0
     - 1,202,412
     - `09-compact-derivative.rst`
   * - compact derivative's B stepping, working checkout
     - 96d2328
     - sign-off killed for memory after LVS and rtl passed
     - +0.779 (flow)
     - 0.00
     - +0.174 at ss (flow)
     -
     - 0
     - 1,202,412
     - `09-compact-derivative.rst`
   * - compact derivative's B stepping, working checkout, recorded
     - 96d2328
     - SIGNOFF PASS
     - +0.780 (sign-off)
     - 0.00
     - +0.058 (sign-off)
     -
     - 0
     - 1,202,412
     - `09-compact-derivative.rst`
   * - release 1.1 candidate, clean checkout, four levels with release bars
     - 3c0c5af
     - base and B stepping SIGNOFF PASS; derivative and its B stepping FAIL on the record check only
     - +0.304, +0.316, +0.780, +0.780 (sign-off)
     - 0.00
     - +0.022, +0.023, +0.059, +0.058 (sign-off)
     -
     - 0
     - 1,218,176 and 1,202,412
     - `10-release-1.1-candidate.rst`
   * - release 1.1, clean checkout, four levels with release bars
     - 3299e26
     - all four SIGNOFF PASS (30, 31, 30, 31 checks); base and B stepping equal release 1.0's files
     - +0.304, +0.316, +0.780, +0.780 (sign-off)
     - 0.00
     - +0.022, +0.023, +0.059, +0.058 (sign-off)
     -
     - 0
     - 1,218,176 and 1,202,412
     - `11-release-1.1.rst`
   * - 90 MHz grade: release 1.0's base timed at 11.111 ns with sign-off's parasitics
     - 5459b1b
     - path-class table
     - -1.919 (1,192 endpoints)
     - -666.2
     -
     -
     -
     - 1,218,176
     - `12-fast-grade.rst`
   * - 90 MHz grade, synthesis and tree attempts a to final4, working checkout
     - 97cf136 to cc5622d
     - global route; final2 and final4 to sign-off
     - +0.11 to +1.09 at global route (flow)
     - 0.00
     - +0.01 to +0.07 (flow)
     - final 0 to 9 edges
     - 0
     - 873,959 to 907,544 (synthesis)
     - `12-fast-grade.rst`
   * - 90 MHz grade, final5, working checkout
     - 5459b1b
     - sign-off: 29 checks passed, record without rows
     - +0.483 (sign-off)
     - 0.00
     - +0.053 (sign-off)
     - 1 edge, one track over
     - 0
     - 1,215,205
     - `12-fast-grade.rst`
   * - 90 MHz grade's B stepping, working checkout, recorded
     - e1357af
     - SIGNOFF PASS
     - +0.487 (sign-off)
     - 0.00
     - +0.053 (sign-off)
     -
     - 0
     - 1,215,205
     - `12-fast-grade.rst`
   * - 90 MHz grade, final5, working checkout, recorded
     - e1357af
     - SIGNOFF PASS
     - +0.483 (sign-off)
     - 0.00
     - +0.053 (sign-off)
     - 1 edge, one track over
     - 0
     - 1,215,205
     - `12-fast-grade.rst`
   * - release 1.2, clean checkout, six levels with release bars
     - c1a825f
     - all six SIGNOFF PASS (30, 31, 30, 31, 30, 31 checks); base, derivative and their B steppings
       equal release 1.1's files
     - +0.304, +0.316, +0.780, +0.780 at 13.333; +0.483, +0.487 at 11.111 (sign-off)
     - 0.00
     - +0.022, +0.023, +0.059, +0.058, +0.053, +0.053 (sign-off)
     -
     - 0
     - 1,218,176, 1,202,412 and 1,215,205
     - `13-release-1.2.rst`
   * - input level of the fixed-point cases, 16 users, noise 12 to 24 LSB and the cases' level
     - c4aeeda
     - reference model, 200 slots per level, mean within the bounds down to 12 LSB
     -
     -
     -
     -
     -
     -
     - `14-input-level.rst`
   * - stream port mend, all six levels laid out again
     - 8b2120a
     - sign-off of all six levels, SIGNOFF PASS
     - +0.791, +0.841 at 13.333; +0.795 at 11.111 (sign-off)
     - 0.00
     - +0.030, +0.054, +0.006 (sign-off)
     - 4, 7, 0 (limits 5, 8, 10)
     - 0
     - 1,226,670, 1,212,171 and 1,224,710
     - `15-stream-ports.rst`
   * - stream framing mend, clean-checkout ``make signoff`` of all six levels
     - 8fa847b
     - sign-off of all six levels: SIGNOFF PASS on five, the grade's B stepping failed (plan mended at d65ef6b)
     - +0.638, +0.572 at 13.333; +0.507 at 11.111 (sign-off)
     - 0.00
     - +0.036, +0.022, +0.032 (sign-off)
     - 6, 4, 1 (limit 10)
     - 0
     - 1,230,219, 1,221,533 and 1,226,910
     - `16-stream-framing.rst`
   * - split stream mend, clean-checkout ``make signoff`` of all six levels
     - e1d53a2
     - sign-off of all six levels: SIGNOFF PASS on every level
     - +0.775, +0.626 at 13.333; +0.538 at 11.111 (sign-off)
     - 0.00
     - +0.025, +0.037, +0.033 (sign-off)
     - 8, 25, 8 (limit 30)
     - 0
     - 1,236,903, 1,218,142 and 1,227,559
     - `17-split-stream.rst`
