First placement
===============

The first full-size placement (commit 0a80565, ``LAGS`` 12, eight threads) ran synthesis, the floorplan with scan replacement, the power grid, timing-driven global placement, scan stitching, ``repair_design`` and detailed placement. The outline came from the synthesized area at 48%:

.. code-block:: text

   outline: cells 1033597 um2 + macros 827918 um2 at 48% gives a core of 3878156 um2
   outline: die 2438.88 x 1625.40 um (1.500:1), core 2418.72 x 1602.72 um at margins of 10.08 and 11.34 um, 48.0% used
   utilization: cells 1086301 um2, macros 827918 um2, core 3876531 um2, 49.4%
   density: tracking    406536 of    979294 um2,  41.5%
   density: spine       128262 of    322996 um2,  39.7%
   density: training    336450 of    798581 um2,  42.1%

Slow-corner setup after placement was -0.389 ns (TNS -3.641 ns), inside the 5% of the period that this stage allows, but every failing endpoint was one of the APB response bits:

.. code-block:: text

   apb.rsp_rdata[23]$_DFF_PN0_/D (sg13g2_sdfrbp_1)    6.68    7.07   -0.39 (VIOLATED)
   apb.rsp_rdata[2]$_DFF_PN0_/D (sg13g2_sdfrbp_1)     6.75    7.12   -0.36 (VIOLATED)
   apb.rsp_rdata[10]$_DFF_PN0_/D (sg13g2_sdfrbp_1)    6.77    7.06   -0.29 (VIOLATED)

The path started at the held access address, decoded it (about 3 ns of two-input gates, one of them driving a long wire with a 1.07 ns slew), and then went through the register read multiplexer. The register block is spread over the spine, so the decode's wires are long. The fix registers the decode itself as the access is taken, from the request's address, so that the multiplexer starts from flops. This adds 15 flops and no cycle, since the decode was already a cycle behind the request.

.. list-table::
   :header-rows: 1

   * - 
     - Before (0a80565)
     - After (65d2147)
   * - WNS (ns)
     - -0.389
     - 0.000
   * - TNS (ns)
     - -3.641
     - 0.000
   * - Global placement (s)
     - 308
     - 
   * - Placement with repair (s)
     - 378
     - 

Not yet clean: the ``scan_en`` net reaches its 7,500 scan-enable pins unbuffered (a slew of about 200 ns at the slow corner), because repair leaves the net alone under the func case analysis. Shift-mode timing is not reported at this stage. Hold is not judged before the clock tree. The placer's earlier routability-driven mode took 15 of its 19 minutes and was turned off; congestion is left to global routing, which has not been run.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passes on the placed database of each run above. To see it fail, bank R was moved 100 um west in a copy of the placed database (odb ``setLocation``) and the check was run on it with ``CHECK_ODB`` pointing at the copy. It exited 1 with 362 failures, among them ``macro bank_r: not at the east edge of the core`` and 361 cells inside the moved macro's halo. A missing database also exits 1 (``cannot read``).
