Implementation plan
===================

The beam-tracking and equalizer-training engine (top module ``bte``) tracks up to 32 terminals of an E-band point-to-multipoint hub radio and retrains their equalizer taps. It is one flat block in IHP SG13G2 with a 135 MHz core clock, about 62,000 standard cells at ``LAGS`` 12 and 11 single-port SRAM macros. Its ports, registers and arithmetic are specified in :doc:`interface`. This chapter gives the structure, the clocking, the budgets and the floorplan.

Data flow
---------

Pilot blocks enter at the north edge. The pilot input frames them into blocks of 64 beats, and the correlator turns each offset block into a channel estimate of ``LAGS`` lags (12 as built) that it writes to the beam bank of its beam. When a terminal's four offset estimates are complete, the monopulse unit reads the left and right banks, then the up and down banks, and forms the azimuth and elevation errors through the reciprocal table. The angle loop updates the terminal's angle and rate and issues a steering command at the north edge.

Each boresight block is captured into one of eight slots of the two capture memories. The LMS trainer replays it against the terminal's working taps, writes the new taps back, and the tap sender sends the rounded taps on the tap update bus at the south edge.

The soft-symbol bus crosses the block from west to east through two register stages and touches nothing else.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Pass-through
     - ``bte_passthrough``
     - Two register stages, one at the west pins and one at the east pins
   * - Pilot input
     - ``bte_pilot_in``
     - Pin registers, block framing, pattern signs for each beat
   * - Correlator
     - ``bte_correlator``
     - ``LAGS`` complex accumulators fed two symbols a cycle, bank writer. Each lag pair keeps its sums until its first beat of the next block, which replaces a separate hold bank (about 500 flops at 12 lags)
   * - Beam banks
     - ``bte_beam_banks``
     - Four 256x64 banks, read registers, arbitration
   * - Monopulse
     - ``bte_monopulse``
     - Freshness flags, sum and difference, lag sums, normalization, reciprocal table, ratio
   * - Angle loop
     - ``bte_angle_loop``
     - Second-order loop per terminal and axis, angle-state memory, steering queue
   * - Capture
     - ``bte_capture``
     - Eight capture slots in two 256x48 memories
   * - LMS trainer
     - ``bte_lms``
     - Delayed LMS over 128 symbols, 16 taps held in registers, working-tap memories
   * - Tap sender
     - ``bte_tap_sender``
     - Rounded-tap memory, send queue, tap bus with parity
   * - APB slave
     - ``bte_apb``
     - APB4 slave on ``pclk`` and the handshake into the core domain
   * - Registers
     - ``bte_regs``
     - Register file, counters, memory windows

SRAMs, clock gates and synchronizers are reached only through wrappers: ``bte_sram_256x64``, ``bte_sram_256x48``, ``bte_sram_256x16``, ``bte_sram_64x64``, ``bte_clock_gate`` (on ``sg13g2_slgcp_1``), ``bte_sync`` and ``bte_reset_sync``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Size (um)
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4
     - Beam banks L, R, U, D
     - 784.48 x 118.78
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 1
     - Reciprocal table
     - 236.80 x 118.78
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - Angle state
     - 784.48 x 64.36
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 2
     - Capture A and B
     - 596.48 x 118.78
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 2
     - Working taps I and Q
     - 596.48 x 118.78
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - Rounded taps
     - 784.48 x 118.78

The macros cover 0.828 mm2. Their clock-to-output is 5.0 to 5.4 ns at the slow corner, so every read data bit goes straight into a register at the macro's pins, and a read takes two cycles from request to usable data. The byte mask is tied high, since every write is a whole word, and A_DLY is tied high as the datasheet asks. The inputs need up to 0.85 ns of hold on the address and about 1.0 ns on the data at the slow corner, against about 0.4 ns of register clock-to-output. The SRAM clock pins are therefore clocked ahead of their registers, within the skew limit (see the clock tree below), and delay cells fix what remains.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - capture
     - shift
   * - Core
     - ``clk``
     - 7.407 ns (135 MHz)
     - 40 ns
     - 40 ns
   * - APB
     - ``pclk``
     - 20 ns, asynchronous to ``clk``
     - 40 ns
     - 40 ns

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0), ``capture`` (``test_mode`` = 1, ``scan_en`` = 0) and ``shift`` (``test_mode`` = 1, ``scan_en`` = 1). Uncertainty is 0.22 ns for setup and 0.05 ns for hold in every mode, with 5% derates early and late on cells and nets.

