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
   * - rtl check, synthesized netlist
     - 44d24f9
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 539 of 7,689 registers listed
     - rtl_check.rst
   * - rtl check after the RTL fixes
     - 03885c2
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 0 of 7,561 listed
     - rtl_check.rst
   * - placement with fences
     - 448fd1e
     - detailed placement
     - 0.526 (clk)
     - 0.000
     - not timed
     - 
     - 
     - 49.1%
     - place_regions.rst
   * - ECO rounds on the second pass
     - 2a4d8fe
     - ECO, two rounds
     - 0.270
     - 0.000
     - 0.016
     - 
     - 
     - 52.9%
     - eco_rounds.rst
   * - third pass, port buffers per port
     - 58fa0a2
     - global route
     - 0.40 (clk)
     - 0.000
     - 0.079
     - 723
     - 
     - 49.4%
     - global_route_corridor.rst
   * - third pass, larger pass-through fences
     - a8b248b
     - global route
     - 0.534
     - 0.000
     - 0.146
     - 549
     - 
     - 49.4%
     - global_route_corridor.rst
   * - third pass, corridor-end reserves
     - fdb4dbf
     - global route
     - 0.534
     - 0.000
     - 0.146
     - 3,643
     - 
     - 49.4%
     - global_route_corridor.rst
   * - third pass, register slots
     - bfaeb5f
     - global route
     - 0.450
     - 0.000
     - 
     - 659
     - 
     - 
     - global_route_corridor.rst
   * - third pass, port buffers beside their registers (working tree)
     - bfaeb5f
     - global route
     - 
     - 
     - 
     - 20
     - 
     - 
     - global_route_corridor.rst
   * - third pass, port buffers beside their registers
     - dc24ec5
     - global route
     - 0.534
     - 0.000
     - 
     - 140
     - 
     - 49.4%
     - global_route_corridor.rst
   * - third pass, Metal3 reserve 0.35
     - af7498e
     - global route, after repair
     - -0.126
     - -0.228
     - 0.046
     - 0
     - 
     - 
     - global_route_corridor.rst
   * - third pass, closing run (clean checkout)
     - c6def52
     - sign-off
     - 0.003
     - 0.000
     - 0.048
     - 0
     - 0
     - 54.7%
     - third_pass.rst, paths_base.rst
   * - tree stage with clock buffers in their loads' fences
     - 583ff2a
     - global route
     - -1.276 (before repair)
     - -12.535
     - 
     - 0
     - 
     - 
     - third_pass.rst
   * - tree stage with clock buffers in fences only with all their loads
     - ee85346
     - detailed route
     - 
     - 
     - 
     - 0
     - 0
     - 
     - third_pass.rst
   * - tree padding on whole subtrees, buf_8 leaves, test-mode hold at 0.08 ns (B)
     - 14157b7
     - detailed route
     - -1.243 (before the ECO rounds)
     - 
     - -0.188
     - 0
     - 0
     - 52.1%
     - clock_window.rst
   * - repair buffers in every fence, pass-through included
     - 14157b7 (before)
     - global route (stopped, GRT-0116)
     - 
     - 
     - 
     - 42
     - 
     - 
     - clock_window.rst
   * - fourth pass, clean checkout (base)
     - 14157b7
     - sign-off (SIGNOFF PASS)
     - 0.050
     - 0.000
     - 0.038
     - 0
     - 0
     - 52.6%
     - fourth_pass.rst, paths_base.rst
   * - fourth pass, interface ECO revision rebuilt at c87da98
     - c87da98
     - sign-off (SIGNOFF PASS)
     - 0.052
     - 0.000
     - 0.049
     - 0
     - 0
     - 52.6%
     - fourth_pass.rst
   * - release pass, clean checkout (base)
     - 9562e89
     - sign-off (SIGNOFF PASS, and with --release)
     - 0.050
     - 0.000
     - 0.038
     - 0
     - 0
     - 52.6%
     - release_pass.rst, paths_base.rst
   * - release pass, interface ECO revision in the same run
     - 9562e89
     - sign-off (SIGNOFF PASS, and with --release)
     - 0.052
     - 0.000
     - 0.049
     - 0
     - 0
     - 52.6%
     - release_pass.rst, paths_eco.rst
   * - clock tree by plan, tree stage (six builds)
     - 60ca6e4
     - tree
     - 
     - 
     - 
     - 
     - 
     - skew 0.363 ns slow, 0.191 ns fast (midway)
     - clock_plan_tree.rst
   * - clock tree by plan, four builds to global route
     - 60ca6e4 (earlier trees)
     - global route, stopped (GRT-0232)
     - 
     - 
     - -0.72
     - 
     - 
     - 
     - clock_plan_tree.rst
   * - clock tree by plan, fences by bisection, global route
     - 60ca6e4 (with dummy loads)
     - global route
     - +0.060
     - 0
     - +0.023
     - 0
     - 
     - skew 0.452 ns slow, 0.188 ns fast (late); not accepted
     - clock_plan_tree.rst
   * - clock matching at global route, first version (w6)
     - fd243da (earlier script)
     - global route, stopped (STA-2151)
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_plan_tree.rst
   * - clock matching at global route, SRAM lead 0.10 ns, no state kept (w7)
     - fd243da (earlier script)
     - global route, stopped
     - 
     - 
     - 
     - 
     - 
     - skew 0.414 ns before matching, 0.349 ns after (slow, late)
     - clock_plan_tree.rst
   * - clock matching at global route, best state kept (w8)
     - fd243da, f61fa33, 8704655
     - global route
     - -0.027
     - -0.043
     - +0.070
     - 0
     - 
     - skew 0.293 ns slow, 0.160 ns fast, insertion 2.028 ns (late); accepted; 147 hold buffers
     - clock_plan_tree.rst
   * - make signoff RECORD=1, fresh clone, meant as the release run of 1.1
     - 8704655
     - ECO round 2, stopped (DRT-0206 on two trunk nets left open)
     - -0.385
     - -1.149
     - +0.009
     - 
     - 
     - routed skew 0.464 ns slow, 0.214 ns fast before the ECO (late)
     - clock_plan_tree.rst
   * - working pass: the same clone from the ECO stage
     - 670bc13
     - sign-off: SIGNOFF FAIL bte and bte_eco, each on structure alone
     - +0.028
     - 0
     - +0.050
     - 0
     - 
     - skew 0.506 ns slow, 0.213 ns fast, insertion 2.260 ns; clock 20.8 mW of 87.2 mW; 51.3%
     - clock_plan_tree.rst
   * - tree stage with the dangling-buffer fix, on release 1.0's reset-stage database (w9)
     - 3501318
     - tree
     - 
     - 
     - 
     - 
     - 
     - 8 buffers without a driver taken out; no undriven input left
     - clock_plan_tree.rst
   * - ECO matching, round 1, on the working pass's routed base (working run)
     - f5f50cf
     - ECO round 1, sign-off extraction
     - -0.165
     - 
     - +0.022
     - 
     - 
     - skew 0.374 ns slow, 0.193 ns fast (late), against 0.464 and 0.214 before
     - clock_plan_tree.rst
   * - the same, round 2 matching again (working run)
     - f5f50cf
     - ECO round 2, sign-off extraction
     - -0.011
     - 
     - +0.047
     - 
     - 
     - skew 0.385 ns slow, 0.194 ns fast; 19 entries moved again
     - clock_plan_tree.rst
   * - the same, rounds 2 and 3 without matching (working run)
     - 58c99a8
     - ECO round 3, sign-off extraction: electrical, parasitics and slack pass
     - +0.040
     - 0
     - +0.052
     - 
     - 
     - skew 0.374 ns slow, 0.193 ns fast
     - clock_plan_tree.rst
   * - make signoff RECORD=1, fresh clone, entry resizes alone in the ECO rounds; replaced by the run of 58c99a8
     - d292b25
     - sign-off, stopped: 26 groups of the base's sign-off passed (structure included) before memory ran out under two runs' sign-offs
     - 
     - 
     - 
     - 0
     - 
     - routed skew 0.444 ns slow before the ECO rounds, 0.449 ns after
     - release_1_1.rst
   * - release 1.1: make signoff RECORD=1, fresh clone, empty build folder and HOME
     - 58c99a8
     - sign-off: SIGNOFF PASS bte (28) and bte_eco (29), signoff: 9 passed, 0 failed, 158 min
     - +0.028
     - 0
     - +0.050
     - 0
     - 0
     - skew 0.431 ns slow, 0.222 ns fast, insertion 2.222 ns; clock 20.9 mW of 87.3 mW; 51.3% (revision 51.2%)
     - release_1_1.rst
   * - release 1.2: make signoff RECORD=1, fresh clone, empty build folder and HOME, mended RTL
     - d2b4b04
     - sign-off: SIGNOFF PASS bte (28) and bte_eco (29), signoff: 9 passed, 0 failed, 169 min
     - +0.054
     - 0
     - +0.050
     - 0
     - 0
     - skew 0.307 ns at global route, 0.540 ns routed, 0.499 ns slow and 0.208 ns fast final, insertion 2.055 ns; clock 20.1 mW of 86.6 mW; 51.2% (revision 51.2%)
     - release_1_2.rst
