Runs
====

One row for each run that decided something. Slacks are at the slow corner with 5% derates and 0.22 ns uncertainty: up to placement with ideal clocks and placement parasitics from the stage's own report, after the tree with propagated clocks, and for a full pass the sign-off's worst over every mode and corner with extracted parasitics. Hold is the worst over both corners. Overflow and DRC are blank until routing. Area is standard cells (scan flops and repair buffers included) plus macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - synthesis, LAGS 16
     - eaf1b06
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 64,654 cells, 0.945 mm2
     - synthesis_size.rst
   * - synthesis, LAGS 12
     - be2032d
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 62,094 cells, 0.909 mm2
     - synthesis_size.rst
   * - first placement
     - 0a80565
     - detailed placement
     - -0.389
     - -3.641
     - not timed
     - 
     - 
     - 49.4%
     - place_first.rst
   * - decode registered
     - 65d2147
     - detailed placement
     - 0.000
     - 0.000
     - not timed
     - 
     - 
     - 49.4%
     - place_first.rst
   * - strap pitch 37.8 um
     - b36a0d5
     - detailed placement
     - +0.287
     - 0.000
     - not timed
     - 
     - 
     - 49.4%
     - place_repair.rst
   * - ties split, scan_en buffered
     - see place_repair.rst
     - detailed placement
     - +0.287
     - 0.000
     - not timed
     - 
     - 
     - 51.0%
     - place_repair.rst
   * - clock tree, first pass
     - fd5ce31
     - timing repair after the tree
     - +0.197
     - 0.000
     - +0.076
     - 
     - 
     - 
     - clock_tree.rst
   * - global route, first pass
     - 8c4347f
     - global route with repair
     - +0.105
     - 0.000
     - +0.020
     - 0
     - 
     - 
     - first_pass.rst
   * - first full pass
     - 8fd002f
     - sign-off, every group
     - -0.018
     - -0.018
     - -0.109
     - 0
     - 0 router, 0 deck
     - 53.8%
     - first_pass.rst
   * - second full pass, clean checkout
     - 9c802db to 70c3926
     - sign-off, every group
     - met
     - 0.000
     - met
     - 0
     - 0 router
     - 52.6%
     - second_pass.rst