The only data crossing is the APB access path. The slave holds the access (address, data, strobes, direction) in ``pclk`` registers and toggles a request, which reaches ``clk`` through three synchronizer stages. The core domain serves the access, holds its response, and toggles an acknowledge, which returns through three stages. Each domain sees the other's reset through a plain two-stage synchronizer of its own clock and uses it as a synchronous clear of the handshake, so a reset of one side neither replays nor invents an access and never disturbs the running side between its clock edges.

Each domain's reset is asserted asynchronously and released by a two-stage synchronizer on its own clock, ``core_reset`` on ``clk`` and ``apb_reset`` on ``pclk``. In capture and shift a multiplexer after the second stage passes the port's reset through. The core reset reaches 2,248 reset pins and the APB reset 44, and every other flop has its reset pin tied high.

A stage between placement and the clock tree replaces the fanout buffers of placement repair with a balanced tree. The synchronizer, its multiplexer and a buf_16 root are placed at the centroid of the reset pins, and a buf_16 at the port drives the raw reset to them. The pins are split by recursive bisection into groups of at most eight, the library's fanout limit, with a buffer at each group's centroid, and the buffers are grouped the same way up to the root. The core reset thus gets four levels (8\ :sup:`3` < 2,248 <= 8\ :sup:`4`) and the APB reset two.

A reset pin loads 5.2 fF, and wire on Metal2 and Metal3 is about 0.17 to 0.18 fF/um. Over the core the groups of the lower three levels span about 120, 330 and 900 um and the root spans the whole core, which gives nets of about 90, 320, 900 and 1,500 um. A leaf carries 0.06 to 0.17 pF, which a buf_8 drives easily. The upper nets carry 0.15 to 0.45 pF over up to a millimetre, where the wire's resistance adds to the driver's, so they get buf_16. Slew is held to at most 0.5 ns at the slow corner, a fifth of the Liberty limit. Recovery is checked against the capturing register's clock, and the synchronizer is clocked from the same tree, so the reset path has the period less uncertainty, recovery time and skew, about 7.41 - 0.22 - 0.25 - 0.6 = 6.3 ns. The tree uses 1.25 ns of it, and 1.9 ns with the synchronizer and multiplexer. Its nets carry no dont_touch, since their margins keep repair away from them and routing may still need to add antenna diodes to them.

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Cell
     - Loads each
     - Mean net length (um)
   * - Core root
     - 1
     - buf_16
     - 5
     - 1,525
   * - Core level 1
     - 5
     - buf_16
     - 7 to 8
     - 910
   * - Core level 2
     - 36
     - buf_16
     - 7 to 8
     - 320
   * - Core leaves
     - 281
     - buf_8
     - 8
     - 92
   * - APB root
     - 1
     - buf_16
     - 6
     - 170
   * - APB leaves
     - 6
     - buf_8
     - 7 to 8
     - 58

Net lengths are half-perimeters from placement estimates on the frozen outline (``runs/reset_tree.rst``).

Port budgets are counted from the mean clock arrival at the registers, so insertion delay cancels, and only a port register's distance from the mean arrival counts against it. Port registers are therefore placed at their pins and on leaves near the mean arrival.

Scan
----

Every flop is a scan flop (``sg13g2_sdfrbp_1``). There are eight chains: seven in the core domain, balanced within 5%, and one in the APB domain. No chain ends on the first stage of a synchronizer. Clock gates take ``scan_en`` on their test input. The scan ports stand in the RTL, with the outputs driven low, and the chains are stitched by location after global placement.

Size
----

The first plan put the block at about 32,000 standard cells. Synthesis gives 62,094 at ``LAGS`` 12 (``runs/synthesis_size.rst``), and the architecture is unchanged. The difference lies in the trainer (23,137 cells against 9,000 planned) and the monopulse unit (14,125 against 6,000), whose sixteen 24x12 and 16x12 products and eight 17x17 products are built from half adders and gates, because the library has no full-adder cell. The correlator costs about 560 cells a lag, close to the planned 650. The outline was sized from the synthesized area and frozen at RTL freeze: die 2483.52 x 1655.64 um, core 2463.36 x 1632.96 um (5,132 sites by 432 rows).

Budgets
-------

A register-to-register stage at the slow corner has about 6.0 ns of logic after clock-to-output, scan mux setup, 0.22 ns of uncertainty and 5% derate. An SRAM read has about 1.4 ns left for wire and skew. Multipliers take two stages.

