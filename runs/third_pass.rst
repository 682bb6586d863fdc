Third full pass, from a clean checkout
======================================

The third pass is the closing run of the base revision's current scripts: ``make signoff`` in a fresh clone at commit c6def52, with an empty build folder, an empty ``HOME`` and eight threads, started at 13:38 and ended after 173.6 minutes. Every stage of the base ran at that one commit. It is the first routed database with the fences, the port buffers beside their registers, the reset stage, the padded clock tree and the ECO rounds. It did not sign off.

Stage times (from the logs' time stamps): synthesis 2 min, floorplan and grid 20 s, placement 3 min, reset 30 s, tree 2.5 min, repair 1 min, test-mode hold 40 s, global route with repair 25 min, detailed route with two antenna rounds 20 min, three ECO rounds 64 min (each about 2.5 min of the sign-off's extraction, electrical and slack checks and 17 to 20 min of repair and rerouting), GDS 1 min; the sign-off of every group 53 min, most of it DRC.

ECO rounds
----------

Each round repairs on the sign-off's parasitics of the database before it (``runs/eco_rounds.rst`` has the method). The figures are the sign-off's at the start of each round; the last line is the closing sign-off on the final database.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, func, slow (ns)
     - Hold, worst (ns)
     - Slew misses (slow)
     - Load misses (slow)
     - Cells added by the round
   * - detailed route
     - -0.831 (25 endpoints), ``soft_in_data[118]`` to the west stage
     - -0.203 (126 endpoints, fast)
     - 31, worst 3.33 ns against 2.507
     - 23, worst 490 fF against 300 (``soft_out_data[18]`` Q)
     - 1,464
   * - after round 1
     - -0.892 (17), ``monopulse.win_addr[0]`` to ``apb.rsp_rdata[24]``
     - met
     - 0
     - 7, worst 384 fF (a hold buffer)
     - 1,140
   * - after round 2
     - -0.518 (5), the same path
     - met
     - 3, worst 2.597 ns
     - 1, 301.5 fF
     - 1,006
   * - after round 3 (final)
     - +0.003
     - +0.048 (fast)
     - 1, 0.5959 ns against 0.5952 (``reciprocal_table`` A_DIN[6])
     - 0
     - 

Of the cells that the rounds added, 1,243, 1,124 and 999 were clock buffers: each round put a buf_4 ahead of every leaf more than 0.45 ns ahead of the latest register, and the latest register stood at 2.96 to 3.11 ns on the routed database, far above the tree stage's estimate of 2.58 ns. The rest were hold buffers, the buf_8 at the driver of each net over its limit, and timing repair.

Sign-off
--------

.. code-block:: text

   PASS  design, size, structure, antenna, placement, equiv, crossings, rtl, bench, grid, parasitics, slack,
         corners, coverage, routing, power, exceptions, constrained, sdc, ir, macros, lvs, gatesim, mutants,
         drc, goals
   FAIL  electrical   slew/func/slow_1p08V_125C: 1 pins over; worst monopulse.reciprocal_table.macro/A_DIN[6]
                      0.5959 ns (at most 0.5952)
   FAIL  clocks       slew/func/typ_1p20V_25C: 208.23 ps (at most 150), passthrough.west_data[16]$_DFF_P_/CLK;
                      8 of 7533 pins over
   FAIL  record       cell_area_um2: 1.3733e+06, recorded as 1.29e+06; power_mw: 114.57, recorded as 97.652;
                      setup_slack_ns: 0.002601, recorded as -0.28771; wire_length_um: 5.7956e+06, recorded as 5.051e+06
   SIGNOFF FAIL bte (not signed off): 26 passed; failed: clocks, electrical, record;
                not applicable: lock, frozen, rebuilt, levels, faults
   signoff: 3 passed, 6 failed     (flow, scan-shift and four-state passed; the sign-off, the layout check and the
                                    four revision steps failed)

``rtl`` passed on a layout for the first time (all 7,533 registers), and recovery and removal passed with the reset tree. Setup is met by 2.6 ps and hold by 47.5 ps. DRC passed (0 violations, density not checked, since the block is delivered without fill), LVS passed with the SRAMs as black boxes, and static drop was 0.17% (2.06 mV). Power at the typical corner on the workload is 114.6 mW, of which 46.4 mW is the clock tree. The ``record`` check failed because ``runs/signoff.csv`` still held the second pass's figures; it was renewed from this run's database (``signoff run --only ... --record``, see below).

The project's own checks:

