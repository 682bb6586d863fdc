First full pass
===============

The first pass took the trial netlist (``LAGS`` 12) through the clock tree, timing repair, global and detailed routing, fill and GDS on the placement outline (die 2438.88 x 1625.40 um), and then through ``signoff run signoff/bte.toml --record`` with every group. The flow scripts are those of commit 8fd002f, run with eight threads from an empty build folder, and the sign-off ran with twelve. The ECO stage passed the routed database unchanged, because it had no sign-off parasitics yet.

Stage times and results:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 1 min
     - 61,925 cells as the sign-off counts them
   * - Placement with repair
     - 4.7 min
     - WNS +0.287 ns with ideal clocks
   * - Clock tree and repair
     - 2 min
     - WNS +0.193 ns, hold +0.081 ns (placement parasitics)
   * - Global route with repair and antennas
     - 12.7 min
     - no overflow; WNS +0.106 ns, hold +0.092 ns slow and -0.024 ns fast (one endpoint)
   * - Detailed route with two antenna rounds
     - 18 min
     - 0 router violations, 0 antenna violations
   * - Sign-off, every group
     - 51 min
     - DRC alone 51 min

The sign-off's verdict lines, with the rows of the pending list left out:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    8 of 8 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   PASS  goals        5 of 5 items passed
   OPEN  structure    unread_input: apb_paddr[0], apb_paddr[1]
   OPEN  electrical   slew: 2 SRAM input pins over, worst banks[2] A_REN 0.676 ns (at most 0.595)
                      capacitance: 33 SRAM output pins over, worst capture_b A_DOUT[12] 99.3 fF (at most 64)
   OPEN  slack        setup/func/slow -0.018 ns, lms.ring[55] to lms.rt_wr_data[43], 1 of 15,838 endpoints
                      hold/func/fast -0.049 ns, pil_data[29] to pilot_in.pin_data[29], 10 endpoints
                      removal/capture/fast -0.109 ns, rst_n to core_reset.first, 2 endpoints
   OPEN  clocks       slew/func/typ 249.1 ps (at most 150), lms.taps_q.rdata[23] CLK, 8 of 7,534 pins
   OPEN  rtl          781 of 7,650 registers' next states differ from the RTL
   figures: power_mw=95.617 cell_area_um2=1.2591e+06 core_area_um2=3.8765e+06 wire_length_um=4.9832e+06
            setup_slack_ns=-0.018396 hold_slack_ns=-0.10904

Equivalence of the synthesized and final netlists, gate-level runs of all twelve bench runs on both netlists, placement, macros, the grid, routing, antennas, power, IR drop, DRC, LVS, corners and parasitics passed. Static IR drop at the workload's activity was 0.13% on VDD and 0.09% on VSS. The DRC note says that density was not checked.

The project's own checks on the final database, with the sign-off's SPEF:

.. code-block:: text

   scan_shift: PASS                                    chains 0 to 6 hold 1,062 to 1,063 flops, chain 7 97
   four_state: PASS
   check_layout: utilization 53.8% <=53.0% FAIL
   check_layout: insertion/clk/slow 2.880ns <=3.0ns PASS
   check_layout: skew/clk/slow 1.011ns <=0.6ns FAIL    earliest lms.ring[20], latest angle_loop.error_elevation[15]
   check_layout: skew/clk/fast 0.446ns <=0.6ns PASS
   check_layout: skew/pclk/slow 0.089ns <=0.6ns PASS

Causes, as read from the reports:

- The reset's removal misses only in capture and shift, where ``rst_n`` is a timed input. The func constraints give it no hold check, so the flow never repaired it. A test-mode hold stage now runs before global routing.
- The remaining setup and hold misses, and the SRAM pin slews and loads, come from the difference between global-route estimates and extraction (the SRAM output loads were 35 to 55% above the estimate). The ECO stage now repairs on the SPEF of a sign-off extraction of the routed database. A trial on this database added 58 cells, rerouted 115 nets and ended with no router violation.
- The clock slew misses are registers that the tree builder hung straight on a branch net up to 470 um from its buffer. The tree stage now gives such registers a buffer beside them.
- The clock skew comes from the angle loop's 64 error and gain registers behind one clock gate. The gate (sg13g2_slgcp_1, the only scan clock gate) drives 0.12 pF of wire to its branch's first buffer, with a slew of 0.77 ns and 0.61 ns of delay, and the routed leaf nets lie on Metal2 and Metal3 rather than on the Metal4 and Metal5 assumed by the estimate. A buffer at each clock gate's output, placed before the tree is built, is the next change to the tree.
- The ``rtl`` check lists 325 registers as different and 456 as unmatched, in the monopulse divider and products and in the trainer's update terms, and 131 RTL registers without a partner, which synthesis merged. The synthesized and final netlists are equivalent, and every bench run passes on both from random and all-ones starts, so the difference lies between the RTL as the check reads it and the synthesized netlist. Its cause has not been found.
- Utilization was 53.8% (1,259,110 um2 of cells and 827,918 um2 of macros over 3,876,531 um2), so the outline was enlarged at RTL freeze to a core of 2463.36 x 1632.96 um, which puts this area at 51.9%.

The picture of this pass is not kept. The record of the figures is ``runs/signoff.csv``.
