Release 1.1: both revisions from one run, clock tree by plan
============================================================

``make signoff`` with ``RECORD=1`` in a fresh clone at commit 58c99a8, with an empty build folder, an empty ``HOME``
and eight threads, started at 21:16. The clone was not touched while it ran: synthesis, every stage of the base, the
interface ECO revision, both sign-offs and the project's own checks all ran at that commit. It ended after
158 minutes with ``make signoff exit 0``, the line ``signoff: 9 passed, 0 failed``, and SIGNOFF PASS for both configurations.

Stage times (file time stamps): synthesis 1.2 min, floorplan and grid 0.3 min, placement 3.2 min, reset 1.5 min, tree
4.6 min (trunk, subtrees, ladders and the dangling repair buffers taken out), test-mode hold 0.7 min, global route with
clock matching 8.7 min, repair with a second full global route 15.5 min, detailed route 22.7 min, two ECO rounds with
three sign-off extractions and the GDS 27.5 min: 86 minutes to the base's GDS. The base's sign-off took about 68 minutes, 57 of them
DRC, beside the revision's flow and sign-off.

A run at d292b25 (``runs.rst``), started an hour earlier in its own clone with entry resizes alone in the ECO rounds,
built the same routed base (the stages up to detailed routing have the same inputs) and was stopped once this run's
ECO rounds had passed, after the machine's memory ran out under both runs' sign-offs and ended its sign-off processes.
Its base's sign-off had passed 26 groups, ``structure`` included, before that. Its ECO rounds read 0.444 ns of skew on
the routed base and 0.449 ns after them.

Base
----

Global route and clock matching (``6_1_grt.log``, global-route estimates, late arrivals at the slow corner):

.. code-block:: text

   clock_before: all clock pins, late at the slow corner: 1.774 to 2.188 ns, skew 0.413 ns
   clock_match: kept the state after pass 0, skew 0.310 ns; 70 changes to restore it
   clock_match: 20 unused rungs taken out
   clock_matched: all clock pins, late at the slow corner: 1.742 to 2.054 ns, skew 0.312 ns

The tree is accepted at global route (0.312 ns against the bound of 0.33 ns). Repair added 89 hold buffers and ended
with setup +0.076 ns and hold +0.062 ns on global-route parasitics.

ECO rounds (``6_3_eco_N.log``; arrivals on the sign-off's SPEF of each round's input):

.. code-block:: text

   eco_clock_1: all clock pins, late at the slow corner: 1.813 to 2.257 ns, skew 0.444 ns
   eco: 32 clock changes, 21 ladder nets routed again
   eco: 29 nets over their slew or load limit, each driven by a buf_8
   eco: 89 cells added, 497 nets routed again
   eco_verdict: 13 items miss in build/bte/eco_round_2/report.json
   eco_clock_2: all clock pins, late at the slow corner: 1.791 to 2.222 ns, skew 0.431 ns
   eco: round 2, no clock changes
   eco: 1 nets over their slew or load limit, each driven by a buf_8
   eco: 21 cells added, 45 nets routed again
   eco_verdict: 0 items miss in build/bte/eco_round_3/report.json
   eco: final database from 6_3_eco_2

The first round's matching changed 21 entries (13 moved to another rung, 19 resized one step, each printed as an
``eco_match_1`` line with its subtree's middle and the aim of 1.985 ns) and added two buf_4 rungs at ladder feet
(``clkbuf_rung_tracking_2_5`` and ``clkbuf_rung_training_1_5``). These are the base's named post-route clock
corrections. The round also took the non-default rules off 245 clock nets and routed them again. The skew fell from
0.444 to 0.431 ns, against 0.374 ns when the same rule ran on the working pass's routed base
(``clock_plan_tree.rst``). The latest subtrees after the round hang on ``spine_0``'s rung 1, which the round did not move: ``clkbuf_entry_5`` (64
angle-loop registers behind one clock gate) went from 2.002-2.054 ns to 2.175-2.222 ns and ``clkbuf_entry_3`` from
1.951-2.027 to 2.119-2.194 ns. The round moved ``clkbuf_entry_0`` (the west pass-through stage, 194 registers) from
rung 2 onto that rung, and the rung's net, routed again, then also reached the west stage's entry. The matching counts
a rung's delay as fixed, so a move that lengthens a shared rung net moves its neighbours too, and one pass on the
sign-off's parasitics does not see it. That is what limits the figure.