Steering latency, from the last pilot beat at the port to ``steer_valid``, is planned at about 2 (pin register and framing) + 4 (correlator flush) + 8 (bank writes) + 16 (reads of two axes) + 8 (products and sums) + 8 (ratio) + 10 (loop) + 2 (output) = 58 cycles against 80.

A retrain, from the last beat of the boresight block, is planned at about 8 (tap load) + 128 x 8 (passes) + 24 (delay and drain) + 8 (write-back) + 16 (tap bus) = 1,080 cycles against 2,100. The delayed update (two symbols) takes the loop latency out of the per-symbol period. The bound holds when boresight blocks of successive terminals are at least 1,100 cycles apart, which a frame of 32 terminals meets at 36,000 cycles or more. Meeting 2,100 cycles with dwell groups back to back (one boresight block every 320 cycles) would need about 13 complex taps a cycle. Closer blocks therefore queue in the capture slots, and their retrains finish late and are counted.

Floorplan
---------

The data flow runs from north to south. Pilots enter at the north edge, tracking works between the beam banks, and training works between its memories in the south. The pass-through crosses from west to east in a corridor of its own. Macro rows alternate with logic channels, and every macro's pin edge faces a channel:

.. list-table::
   :header-rows: 1

   * - Row, north to south
     - Contents
     - Pins face
   * - N1, at the north edge
     - Bank L (west), bank R (east); the pilot and steering pins lie in the gap between them
     - south
   * - Tracking channel
     - Pilot input, correlator, bank read registers, monopulse unit
     - 
   * - N2
     - Bank U (west), reciprocal table, bank D (east)
     - north
   * - Spine
     - Angle-state macro under bank U, rounded-tap macro under bank D and set back from the east edge, both pins south; angle loop, registers, capture path, tap sender; the pass-through corridor in its lower half
     - south
   * - S2
     - Capture A (west) and B (east)
     - south
   * - Training channel
     - LMS trainer
     - 
   * - S1, at the south edge
     - Working taps I (west) and Q (east); the APB, clock, reset, test and tap pins lie in the gap between them
     - north

The core was sized from the synthesized cell area. Standard cells took 1.034 mm2 after scan replacement and the macros 0.828 mm2, and the tree, hold repair and timing repair were expected to add 15 to 20% of the cell area, so the first floorplan was drawn at 48% to land the final layout at 52% (cells without fill and decap, plus macros, over the core). The outline was fixed at RTL freeze from the first routed pass, with a die of 2483.52 x 1655.64 um and a core of 2463.36 x 1632.96 um (5,132 sites by 432 rows) at margins of 10.08 and 11.34 um.

The four macro rows, 118.78 um each, leave 1,157.84 um of the core's height to the channels. The heights are chosen so that every channel has the same cell density. A channel's free area is its band, less a 20 um halo strip along each macro row, plus the gaps between the macros of the rows beside it. The gap of row N1 (854.40 um wide) counts for the tracking channel and that of S1 (1,230.40 um) for the training channel, while the gaps of N2 (557.60 um in all) and S2 (1,230.40 um) count half for the spine and half for the channel on their other side. The spine also loses its two macros with their halos and the corridor. A channel's cell area is that of the units it holds. Only registers keep their unit's name in the flat netlist, so every other cell is counted with the nearest register that it drives. At the scan netlist this gives 39.0% in every channel:

.. list-table::
   :header-rows: 1

   * - Channel
     - Units
     - Cells at the scan netlist (um2)
     - Height (um)
     - Density at placement
   * - Tracking
     - Pilot input, correlator, beam banks, monopulse
     - 391,976
     - 393.20
     - 42.1%
   * - Spine
     - Angle loop, capture, tap sender, registers, APB
     - 176,447
     - 356.66, with the 102.06 um corridor
     - 42.2%
   * - Training
     - LMS trainer
     - 438,423
     - 407.90
     - 41.2%

The densities at placement are those of the run in ``runs/place_regions.rst``. Macro halos are 20 um.

The pass-through pins stand at the corridor's height, below mid-height, in the same order on the west and east edges, and alternate between Metal3 and Metal5 so that 194 pins take about 95 um of each edge. The corridor carries a soft placement blockage over its width except at its two ends, where the register stages have their regions. The pilot and steering pins each take a span of the gap in row N1, and the APB pins a span in the middle of the gap in row S1, 2.52 um a pin, so that the registers of each interface have a region of their own. The north half of the east edge is left free for the tap pins of the ECO revision, beside the set-back rounded-tap macro.