.. code-block:: text

   check_layout: utilization 54.7% <=53.0% FAIL     87,536 cells 1,370,520 um2, 11 macros 827,918 um2
   check_layout: aspect 1.5000 1.5+-0.01 PASS
   check_layout: pins 0 0 PASS                       against doc/pins_base.csv of 8600dda
   check_layout: distance/passthrough_west 122.1um <=200um PASS   (east 129.4, pilot 79.9, steering 77.3,
                                                                   apb 95.0, tap 0.0; read registers 32.5 to 34.2 um)
   check_layout: insertion/clk/slow 3.146ns <=3.0ns FAIL
   check_layout: skew/clk/slow 0.632ns <=0.6ns FAIL  earliest lms.accumulator_q[16], latest capture.cycle_count[0]
   check_layout: insertion/clk/fast 1.581ns <=3.0ns PASS
   check_layout: skew/clk/fast 0.451ns <=0.6ns PASS
   check_layout: skew/pclk/slow 0.239ns, fast 0.094ns PASS
   scan_shift: PASS (eight chains, 1,062 to 1,063 flops on clk, 97 on pclk)
   four_state: PASS

The revision did not build: ``flow/revision/tap_bus.tcl`` removed the base's 96 tap repeaters and port buffers inside ``global_route -start_incremental``, and the router stopped with ``GRT-0703 No segment was found in the routing that connects to the pin position``. The revision's sign-off, scan shift and layout check then failed for want of its database.

Diagnosis
---------

**Clock arrival on the routed tree.** The tree stage estimated clk at 2.099 to 2.581 ns (mean 2.228 ns) from placement parasitics. On the detailed-routed database, before any ECO round, the sign-off's slow SPEF gave 2.10 to 3.11 ns, with 489 register clock pins above 2.6 ns. Two causes were read from the worst clock paths and the cell places:

- Leaf buffers of fenced registers stood far from their registers. Clock buffers join no fence, so legalization pushed the leaves of the west pass-through stage out of its fence: ``clkbuf_leaf_12_clk_regs`` stood at (24, 476) um, below the capture-A macro, and drove registers at y 699 to 721 um; ``clkbuf_leaf_20_clk_regs`` stood at (85, 899) um for registers at y 737 to 752 um. Their registers were 0.5 ns late, and eight of them had 208 ps of clock slew at the typical corner, the ``clocks`` failure. 276 of the 489 late pins sat behind a padding buffer of the tree stage (``clkbuf_pad_*``), placed at its leaf, which then drove the long wire to the displaced leaf (0.51 ns in one buf_4 at 57 fF).
- Upper tree nets cross macro rows. ``clkbuf_6_40__f_clk_regs`` at y 691 um drives leaves at y 162 and 502 um across the capture-B row, and ``clkbuf_2_2_0_clk_regs`` and ``clkbuf_4_*`` stages took 0.33 to 0.49 ns each with their wire; the tree builder clusters by distance and ignores the macros between.

Global-route parasitics (``estimate_parasitics -global_routing`` after a fresh global route of the working build's global-route database, whose stages had the same inputs as this run's) showed the tail at 2.86 to 2.89 ns on the west stage, against 3.05 to 3.11 ns extracted: the tail can be judged at global route, with an optimistic offset of about 0.2 ns.

**The ECO's clock aim.** Each round delayed every leaf more than 0.45 ns ahead of the latest register by a buf_4 (about 0.1 ns each). With the latest register at 3.1 ns, about a thousand leaves qualified in every round, and the three rounds added 3,366 clock buffers: utilization rose from 49.4% at placement to 54.7% (limit 53%), clock power is 40% of the total, and insertion reached 3.146 ns. The skew fell from about 1.0 ns to 0.632 ns, which still misses. The aim was written for a tree whose latest register sits near the mean, as on the second pass; it lifts the whole tree towards an outlier instead of bringing the outlier down.

**Input paths of the pass-through.** The worst setup path of the first round ran from ``soft_in_data[118]`` through a hold buffer on the port net (``hold31147``, a dlygate4sd3_1 at 2.37 ns with 321 fF) to the port buffer beside the register. Hold buffers, like clock buffers, join no fence, so those of the pass-through inputs were legalized up to 200 um away, and their long wires were the load misses of the first round (``soft_out_data[18]`` Q at 490 fF drove a hold buffer 240 um away). The rounds cleared them, at the cost of cells.

The interface ECO revision on this base
---------------------------------------