.. code-block:: text

   PASS  design, size, structure, antenna, equiv, grid, placement, bench, crossings, parasitics, electrical, slack,
         corners, coverage, rtl, routing, power, constrained, clocks, exceptions, sdc, ir, macros, lvs, gatesim,
         mutants, drc, goals
   N/A   lock (no lock folder in a clone), frozen, rebuilt, levels, faults; record (18 figures written)
   SIGNOFF PASS bte: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   scan_shift: PASS
   four_state: PASS
   check_layout: utilization 51.3% 51.0-53.0% PASS
   check_layout: insertion/clk/slow 2.222ns <=3.0ns PASS
   check_layout: skew/clk/slow 0.431ns <=0.6ns PASS
   check_layout: insertion/pclk/slow 1.000ns <=3.0ns PASS
   check_layout: skew/pclk/slow 0.056ns <=0.6ns PASS
   check_layout: insertion/clk/fast 1.006ns <=3.0ns PASS
   check_layout: skew/clk/fast 0.222ns <=0.6ns PASS
   check_layout: 28 items, 0 failed, 0 not run, build/bte/6_final.odb

Setup +0.028 ns (func, slow), hold +0.050 ns (fast), recovery and removal met in every mode and corner, clock-pin slew
88.3 ps, 81,069 placed cells, utilization 51.3%, power 87.3 mW (20.9 mW clock) at the typical corner on the workload,
static drop 0.103% (1.23 mV), DRC 0 and LVS clean with the SRAMs as black boxes. Power and drop are estimates (SRAM
abstracts, typical corner).

Power by group, typical corner, workload (``python3 scripts/power_groups.py build/signoff/bte/power``; estimates):

.. code-block:: text

   group              cells   internal  switching    leakage      total   share
   clock               1874     11.841      9.014      0.002     20.856   23.9%
   sequential          7533     36.921      3.160      0.006     40.087   45.9%
   combinational     264637      6.896     16.938      0.009     23.843   27.3%
   macro                 11      2.512      0.002      0.002      2.515    2.9%
   all               274055     58.168     29.114      0.018     87.301  100.0%

The tree on the final base with the sign-off's SPEF (``CLOCK_REPORT_DB=build/bte/6_final.odb
CLOCK_REPORT_PARASITICS=build/signoff/bte/parasitics openroad -no_init -threads 2 -exit scripts/clock_report_run.tcl``).
Arrivals by region and level are midway between early and late; the skew that the layout check reads is late.