Port and read registers
~~~~~~~~~~~~~~~~~~~~~~~

Every port register and every SRAM read register is placed in a region at its pins. A port register is a register whose D input an input port reaches, or whose Q output drives an output port, through buffers and at most one gate. A read register is a register whose D input an ``A_DOUT`` pin reaches in the same way. Both kinds are found from the netlist's connectivity before global placement.

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - Place
     - Worst distance at placement
   * - Pass-through, west and east
     - 194 each
     - A staircase at each end of the corridor that climbs from its lower edge and narrows by 15.12 um for every 15.12 um of height
     - 122.1 and 129.4 um
   * - Pilot
     - 57
     - Under its pins in the gap of row N1
     - 79.9 um
   * - Steering
     - 38
     - Under its pins in the gap of row N1
     - 77.3 um
   * - APB
     - 85
     - Over its pins in the gap of row S1
     - 95.0 um
   * - Tap
     - 48
     - At the spine's east end (see the interface ECO below)
     - In the region
   * - Read registers
     - 592, in 11 strips
     - Three rows along each SRAM's pin edge, outside its halo
     - 34.2 um

Each region holds at least twice the cell area of its registers. The flow puts each register at the free spot of its region nearest to its pin and holds it there through global placement, while a blockage over the region keeps other cells out. The regions then become exclusive fences, so repair and clock buffers, which join no region, are legalized outside them. Before each legalization after repair, a buffer or delay cell whose loads all lie in one fence joins it, except in the pass-through stages, where those buffers overflowed global routing at both corridor ends (``runs/clock_window.rst``). Hold is repaired with a margin of 0.08 ns in the repair stage, with scan enable and test mode free, and again in capture mode for the reset, and with 0.05 ns in each ECO round. The placer is not given the regions itself, because with 17 regions its timing-driven repair starts at the first iteration and one region that diverges reverts the whole placement.

The bound on a register's distance from its pin follows from the load limits. The output of a port register may drive 300 fF (the max_capacitance of the scan flop, which binds before the 600 fF of the buf_2 that drives an input), and an ``A_DOUT`` pin 64 fF. The estimated load is held to a fifth of the limit, so that a route five times as long as the distance still meets it. A fifth of a port's limit is 60 fF, which after 20 fF of external load and about 3 fF of pins leaves wire for 216 um at the flow's wire model of 0.173 fF per um. A fifth of an ``A_DOUT`` pin's limit is 12.8 fF, which after the register's 2.6 fF leaves wire for 59 um. The bounds are therefore 200 um from a port pin and 60 um from an ``A_DOUT`` pin, measured from pin to pin along x and y. The routed port and read nets of the second pass carried 0.17 to 0.19 fF per um of distance at the median and at most 0.47 fF at the 99th percentile, within the factor of five. The placement check in CI and the layout check at sign-off print the worst distance of each region and fail above the bound. The tap registers are measured to their region instead of their pins.

Every switching port has a buf_4 of its own, as the sign-off's electrical check asks, except the clock and reset pins, whose buffers the tree and reset stages place. A port with a fenced register behind it gets its buffer beside that register, inside the fence, so the long wire runs between the pin and the buffer. Stacked at the pins, the 194 buffers of the west pass-through stage stood in a column 45 um wide in front of the stage and overflowed global routing there (``runs/global_route_corridor.rst``).

Global routing holds back 65% of Metal2, 35% of Metal3 and 15% of Metal4 and Metal5 for the detailed router, whose time rises most with crowding on Metal2 and Metal3. At the west end of the spine the pass-through's 194 bits, the angle loop's read data and the spine's own nets all run east over about 280 um between the capture row and the angle-state macro; with half of Metal3 held back, that end lacked one or two horizontal tracks in 124 gcells of 7.2 um, and the smaller Metal3 reserve gives it about 2.5 more.

Power grid
----------

The grid has Metal1 rails and vertical TopMetal1 straps, 2.2 um wide at a pitch of 37.8 um, which are the block's supply pins (VDD and VSS). The rails join TopMetal1 directly through via stacks. Over each SRAM, a macro grid of Metal5 straps at a 10 um pitch crosses the macro's Metal4 supply pins (VDD!, VDDARRAY! and VSS!) and joins TopMetal1. Metal5 carries no supply over the logic, because straps there left the rails within about 8 um of each strap without a via stack to TopMetal1 (PDN-0178), and it stays free for signals elsewhere. TopMetal2 is left to the chip. Signals route on Metal1 to Metal5.