After 8840c4e the same clone was brought to that commit with ``git pull``, which changed only the revision's scripts, so ``make revision`` rebuilt the revision alone from the closing run's final database (its base stages' stamps were unchanged). It took 64 minutes:

- Tap stage: 96 buffers removed on the 48 tap outputs (the buf_8 repeaters beside the tap registers and the repair buffers along the old route to the south pins), tap pins placed in the north half of the east edge from ``doc/pins_eco.csv``, 33 s.
- Detailed route: 2,197 s, ending with 86 violations after 64 iterations, mostly shorts between ``tap_data[25]`` and the supply straps over the capture-B macro on Metal5. The three ECO rounds of the revision left 37, 13 and 33.
- ECO rounds on the revision's own sign-off configuration: slack passed in every round with the revision's budgets (pilot input 3.85 ns, tap output 4.07 ns); electrical failed on ``port_buffers`` (48, then 47 tap pins driven straight from their registers) and in round 2 on one load (``tap_data[25]`` Q, 347 fF). The rounds added 6 cells in all, and no clock cell.
- On the second round's database, ``signoff run signoff/bte_eco.toml --only frozen,rtl,equiv,goals``: ``equiv`` and ``rtl`` passed (the revision's netlist equals the base's and the frozen RTL); ``frozen`` passed ports, logic, clock tree, pins and pin order (the 48 tap pins under its ``except``) and outline with 0 changes each, and failed ``placement`` on the 96 removed buffers (``tap_repeater20097 (removed)`` and 95 more). Its figures were 10 cells added, 96 removed, none resized or moved and 1,794 nets rerouted, so the cells added and moved are about 0.01% of the base's, against 4%; the ``goals`` check that computes the share could not be judged in a partial run.

The revision's full sign-off (``signoff run signoff/bte_eco.toml``) on its final database, in the same clone:

.. code-block:: text

   PASS  design, size, structure, placement, bench, grid, antenna, equiv, parasitics, slack, corners, crossings,
         coverage, rtl, constrained, exceptions, sdc, macros, power, gatesim, mutants, ir
   FAIL  electrical   port_buffers: 47 ports meet logic with no buffer or pad between: tap_data[0], ...
   FAIL  clocks       slew/func/typ_1p20V_25C: 208.24 ps (at most 150), passthrough.west_data[16]$_DFF_P_/CLK;
                      8 of 7533 pins over
   FAIL  frozen       placement: 96 changes: tap_repeater20097 (removed), ... and 91 more
   FAIL  routing      rules/Short/Metal4: 4 (VSS and tap_valid at 2214.240 638.400 um, ...);
                      rules/Short/Metal5: 5 (VDD and tap_valid at 2092.400 615.020 um, ...)
   FAIL  lvs          shorts: VDD with VSS with tap_valid [tap_valid$_DFF_PN0_/Q (2393.76, 871.29)]
   (drc, goals and record had not finished when this record was written, and their results were not read)

``tap_valid`` runs from its register at the spine's east end south over the capture-B macro, where it meets the macro grid's Metal5 straps; the router left the shorts after 64 iterations and three ECO rounds. Why the net goes south was not read.

6d0ac5b keeps the repeaters beside the tap registers, which then drive the new pins, and removes only the 48 buffers along the old wires. Run alone on the closing run's base, that tap stage gives every tap pin a buffer in the tap fence and +0.119 ns of tap slack at the slow corner before routing. The frozen check will still count the 48 removed buffers, which need an ``except`` with a stable name, and the revision's routing near capture B was not changed.

What changed after this run
---------------------------

- 8840c4e: the revision destroys the wires of the tap repeaters' nets and removes the repeaters before the incremental route starts (see above for its run).
- 6d0ac5b: the revision keeps the repeaters in the tap fence.
- 583ff2a: the tree stage now adds every clock buffer whose loads lie mostly in one fence to that fence (273 buffers on this netlist), so that legalization keeps leaves beside their registers. Run from the reset stage in the working build, global routing then ended without overflow in 887 s (155 s before, since it took more of the 100 congestion iterations), with a slow-corner setup WNS of -1.276 ns before repair against -1.833 ns. Detailed routing of that database in the working build ended clean (19,441 violations in the first pass, 0 after the tenth). On the sign-off's extraction of it (slow corner, before any ECO round), against the closing run's routed database:

  .. list-table::
     :header-rows: 1

     * - Register and SRAM clock pins on clk
       - closing run (c6def52)
       - clock buffers in fences by majority (583ff2a)
       - clock buffers in fences only with all their loads (ee85346)
     * - 2.6 to 2.9 ns
       - 376
       - 367
       - 283
     * - 2.9 ns and later
       - 116
       - 18
       - 6
     * - latest
       - 3.109 ns, west stage (``passthrough.west_data[26]``)
       - 3.214 ns, east stage (``soft_out_data[105]``)
       - 3.037 ns (``lms.taps_q.macro`` A_CLK); latest register 2.990 ns (``regs.tap_win_rdata[27]``)

  The west stage left the tail, but the majority rule let ``clkbuf_6_41__f_clk_regs``, an upper buffer with most of its loads in the read strip below capture B, join that strip while it also drove leaves above the macro, and eleven east-stage registers behind it arrived at 3.20 to 3.21 ns. ee85346 asks for all loads in the fence instead of most (160 buffers join). Run the same way from the tree stage, its detailed route ended clean and its routed tail before any ECO round is in the last column: the pass-through stages left the tail, and what remains late is the trainer's Q taps SRAM and the read registers of the rounded-tap macro, behind upper tree nets that cross macro rows. None of these databases went through the ECO rounds or a sign-off.

Not done
--------

- The ECO's clock aim is unchanged: it should aim at a target below the routed outliers and shorten the late branches (or not pad at all where the tree stage's fix removes the outliers), which needs a routed run to judge.
- The hold and repair buffers of fenced registers still join no fence.
- The upper tree nets across macro rows were not changed.
- No database of this pass passed the layout check's utilization, insertion or skew items, the sign-off's ``clocks`` item, or the one slew item of ``electrical``.