.. code-block:: text

   clock_report: arrivals of clk by region (ns, midway between early and late)
   region                                           pins    slow   mean    max     fast   mean    max
   tracking                                         1987   1.768  1.927  2.067    0.777  0.878  0.950
   spine                                            1428   1.706  1.896  2.116    0.747  0.852  0.958
   training                                         2898   1.762  1.887  1.984    0.806  0.870  0.921
   pilot                                              57   1.870  1.879  1.884    0.813  0.821  0.827
   steering                                           38   1.860  1.881  1.897    0.827  0.842  0.861
   apb                                                 0  no pins of clk
   tap                                                48   1.844  1.847  1.849    0.802  0.805  0.807
   passthrough_west                                  194   1.911  1.941  2.007    0.854  0.867  0.900
   passthrough_east                                  194   1.951  1.977  2.004    0.845  0.858  0.874
   read:angle_loop.state_memory.macro                 64   2.053  2.060  2.066    0.900  0.906  0.911
   read:beam_banks.banks[0].sram.macro                64   1.901  1.908  1.916    0.841  0.847  0.853
   read:beam_banks.banks[1].sram.macro                64   1.911  1.914  1.917    0.848  0.851  0.854
   read:beam_banks.banks[2].sram.macro                64   1.905  1.910  1.916    0.843  0.847  0.853
   read:beam_banks.banks[3].sram.macro                64   1.919  1.923  1.928    0.851  0.855  0.859
   read:capture.capture_a.macro                       48   1.795  1.800  1.804    0.820  0.824  0.826
   read:capture.capture_b.macro                       48   1.915  1.918  1.923    0.822  0.826  0.829
   read:lms.taps_i.macro                              48   1.920  1.924  1.927    0.880  0.882  0.884
   read:lms.taps_q.macro                              48   1.904  1.907  1.911    0.824  0.826  0.828
   read:monopulse.reciprocal_table.macro              16   1.884  1.886  1.889    0.837  0.839  0.840
   read:tap_sender.rounded_taps.macro                 64   2.004  2.008  2.012    0.851  0.856  0.859
   sram                                               11   1.754  1.809  1.861    0.766  0.807  0.832
   all                                              7447   1.706  1.906  2.116    0.747  0.866  0.958

.. code-block:: text

   overall (ns)             pins    min   mean    max   skew
   slow, midway             7447  1.706  1.906  2.116  0.410
   fast, midway             7447  0.747  0.866  0.958  0.212
   slow, late               7447  1.791  2.001  2.222  0.431
   fast, late               7447  0.784  0.909  1.006  0.222
   clock_report: slow late: insertion 2.222 ns, skew 0.431 ns, earliest beat_index[4]$_DFF_P_/CLK, latest angle_loop.angle_held[31]$_DFF_P_/CLK
   clock_report: fast late: insertion 1.006 ns, skew 0.222 ns, earliest beat_index[4]$_DFF_P_/CLK, latest angle_loop.angle_held[31]$_DFF_P_/CLK

.. code-block:: text

   clock_report: arrivals of clk by level, slow corner (ns, midway); a level counts the cells from the port
   level    pins     min   mean    max
   9         663   1.754  1.924  2.066
   10       5034   1.706  1.882  2.116
   11        868   1.806  1.936  2.073
   12        882   1.869  1.998  2.067

.. code-block:: text

   clock_report: tail at the slow corner, mean 1.906 ns: 22 pins above 2.106 ns, 0 above 2.206 ns
   clock_report: clock nets of clk with pins below and above a macro, across its width
     clknet_entry_23                                2 pins   259.5 um  driver clkbuf_entry_23, across monopulse.reciprocal_table
     clknet_1_0__leaf__119469_                      8 pins   643.4 um  driver clkbuf_1_0__f__119469_, across tap_sender.rounded_taps
   clock_report: 2 clock nets of clk cross a macro

The 22 pins of the tail all lie below ``clkbuf_entry_5`` on ``spine_0``'s rung 1 (64 angle-loop registers behind one
clock gate). Cells of the clock networks and, outside them, the buffers and delay cells by origin:

.. code-block:: text

   clock_report: clock-network cells by master
   master                          clk     pclk   area (um2)
   sg13g2_buf_16                   303       12      14288.4
   sg13g2_buf_4                     91        0       1320.9
   sg13g2_buf_8                   1361       18      32526.7
   sg13g2_inv_4                      9        0         98.0
   sg13g2_inv_8                      9        0        163.3
   sg13g2_slgcp_1                   69        2       2190.0
   total                          1842       32      50587.3

.. code-block:: text

   clock_report: clock-network cells by role
   role                            clk     pclk   area (um2)
   SRAM chain                       11        0        259.5
   clock gate                       69        2       2190.0
   fanout copy                      20        0        907.2
   other                            87        0       1888.8
   root buffer                       0        1         45.4
   tree branch                     425        7      15678.2
   tree delay buffer                 0        4        181.4
   tree leaf                      1230       18      29436.8
   total                          1842       32      50587.3