Static IR drop must stay within 3% of the supply on each rail, fed at the TopMetal1 pins. The drop on a rail grows with the square of the strap pitch and peaks where a row starts at a macro halo. At the default activity of every net (about 300 mW at the slow corner, an estimate) one placement dropped 3.2% at a pitch of 75.6 um, 2.7% at 50.4 um and 1.4% at 37.8 um, which is taken for its margin.

Clock tree
----------

Each clock has one tree from its pin at the south edge. Insertion delay is at most 3.0 ns and skew at most 0.6 ns over all registers and macro clock pins, in both revisions. The project's own aim for release 1.1 is 2.5 ns of insertion and 0.40 ns of skew at the slow corner (0.30 ns at the fast one). Leaf fanout stays within the library's limit of 8, on clock nets as well as on data nets.

The ``clk`` pin stands at (626.9, 10.7) um, 1,462 um from the centre of the registers. The root is placed at that centre, in the gap between the reciprocal table and bank D (1300, 799 um), so that the trunk reaches every channel through a gap in the macro rows. A buf_16 at the pin drives the wire to it, which costs 0.34 ns at the slow corner (0.17 ns fast) with the root. The root drives one buf_16 tap for each channel (0.82 to 0.84 ns slow, 0.35 ns fast). The trunk nets get twice the width and spacing on Metal4 and Metal5 up to detailed routing. The base's first ECO round takes that rule and the tree builder's own rules off and routes those nets again with the default width, since incremental routing once left two trunk nets open (``runs/clock_plan_tree.rst``). The tree builder's repair buffers on the port's net, which the trunk leaves without a driver, are taken out in the tree stage.

Below the taps every clock pin belongs to exactly one subtree:

.. list-table::
   :header-rows: 1

   * - Subtree
     - Sinks
     - Built by
   * - West, middle and east part of each channel
     - 7 to 491 registers each
     - the tree builder, one net each, rooted at a pair of inverters
   * - Each clock gate (``bte_clock_gate``, 69 on ``clk``)
     - 8 to 1,084 registers
     - the tree builder, with a buf_8 beside the gate
   * - Each fence (pass-through stages, pilot, steering, tap, 11 read strips)
     - 6 to 194 registers
     - bisection into groups of eight, a buf_8 at each group's centre
   * - Each SRAM clock pin
     - 1
     - a buf_8 beside the pin edge

No subtree spans a macro row, and the fenced trees stay inside their fences. The two largest subtrees, the trainer's ``pipe_gate`` and ``ring_gate`` (1.21 and 1.18 ns of their own at the slow corner), hang on the training tap. Every other subtree is matched to them: the subtrees of a channel are grouped by place, at most six to a group, and each group gets a buf_16 from its tap at the group's centre, a ladder of buf_4 rungs beside it (0.12 ns a rung at the slow corner, 0.06 ns fast), and a buf_8 entry for each subtree on the rung that brings the subtree's mean arrival nearest the aim. A gate is thus matched by its rung and entry, and the rung and entry cells are the planned matching cells. The SRAM clock pins are aimed 0.10 ns ahead of the registers, for hold margin on their inputs, and no register is given useful skew. The layout check reads the SRAM pins in the skew too: at 0.15 ns the SRAMs fell below every register at global route and set the skew alone. Scan shift opens every gate, so the same offsets reach the chain links, which are repaired for hold in shift with scan enable free.

Global routing moves subtrees by 0.1 to 0.25 ns from where placement estimates matched them, since the wires from the ladders to the subtrees detour. The global-route stage therefore matches them again before any repair (``flow/clock_match.tcl``): each entry moves to the rung that brings its subtree's middle (late arrivals at the slow corner, as the layout check reads them) nearest the middle of the two gated subtrees on the training tap, and may take one size stronger or weaker, in up to four passes with the changed wires routed again after each. Entries share their rung's net, so a pass can end further apart than the one before, and the state with the least skew is kept. Unused rungs are then taken out. No padding is added after the global-route stage. Routed arrivals of the fenced pass-through and tap subtrees still lie 0.1 to 0.2 ns from the global-route estimates, so the base's first ECO round matches once more on the sign-off's parasitics, by the same rule with a dead band of 60 ps: an entry whose subtree's routed middle lies further from the aim moves to another rung of its ladder, or takes one size stronger or weaker, and a buf_4 rung may be added at a ladder's foot. Each move, resize and added rung is printed with its reason, and the ladder nets whose pins change are routed again. These are the named post-route corrections of the base. The later rounds, up to four in all, repair setup, hold and electrical misses and leave the tree alone. The revision's tree stays frozen. The tree is accepted at global route only with a skew of at most 0.33 ns at the slow corner, which is 0.40 ns less the 0.069 ns by which release 1.0's pins under no macro-crossing net were routed later than global route estimated them (``runs/clock_release_1_0.rst``). The base is frozen for the revision only with a routed, extracted skew of 0.55 ns or less at both corners.

