Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each row gives the case that failed, its severity, what was changed, and the bench run or flow run that covers it. Rows R1 to R12 come from the first round. Rows S1 to S5 come from a second reading of the plan against the requirements. Rows P1 to P3 were found in the first routed pass. Rows E1 to E5 come from a review of the interface ECO and the base revision's closure against the records of the second full pass. Rows C1 to C5 come from a review of the clock tree rebuild for release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Dwell groups arrive back to back, one boresight block every 320 cycles. Retrains of about 1,080 cycles queue, the third terminal finishes 2,600 cycles after its capture, and blocks are dropped from the tenth on. The requirements give no frame spacing.
     - serious
     - The specification states the frame condition (boresight blocks at least 1,100 cycles apart), keeps eight capture slots for bursts, and counts late retrains and drops. Meeting 2,100 cycles at one block every 320 cycles would need about 13 complex taps a cycle, far beyond the planned size, so it is not taken. The spacing is an open question to the block owner.
     - bench ``workload`` (retrain_cycles), ``burst`` (late and drop counts), ``timing_edges`` (late count at the 2,100-cycle boundary)
   * - R2
     - The ECO tap budget of 4.07 ns leaves 3.1 ns, which a 2.6 ns clock latency at the tap registers would use up.
     - dismissed in part
     - Port budgets count from the mean clock arrival, so insertion delay cancels. What remains is each port register's distance from the mean arrival, so port registers are placed on leaves near the mean.
     - sign-off timing of the ECO revision (slack and clocks)
   * - R3
     - With a queue, the capture of block k+2 writes the macro that retrain k replays. Capture priority stalls the replay for up to 64 cycles, which the cycle count leaves out.
     - moderate
     - The trainer reads ahead. See S5 for the depth.
     - bench ``burst``, assertion in the trainer
   * - R4
     - A reset of one domain alone, after an odd number of accesses, replays the last access (core reset) or performs an access that nobody issued (APB reset).
     - serious
     - Each domain sees the other's reset through its own synchronizer, either reset clears the handshake on both sides, and a pending access ends with PSLVERR.
     - bench ``core_reset``, ``apb_reset``
   * - R5
     - A lost offset dwell leaves three flags set. The next frame's first offset block completes the set with stale estimates, a wrong command is sent, and the clean frame gets none.
     - serious
     - A boresight block, or an offset block whose flag is already set, clears the group first.
     - bench ``lost_dwell``
   * - R6
     - After power-up or a core reset the angle state and working taps hold whatever the SRAMs hold. Gate-level runs from random starts cannot match, and the first commands steer at random.
     - serious
     - The engine resets disabled, and per-terminal valid bits make first use start from zero angle and rate and a unit centre tap.
     - bench ``start_state``; gate-level runs from random and all-ones starts
   * - R7
     - An APB access whose setup phase falls in the first cycle after ``presetn`` rises is lost or hangs.
     - moderate
     - PREADY is low during the APB reset, and the slave starts an access on PSEL in either phase.
     - bench ``core_reset``, ``apb_reset``
   * - R8
     - A tracking channel of about 250 um holds 57% of the logic in 18% of the core, which gives about 90% local density after the tree and repairs, where the four bank read buses converge.
     - serious
     - Channel heights follow the cell area that each channel holds (about 390, 330 and 200 um). The floorplan check holds each channel's density.
     - placement runs in runs/, the floorplan check in CI
   * - R9
     - The angle-state macro near the middle of the spine blocks the only vertical path between the tracking channel and the spine, through the gaps of row N2.
     - moderate
     - The angle-state macro sits at the west end of the spine, under bank U.
     - global-route congestion of the first placed run
   * - R10
     - The core was sized for 52% at the scan netlist, but the tree and repairs add 15 to 20%, so the final layout would read 56 to 57%.
     - moderate
     - 52% binds the final layout (cells without fill and decap, plus macros, over the core), within one point. The first floorplan starts near 48%, and the outline is fixed at RTL freeze from the first routed pass.
     - utilization script on the final layout of both revisions
   * - R11
     - SRAM inputs need up to 1.0 ns of hold at the slow corner against 0.4 ns of register clock-to-output, so every driven SRAM input misses hold by about 0.6 ns.
     - moderate
     - The byte mask is tied high in every wrapper, the SRAM clock pins are clocked up to 0.4 ns early within the skew limit, and the remaining hold is fixed with delay cells, counted in the size.
     - hold at both corners in the first routed sign-off run; the skew script
   * - R12
     - 194 pass-through pins a side at the default spacing on Metal3 span about 186 um, more than the corridor's height.
     - moderate
     - Pass-through pins alternate between Metal3 and Metal5 (about 95 um a side), and the corridor is at least as tall as the pin span.
     - floorplan check of pin sides and the corridor; global-route congestion
   * - S1
     - Reset synchronizers assert asynchronously. When ``presetn`` alone falls just before a ``clk`` edge, core-side handshake flops that feed register enables and SRAM controls change inside the setup window of a running domain. The same holds for ``rst_n`` against ``apb_pready``.
     - serious
     - The other domain's reset reaches the handshake only through a plain two-stage synchronizer of the running domain's clock and acts as a synchronous clear. The toggles cross through three stages, so the clear always arrives no later than a toggle change caused by the same reset.
     - bench ``core_reset``, ``apb_reset``; sign-off crossings
   * - S2
     - The plan does not say what happens to a third command while the beamformer holds ``steer_ready`` low with two commands queued. Waiting would back up the monopulse and lose later steps without a count.
     - moderate
     - The loop always finishes its update. A terminal whose command finds the queue full is marked pending, and its latest stored angles are sent once there is room.
     - bench ``steer_stall``, ``timing_edges`` (a new error on the cycle the queue frees)
   * - S3
     - Terminal 5 loses its L and boresight blocks in frame n. R, U and D stay set, and L of frame n+1 completes a set that mixes two frames. Disabling the engine mid-group leaves the same stale flags.
     - serious
     - The engine keeps one flag group for one terminal. A block of another terminal, a disable, or a timeout of 4,096 cycles clears it.
     - bench ``lost_dwell``
   * - S4
     - A tap resend before a terminal's first retrain sends whatever the rounded-tap memory holds, with good parity.
     - moderate
     - The tap sender checks the terminal's valid bit and sends the unit centre tap when it is clear.
     - bench ``tap_resend``
   * - S5
     - Four words of read-ahead last 64 cycles from the start of a capture burst, so the first read after the burst returns its data one or two cycles late at some phases.
     - moderate
     - The trainer keeps six words read ahead, which covers the burst and the read latency at every phase.
     - bench ``burst`` (all 16 phases), assertion in the trainer
   * - P1
     - In the capture and shift modes ``rst_n`` is a timed input, but the func constraints give it no hold check, so the flow never repairs its removal at the reset synchronizer. The first routed pass missed removal by up to 0.11 ns.
     - moderate
     - A test-mode stage repairs hold on the capture constraints before global routing.
     - sign-off slack in capture and shift
   * - P2
     - The scan clock gate (``sg13g2_slgcp_1``) is weak. Where the tree builder placed a branch's first buffer far from its gate, the gate drove that wire itself, and the branch arrived 0.47 ns later after routing than estimated, which gave 1.01 ns of skew.
     - serious
     - A buf_16 beside each clock gate's output takes the wire to the branch.
     - the skew script on the sign-off's parasitics
   * - P3
     - Global-route estimates put the SRAM output loads 35 to 55% below extraction, so repair left 33 SRAM output pins over their 64 fF limit.
     - moderate
     - The ECO stage repairs on the SPEF of a sign-off extraction of the routed database.
     - sign-off electrical
   * - E1
     - The second pass's latest register sits 0.40 ns above the routed mean clock arrival, and the SRAM clocks were aimed 0.15 ns below a mean from placement estimates with a 0.1 ns tolerance, which gave 0.722 ns of skew. The interface ECO may not touch the clock tree, and the base's timing ECO even upsized SRAM clock drivers.
     - serious
     - Early leaves are padded after the tree, each padding judged on every pin below it, each SRAM chain ends beside its macro and is aimed no more than 0.40 ns ahead of the latest register, and the timing ECO reads the sign-off's parasitics, takes padding out of the routed tail and lifts only drivers more than 0.50 ns below its aim; no clock driver is resized. The base is frozen only with skew at 0.55 ns or less at both corners.
     - the layout check's skew on the base before the ECO starts, and on the ECO revision. Release pass (``runs/release_pass.rst``, 9562e89): 0.528 ns slow and 0.397 ns fast on the base, insertion 2.834 ns; 0.515 and 0.386 ns on the revision
   * - E2
     - The south and east tap pin sites lie about 1,450 um apart, and nothing held the tap sender at the spine's east end. A tap register moved between the sites on its frozen clock leaf would break the clock slew limit and sit far from the mean arrival.
     - serious
     - The 48 tap registers are placed by region at the spine's east end, below the north half of the east edge, and drive the south pins through repeaters in the base. The ECO reroutes and rebuffers those 48 nets and moves no tap register.
     - the ECO revision's frozen check (no tap register moved), sign-off clocks and port budgets on both revisions. Closing run: the tap registers stand in their region (distance 0.0 um), and the base's tap outputs keep their budget (``runs/paths_base.rst``). Release pass (``runs/release_pass.rst``): the revision's frozen check passes with no tap register moved, and clocks and slack pass on both revisions
   * - E3
     - A pass-through output register drove 335 fF and a capture macro's read data 88 fF, so port and read registers lay away from their pins, because the corridor's soft blockage left the spine open along its whole width.
     - serious
     - Placement regions before global placement hold each pass-through stage at its corridor end, each SRAM's read registers in a strip along its pin edge and every other port register at its pin. The layout and placement checks bound each distance.
     - sign-off electrical, and the CI placement check, seen to fail once on a moved register. Release pass: every register within its bound (129.4 um to a port pin, 41.7 um to a macro pin at most), and sign-off electrical passes
   * - E4
     - The ECO would start from a base whose netlist differed from the RTL at 781 registers, and the second pass's database mixed stages run at three commits.
     - serious
     - Unpacked arrays keep their names through synthesis, and the RTL no longer holds constant or duplicate registers (``runs/rtl_check.rst``). The base is rebuilt from one clean checkout at one commit, and the ECO starts only from a database that passes ``rtl``.
     - the ``rtl`` check on the base and on the ECO revision, and the run record naming one commit. Release pass: ``rtl`` passes on the base and on the revision, both built by one ``make signoff`` at commit 9562e89 from an empty build folder (``runs/release_pass.rst``)
   * - E5
     - The revision's tighter budgets stand in the project's own limits file, which binds first for the pilot and tap ports, so the locked entries are not consulted for them.
     - moderate
     - Kept, since the late change's targets are the revision's own. The file holds exactly the requirements' figures (pilot input 3.85 ns, tap output 4.07 ns, modes func, the same driver and load), and the integration notes quote it.
     - ``signoff validate`` on the revision's files, and the revision's sign-off timing
   * - C1
     - With padding banned and subtrees built below a scripted trunk, nothing balances the gated branches, and in shift every gate opens, so the offsets reach the chain links as hold buffers.
     - serious
     - Every gate's net is a subtree of its own, and every subtree hangs on the rung of its group's ladder that matches its own latency, through an entry buffer (``doc/plan.rst``, Clock tree). The rungs and entries are the planned matching cells.
     - The skew at both corners on the tree stage, at global route and on the routed base, and hold in shift at the fast corner. Release 1.1 run at 58c99a8 (``runs/release_1_1.rst``): 0.312 ns at global route (slow, late), 0.444 ns on the routed base before the ECO rounds, and 0.431 ns slow and 0.222 ns fast on the final base with the sign-off's SPEF (layout check); the sign-off's slack check passed in every mode and corner, shift included (hold +0.050 ns), on both revisions. Release 1.2 run at d2b4b04 (``runs/release_1_2.rst``): 0.307 ns at global route, 0.540 ns routed, 0.499 ns slow and 0.208 ns fast on the final base, and slack passed in every mode and corner on both revisions (hold +0.050 ns).
   * - C2
     - A locked goal on total power that the rebuild misses would stand as pending and block the release.
     - serious
     - No power goal in the locked limits. The 1.1 power figures are the project's own targets, taken from the sign-off's power figure and a power report by group (``scripts/power_groups.py``).
     - The sign-off's ``power_mw`` and the power by group for 1.0 (``runs/clock_release_1_0.rst``: 34.9 mW clock of 101.5 mW) and for release 1.1 (``runs/release_1_1.rst``: 20.9 mW clock of 87.3 mW on the base, 87.1 mW on the revision, estimates). Both sign-offs pass with no power goal locked. Release 1.2 (``runs/release_1_2.rst``): 20.1 mW clock of 86.6 mW on the base, 86.4 mW on the revision, estimates.
   * - C3
     - ``make signoff`` builds no views, and the integration notes would give the chip 1.0's clock insertion.
     - serious
     - ``make views`` for both revisions from the release run's databases, and the integration notes renewed for 1.1.
     - ``make views-bte`` and ``make views-bte_eco`` in the clone of the release 1.1 run, with the sign-off's parasitics of each revision (``runs/release_1_1.rst``), and the integration notes' clock table and status renewed from them (:doc:`integration`). The same for the release 1.2 run (``runs/release_1_2.rst``).
   * - C4
     - The layout check failed utilization only above 53%, so a rebuild landing below 51% would pass unreported.
     - serious
     - The layout check fails below 51.0% as well (``scripts/check_layout.tcl``). With every buffer and delay cell removed from release 1.0's final database (``tests/cases/low_utilization.tcl``), it reports 47.7% and fails.
     - The layout check on both revisions' final layouts. Seen to fail on the bad input; in the release 1.1 run it passed at 51.3% (base) and 51.2% (revision) (``runs/release_1_1.rst``). In the release 1.2 run it passed at 51.2% on both (``runs/release_1_2.rst``).
   * - C5
     - The tree is judged at the tree stage and at global route, which read optimistic, and may be frozen only at 0.55 ns or less.
     - serious
     - Acceptance at global route at 0.33 ns or less (0.40 ns less the 0.069 ns measured on release 1.0's pins under no crossing net), named entry moves, resizes and added rungs in the base's first ECO round only, and no revision on a base above 0.55 ns.
     - Skew at global route and after extraction in the record of each pass (``runs/clock_plan_tree.rst``, ``runs/release_1_1.rst``). The first build was judged at global route and not accepted (0.452 ns). In the release 1.1 run the tree was accepted at global route (0.312 ns), read 0.444 ns routed, 0.13 ns above its global-route figure and more than the 0.069 ns offset that the bound assumed, and 0.431 ns after the first ECO round's matching: below 0.55 ns, so the revision was built on it. The ECO rounds' named corrections are 21 entries moved or resized and 2 rungs added, each printed in ``6_3_eco_1.log``. In the release 1.2 run the tree read 0.307 ns at global route and 0.540 ns routed, 0.23 ns above, and 0.499 ns after the first round, which moved or resized 39 entries and took 3 unused rungs out, so the revision was built on it (``runs/release_1_2.rst``).