.. code-block:: text

   clock_report: buffers and delay cells outside the clock networks
   origin             cells        input         count   area (um2)
   ECO long net       buffers      elsewhere         9        212.3
   ECO long net       buffers      port net         21        495.3
   hold repair        buffers      elsewhere         1         14.5
   hold repair        buffers      port net         19        159.7
   hold repair        delay cells  elsewhere       957      15627.4
   hold repair        delay cells  port net        283       4621.3
   port buffer        buffers      elsewhere       274       3977.2
   port buffer        buffers      port net        316       4586.8
   reset tree         buffers      elsewhere       333       8763.6
   reset tree         buffers      port net          7        163.3
   resizer repair     buffers      elsewhere      5943      47813.1
   resizer repair     buffers      port net       1385      10298.5
   tap repeater       buffers      elsewhere        96       2264.4
   all                buffers      elsewhere      6656      63045.0
   all                buffers      port net       1748      15703.6
   all                delay cells  elsewhere       957      15627.4
   all                delay cells  port net        283       4621.3
   clock report bte exit 0

Against release 1.0 (``clock_release_1_0.rst``): 1,874 clock-network cells and 50,587 um2 against 4,302 and
99,026 um2, with no padding; hold repair holds 1,260 cells (957 delay cells and 1 buffer elsewhere, 283 delay cells
and 19 buffers on port nets) against 1,576 (284 delay cells and 23 buffers on port nets).

Worst setup paths of func at the slow corner (``make paths``, ``paths_base.rst``): the four worst run between
registers (+0.028 ns, ``lms.ring[57]`` to ``lms.rt_wr_data[46]``, and three more up to +0.223 ns). The fifth, +0.235 ns
from ``soft_in_data[27]`` to ``passthrough.west_data[27]``, passes the port-net delay cell ``hold30306``
(``sg13g2_dlygate4sd3_1``, between the pin and the port buffer; read with ``report_checks -through`` on the same
database and SPEF in a session of its own). The 1.1 target of no port-net hold buffer on the worst setup paths is
therefore missed on that path.

Interface ECO revision
----------------------

.. code-block:: text

   tap_bus: 48 tap outputs, 48 buffers along the old wires removed
   tap_bus: 6 antenna diodes along the old wires removed
   changes: 0 cells added, 54 removed, 0 resized or moved, 48 nets routed again
   changes: 0 cells added, 0 removed, 0 resized or moved, 0 nets routed again
   eco_verdict: 0 items miss in build/bte_eco/eco_round_2/report.json
   eco: final database from 6_3_eco_1
   ports: tap min slack 0.362 ns at the slow corner, tap_data[1]
   ports: pilot min slack 0.689 ns at the slow corner, pilot_in.pin_data[33]$_DFF_P_/D
   PASS  frozen       8 of 8 items passed, 330 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bte_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   scan_shift: PASS
   check_layout: utilization 51.2% 51.0-53.0% PASS
   check_layout: pins 0 0 PASS
   check_layout: insertion/clk/slow 2.221ns <=3.0ns PASS
   check_layout: skew/clk/slow 0.431ns <=0.6ns PASS
   check_layout: insertion/clk/fast 1.006ns <=3.0ns PASS
   check_layout: skew/clk/fast 0.222ns <=0.6ns PASS
   check_layout: 28 items, 0 failed, 0 not run, build/bte_eco/6_final.odb