The first build of this tree met the insertion aim at global route (2.220 ns late) but not the skew (0.452 ns slow, 0.188 ns fast), because the ladders are matched on placement estimates that global route does not bear out (``runs/clock_plan_tree.rst``). In the release 1.1 run the tree built as above read 0.312 ns at global route, 0.444 ns routed and 0.431 ns slow and 0.222 ns fast after the first ECO round, with 2.222 ns of insertion and 1,874 clock-network cells (``runs/release_1_1.rst``). In the release 1.2 run, from the mended RTL, the same tree read 0.307 ns at global route, 0.540 ns routed and 0.499 ns slow and 0.208 ns fast after the first ECO round, with 2.055 ns of insertion and 1,844 clock-network cells (``runs/release_1_2.rst``). The skew aim of 0.40 ns is missed: a rung's net is shared by several entries, and a move onto it lengthens the net and delays the entries already there, which one matching pass does not see. The small ``pclk`` tree is built by the tree builder from a buf_16 at its pin, and the test-mode clock path is the same tree with the gates held open.

Interface ECO
-------------

The late change moves the 48 tap pins from the south edge to the north half of the east edge and tightens the pilot and tap budgets to 3.85 and 4.07 ns. It is made by ECO on the routed database of the base revision, with the clock tree, macros, west and north pins and the pass-through pin order unchanged, and at most 4% of standard cells added or moved. The 48 tap registers are the exception to placing port registers at their pins. They stand in a region at the spine's east end, between the rounded-tap macro's halo and the east edge, from 854.28 to 907.20 um high, just above mid-height (827.82 um). The ECO revision puts the tap pins on the east edge beside this region, 41 to 121 um from the registers, so the ECO never moves them. In the base revision the south pins lie 1,482 to 1,520 um from the registers, so each tap register drives a buf_8 beside it and repair buffers the rest of the wire. At placement the tap outputs keep 1.73 ns of slack against their 3.33 ns budget (func, slow corner).

The pin move needs no RTL change, so ``eco/`` holds no patch. ``make revision`` copies the base's final database and netlist, which are the revision's frozen start and the reference of ``equiv``, and sets both clock trees dont_touch cell by cell and net by net. Each tap output is traced back from its pin to its register. The buf_8 repeater beside the register, in the tap fence, stays and drives the new pin; the buffers that repair put along the old route to the south pins are removed. The base's finish stage names those ``tap_wire_*``, so that the revision's frozen placement check can list them as an exception by name. The tap pins are placed from ``doc/pins_eco.csv`` on Metal3 in bus order from south to north, 2.52 um apart from 840.00 to 958.44 um, beside the set-back rounded-tap macro. The new nets are buffered with every other cell locked, only the changed nets are routed again, and ECO rounds on the revision's own parasitics follow, as in the base, without touching the clock tree. The revision's constraints differ from the base's only in the two budgets, which ``signoff/bte_eco.limits.toml`` holds ahead of the locked limits.

.. list-table::
   :header-rows: 1

   * - Kept by the frozen check
     - Meaning
     - Except
   * - ports, logic
     - the port list, the registers and their next-state logic
     - none
   * - clock_tree
     - every clock cell, its place and its sinks
     - none
   * - placement
     - every cell of the base in its place, macros included
     - none
   * - pins, pin_order
     - pin shapes, edges and order
     - the 48 tap pins, which move to the east edge

At most 4% of the standard cells may be added or moved. The goal ``eco_cell_share_pct`` counts added, moved and resized cells against the base's count. On the second pass's database the revision added 100 cells and moved, resized or removed none, which is 0.12%. Once the base has its tap repeaters, the placement item needs an except for them, since the ECO removes them.
