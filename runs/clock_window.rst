Clock padding, leaf sizes and the ECO's clock window
===================================================

The closing run (``third_pass.rst``) missed utilization (54.7% against 53%), insertion (3.146 ns against 3.0) and skew
(0.632 ns against 0.6) in the layout check. This record follows the tree and the cell area stage by stage on two
builds of the same floorplan and placement:

- **A**: the scripts of 1a3af05 (the closing run's, with ee85346's rule that a clock buffer joins a fence only with all
  its loads), ``make signoff`` from an empty build folder, stopped after detailed routing and the first ECO round's
  sign-off extraction.
- **B**: the scripts of 14157b7, built from A's reset-stage database on (A's synthesis, floorplan, placement and reset
  stages had the same inputs), through detailed routing and the ECO rounds.

Arrivals are the registers' and SRAMs' clock pins of ``clk`` at the slow corner, midway between early and late, as
the layout check reads them; after the tree on placement estimates, after routing on the sign-off's extracted
parasitics (the first ECO round's ``parasitics`` folder). They were read by an analysis session of the database, not
by a project script.

Padding on a branch buffer delayed the leaves below it
------------------------------------------------------

The tree stage put a buf_4 ahead of every clock driver whose own registers arrived more than 0.40 ns ahead of the
latest register, unless its own latest register would then pass the latest of all. A branch buffer that drives
registers and leaf buffers alike was judged on its own registers only, but the buffer ahead of it delays the leaves
below it too. In A, counted after the tree stage on placement estimates:

.. code-block:: text

   arrival (ns)   paddings on the path: 0     1     2     3
   2.10-2.20                          1,330 2,313     2     -
   2.20-2.30                            497 2,171    29     -
   2.30-2.40                            466    96    79    98
   2.40-2.50                             81     -    58   213
   2.50-2.60                              5     -     -   106

319 registers carried three paddings, two ahead of ``clkbuf_6_39__f_clk_regs`` and one ahead of its leaf, and they
were the latest of all (``regs.tap_win_rdata[28]`` at 2.581 ns against 2.510 ns before padding). On A's routed
database they were still at 2.70 ns.

The padding now goes on a branch buffer's own registers alone (a buf_4 on its output for those pins), and every
padding is judged on the latest pin below the buffer. In B the tree stage ends at 2.066 to 2.525 ns (mean 2.211 ns)
against 2.099 to 2.581 ns in A, and no register arrives later than 2.30 ns through a padding.

Area by stage
-------------

The tree builder makes every buffer a buf_16 (45.4 um2). B makes the 820 leaves that drive at most eight register
clock pins buf_8 (23.6 um2): on A's tree this raised the worst leaf slew from 65 to 105 ps at the slow corner on
placement estimates and moved the registers' arrivals by -30 to +18 ps (median -6 ps). The test-mode hold stage
repaired with a margin of 0.15 ns against the repair stage's 0.08 ns and added 1,930 hold buffers in A on paths that
the repair stage had brought to 0.08 ns with scan enable and test mode free; B uses 0.08 ns there too.

Utilization (standard cells without fill, decap and antenna cells, plus macros, over the core), read by the same
analysis session:

.. list-table::
   :header-rows: 1

   * - Database
     - A
     - B
   * - placement
     - 49.35%
     - 49.35%
   * - tree
     - 51.92% (clock 84,290 um2)
     - 51.49% (clock 66,342 um2)
   * - repair
     - 52.42%
     - 51.94%
   * - test-mode hold
     - 53.20% (hold buffers 51,698 um2)
     - 51.95% (hold buffers 18,287 um2)
   * - global route
     - 53.29%
     - 52.11%
   * - detailed route
     - 53.29%
     - 52.11%

A was over the limit of 53% before any ECO round; in the closing run the rounds then added 3,366 clock buffers.

Repair buffers in the pass-through fences
-----------------------------------------

B's first build let every repair and hold buffer whose loads all lie in one fence join that fence. The pass-through
stages then held 231 more buffers and delay cells at the west end and 424 more at the east end, and global routing
stopped:

.. code-block:: text

   Total          2459462        756056           30.74%             3 /  1 / 42
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

All 42 overflowing gcells lay at x 93.6 to 100.8 um and 2383.2 to 2390.4 um, one track each, on nets of the
pass-through stages. The pass-through fences are now left out of the rule. In B the repair stage then moved 822 buffers into the other
fences and the global-route stage 79, and B's global route had no overflow.

The routed tree
---------------

.. code-block:: text

   A, detailed route:  7,447 pins, 2.028 to 2.892 ns, mean 2.197 ns; 227 pins at 2.50 ns or later
   B, detailed route:  7,447 pins, 1.965 to 2.795 ns, mean 2.165 ns; 179 pins at 2.50 ns or later,
                       latest register capture.capture_b.rdata[35] at 2.658 ns, latest pin lms.taps_q A_CLK

The routed tail comes from the upper tree nets that cross the macro rows, not from the leaves. In A,
``clknet_2_2_0_clk_regs`` (fanout 5, 1,150 um across its pins) and ``clknet_6_40__leaf_clk_regs`` (fanout 7,
815 um) have 1,580 and 1,680 ohm of wire resistance in the slow SPEF with 0.32 and 0.26 pF, and the branch from
``clkbuf_6_40__f_clk_regs`` at y 692 um to its leaf at y 163 um, across the capture-B row, took 0.46 ns against about
0.15 ns for a leaf beside its branch buffer. The SRAM chain of ``lms.taps_q`` hangs on that leaf and is the latest pin
in both builds.

The ECO's clock window
----------------------

The ECO stage put a buf_4 ahead of every leaf more than 0.45 ns ahead of the latest register, one per round. It now
reads the routed arrivals once per round and plans in two steps: padding buffers and SRAM chain buffers other than the
one beside the macro come out of the tail where every pin below them stays within the window, and then every driver
whose pins lie more than 0.50 ns below the aim gets as many buf_4 as its gap needs, at the padding delay measured on
the database. Each aim from the latest pin down in 10 ps steps is tried; of those at most 2.90 ns, the one with fewest
drivers short of the window and then fewest added cells is taken. The first round's plans:

.. code-block:: text

   A: aim 2.782 ns (latest pin 2.892 ns, latest register 2.847 ns, padding delay 0.151 ns), 2 out, 1,484 buffers
      in 1,052 drivers; 1,574 cells added with the electrical and timing repair
   B: aim 2.685 ns (latest pin 2.795 ns, latest register 2.658 ns, padding delay 0.143 ns), 1 out, 1,014 buffers
      in 960 drivers; 1,146 cells added with the electrical and timing repair

On A (one round, four threads) the stage took the two buffers out and routed again with no router violations; one
net still broke the antenna rule after three repair rounds (``check_antennas``). That database was not signed off. B's rounds and its sign-off are in
``fourth_pass.rst``.

What was not done: the upper tree nets were not rebuilt or given wider wires, so the routed tail of about 0.5 ns
above the bulk stays, and the window is reached by lifting the bulk with about a thousand buffers.