The revision's tree is the base's, frozen; its ECO round made no change. ``frozen`` passes every item, with 54 cells
removed (the 48 ``tap_wire_*`` buffers and 6 antenna diodes on the old tap wires) and none added, moved or resized,
so ``eco_cell_share_pct`` is 0 against the goal of 4. Setup +0.057 ns and hold +0.050 ns under the revision's
budgets, clock-pin slew 88.3 ps, 81,015 placed cells, power 87.1 mW (20.8 mW clock, an estimate), static drop 0.103%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision
   * - Setup, worst (ns)
     - +0.028
     - +0.057
   * - Hold, worst (ns)
     - +0.050
     - +0.050
   * - Insertion, ``clk``, slow and fast (ns)
     - 2.222 and 1.006
     - 2.221 and 1.006
   * - Skew, ``clk``, slow and fast (ns)
     - 0.431 and 0.222
     - 0.431 and 0.222
   * - Placed cells
     - 81,069
     - 81,015
   * - Utilization
     - 51.3%
     - 51.2%
   * - Power, typical (mW, estimate)
     - 87.3
     - 87.1
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks

After the run
-------------

In the same clone, without another stage being built (the stamps held at ``THREADS=8``):

- ``make views-bte`` and ``make views-bte_eco``, each with the sign-off's parasitics of its revision
  (``VIEW_PARASITICS_bte=build/signoff/bte/parasitics`` and the like), whose reports name each database's hash. For
  both revisions every model read back with the flat block's clock latency, and the clock-to-output of all 322 outputs
  lay within +1.9% of flat at the slow corner and +2.0% at the typical and fast corners. The abstract holds 645 pins,
  643 signal pins on Metal2, Metal3 and Metal5 and the supplies on TopMetal1.
- ``make paths``, written into ``paths_base.rst`` and ``paths_eco.rst`` by ``scripts/paths_rst.py``: base pilot inputs
  +2.673 ns and tap outputs +1.982 ns of setup slack; revision pilot inputs +1.785 ns and tap outputs +2.046 ns under
  its budgets.
- ``make clock-picture`` (``clock_tree_1_1.png``) and the clock report above.

.. code-block:: text

   models: clk insertion, earliest and latest (ns), slow_1p08V_125C 1.615 2.025, typ_1p20V_25C 1.033 1.325, fast_1p32V_m40C 0.714 0.926
   models: tap_valid clock-to-output, late and early (ns), slow_1p08V_125C 2.909 2.846, typ_1p20V_25C 1.873 1.828, fast_1p32V_m40C 1.275 1.253
   (revision)
   models: clk insertion, earliest and latest (ns), slow_1p08V_125C 1.615 2.025, typ_1p20V_25C 1.033 1.325, fast_1p32V_m40C 0.714 0.926
   models: tap_valid clock-to-output, late and early (ns), slow_1p08V_125C 2.318 2.276, typ_1p20V_25C 1.480 1.448, fast_1p32V_m40C 0.997 0.982

Release bars
------------

``signoff run --release`` ran on both configurations in the clone, each with its own ``--out`` and six threads, after
the record had been written (a release compares the figures with ``runs/signoff.csv`` and cannot write them).

.. code-block:: text

   signoff run signoff/bte.toml --release -j 6 --out build/signoff/release_bte
   PASS  drc          3 of 3 items passed, 1046 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1239 s
           note: survivor 98 (control): rtl/bte_sram_256x64.sv:16: beam_banks.banks[0].sram.write stuck at 0 in '~write', in the logic of beam_banks.banks[0].sram.macro
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bte: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/bte_eco.toml --release -j 6 --out build/signoff/release_bte_eco
   PASS  frozen       8 of 8 items passed, 370 s
   PASS  drc          3 of 3 items passed, 1145 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1254 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bte_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Both pass the release bars. At a release the sign-off leaves the kit's extra DRC rules out for a design of over 10,000
cells; those rules ran and passed in the run's own sign-off of each revision. ``lock`` is not applicable in the clone,
which has no lock folder beside it; ``signoff lock`` in the working checkout gave LOCK PASS. Release 1.1 is tagged
``release-1.1`` at 58c99a8.

Not run here: a chip-level flow reading the views, the kit's density rules (the block is delivered without fill), and
the stricter antenna deck of the kit's notes on hardened blocks, which applies to a top that takes the block's GDS.
