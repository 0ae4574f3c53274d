Runs
====

One row for every run that decided something. Setup slack is at SS with
30 ps of uncertainty and 5% OCV, ideal clocks, from the placer's own timer.
Hold is not timed before the clock tree, and no run has reached routing, so
the hold, routing-overflow and DRC columns are empty. Utilization counts
cells, taps and macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 6 20 12 9 9 7 8 6 23

   * - Run
     - RTL and settings
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - S1
     - 11bc971 snapshot; 24, 28, 32 channels
     - synthesis
     - about -50 (estimate)
     -
     -
     -
     -
     - 99,230 / 110,617 / 117,344 cells
   * - P1
     - before 0d7d374; 32 channels; 300 x 160 um
     - placement
     - -438.6
     - -358.9
     -
     - 0.10 (placer)
     -
     - 73.1%
   * - P2
     - 5709c02 with ingress and assembler edits under way; 348 x 174 um
     - placement
     - -291.4
     - -86.7
     -
     - 0.10 (placer)
     -
     - 55.4%
   * - P3
     - 8087072 with trimmer edits under way; 348 x 174 um
     - placement
     - -150.1
     - -7.8
     -
     - 0.10 (placer)
     -
     - 55.3%
   * - P4
     - 845cffa; 358 x 180 um
     - placement
     - -69.2
     - -0.85
     -
     - 0.10 (placer)
     -
     - 51.9%, 122,358 cells

Runs P2 and P3 read RTL that was being edited and was committed later in a
changed form, so they cannot be repeated exactly. S1 is recorded in
synthesis.rst, and P1 to P4 in placement.rst.
