Second full pass, from a clean checkout
=======================================

The second pass ran ``make signoff`` in a fresh clone with an empty build folder, on the frozen outline (die 2483.52 x 1655.64 um) and with the fixes that the first pass called for: test-mode hold repair before global routing, a buffer at each clock gate's output, buffers for registers far from their clock branch, and the ECO on the sign-off's parasitics. The clone was made at commit 9c802db. It was brought to b2035f3 (the clock-gate buffers) before the tree stage ran, and to 70c3926 (two ECO fixes) before the ECO stage ran, and the results recorded here come from stages run at those commits. Earlier runs of the stages from the tree to detailed routing at 9c802db, and one ECO run at 574eba9 that stopped on a cell overlap, were discarded. Synthesis, floorplan, power grid and placement ran at 9c802db and did not change afterwards. The flow used eight threads and the sign-off twelve.

Stage times: synthesis, floorplan, grid and placement 7 min, tree and repair 2 min, test-mode hold 20 s, global route with repair 12 min, detailed route with two antenna rounds 24 min, ECO (extraction by the sign-off, repair of 33 cells and 67 nets, rerouting) 14 min, sign-off of every group about an hour, most of it DRC.

The sign-off's verdict lines:

.. code-block:: text

   PASS  design, size, structure, bench, antenna, equiv, placement, grid, parasitics, corners, crossings,
         constrained, exceptions, sdc, gatesim, power, macros, coverage, routing, ir, mutants, lvs, drc, goals
   FAIL  clocks       nothing fails under the pending row bte:clocks: remove the row
   OPEN  electrical   slew/func/slow: 15 pins over; worst lms.rt_wr_data[51] D 3.264 ns (at most 2.507)
                      capacitance/func/slow: 25 pins over; worst soft_out_data[24] Q 335.2 fF (at most 300),
                      capture.capture_a.macro/A_DOUT[34] 88.42 fF (at most 64)
   OPEN  slack        recovery/func/slow -0.288 ns, core_reset.second to lms.tap_valid[23] RESET_B,
                      29 of 2296 endpoints; setup and hold met in every mode and corner
   OPEN  rtl          781 of 7650 registers' next states differ from the RTL
   figures: die_area_um2=4.1118e+06 core_area_um2=4.0226e+06 cell_area_um2=1.29e+06 wire_length_um=5.051e+06
            power_mw=97.652 setup_slack_ns=-0.28771 hold_slack_ns=0.046907
   SIGNOFF FAIL bte (not signed off): 24 passed; failed: clocks; open: rtl, slack, electrical
   signoff: 3 passed, 2 failed                        (flow, scan-shift and four-state passed; sign-off and layout failed)

The clocks check itself passed: its only failure was the stale pending row, which is now removed. The lock check had no locked copy to compare with in the clone. DRC passed in 55 minutes, with the note that density was not checked, and static drop was 0.10% on each rail. The setup figure of -0.288 ns is the recovery miss.

The project's own checks on the final database, with the sign-off's SPEF:

.. code-block:: text

   check_layout: utilization 52.6% <=53.0% PASS        1,288,385 um2 of cells, 827,918 um2 of macros
   check_layout: aspect 1.5000 1.5+-0.01 PASS
   check_layout: pins 0 0 PASS
   check_layout: insertion/clk/slow 2.631ns <=3.0ns PASS
   check_layout: skew/clk/slow 0.722ns <=0.6ns FAIL    earliest banks[1] A_CLK, latest capture_b.rdata[45]
   check_layout: skew/clk/fast 0.445ns <=0.6ns PASS
   check_layout: skew/pclk/slow 0.306ns <=0.6ns PASS

Against the first pass:

.. list-table::
   :header-rows: 1

   * - 
     - First pass
     - Second pass
   * - Worst setup (ns)
     - -0.018
     - met
   * - Worst hold and removal (ns)
     - -0.109
     - met
   * - Recovery (ns)
     - met
     - -0.288
   * - Clock pins over 150 ps (typical)
     - 8
     - 0
   * - clk skew, slow corner (ns)
     - 1.011
     - 0.722
   * - clk insertion, slow corner (ns)
     - 2.880
     - 2.631
   * - Utilization
     - 53.8%
     - 52.6%

Causes of what is still open:

- Recovery: electrical repair built the reset net from ``core_reset.second`` as a chain of nine fanout buffers, mostly buf_1 with slews up to 1.5 ns, which takes 6.5 ns to the farthest reset pins on the larger core. The flow repairs setup and hold only. A reset tree of strong buffers is still to be built.
- Electrical: the ECO found 14 slew and 37 load violations and inserted 13 buffers in 52 nets, but it sized the new nets by wire-load models (EST-0027), so the routed result still misses on 15 and 25 pins. A second ECO round on fresh parasitics is still to run. The pass-through output register ``soft_out_data[24]`` drives 335 fF to its pin, so it is not placed at the east edge.
- Skew: the earliest sink is bank 1's SRAM clock pin at 1.909 ns and the latest a capture read register at 2.631 ns (slow corner, extracted). The SRAM clocks are aimed 0.15 ns ahead of the registers' mean from placement estimates (mean 2.148 ns), and the routed mean is 2.231 ns. What sets the register spread after routing has not been read yet.
- The ``rtl`` check is as in the first pass (see ``first_pass.rst``).

The picture in ``layout_routed.png`` is this pass's final database.
