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
