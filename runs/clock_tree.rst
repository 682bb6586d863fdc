Clock tree
==========

The first tree, built with the tool's defaults from the placed database, gave ``clk`` an insertion delay of 3.35 to 4.00 ns at the slow corner (placement parasitics), against the limit of 3.0 ns. Its clock path showed three causes:

.. code-block:: text

        2    0.24    0.70    0.48    0.48 ^ clk (in)
        1    0.04    0.07    0.32    0.80 ^ delaybuf_150_clk/X (sg13g2_buf_16)
        ...                                  seven delay buffers in all
        1    0.02    0.03    0.12    1.69 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)
        ...                                  17 levels of buf_16 at 100 um
        8    0.04    0.04    0.14    3.68 ^ clkbuf_leaf_168_clk_regs/X (sg13g2_buf_16)

The port's own driver (buf_2 in the constraints) drove 0.24 pF of wire to two roots. The tree builder balanced the register tree against its own estimate of the SRAMs' insertion delay and padded it with seven delay buffers. Repeaters every 100 um on Metal2 to Metal5 made 17 levels.

Each cause was then measured alone on the same placed database, with a scratch copy of the stage that built only the register tree and read the arrivals with the constraints' own procedure (slow corner, placement parasitics, SRAM clock pins left out):

.. list-table::
   :header-rows: 1

   * - Repeater spacing
     - Clock layers
     - Root buffer at the pin
     - Insertion (ns)
     - Skew (ns)
   * - 200 um
     - Metal2 to Metal5
     - no
     - 2.84 to 3.30
     - 0.47
   * - 150 um
     - Metal2 to Metal5
     - yes
     - 2.97 to 3.44
     - 0.48
   * - 200 um
     - Metal2 to Metal5
     - yes
     - 2.69 to 3.15
     - 0.46
   * - 300 um
     - Metal2 to Metal5
     - yes
     - 2.38 to 2.91
     - 0.53
   * - 300 um
     - Metal4 and Metal5
     - yes
     - 1.99 to 2.46
     - 0.47
   * - 400 um
     - Metal4 and Metal5
     - yes
     - 1.83 to 2.35
     - 0.52
   * - 500 um
     - Metal4 and Metal5
     - yes
     - 1.87 to 2.24
     - 0.37

Disabling the tool's insertion-delay balance (``-no_insertion_delay``) left the gated branches unbalanced, 2.16 to 4.08 ns, and was not taken. The stage now builds the tree with 500 um repeaters on Metal4 and Metal5 (a quarter of Metal2's resistance), puts a buf_16 at each clock pin, and takes the SRAM clock pins off the clock for the build.

Three further problems came up once the SRAMs were hung back on the tree:

- An SRAM tapped straight onto a tree net loaded that leaf with up to 400 um of wire. Each SRAM now gets a buffer of its own at the chosen tree buffer, and one or two more where its arrival is still early.
- The first choice of tree nets took two nets behind clock gates, which would have clocked the beam banks only when a correlator pair was enabled. Only nets with no clock gate between them and the pin now qualify.
- The tool gave the first buffer under twelve clock gates 16 branches, against the fanout limit of 8. A copy of that buffer beside it, on the same input, now takes each further eight. A first fix that placed the copy at its loads' centroid loaded the weak clock gate with the wire (0.82 ns slew at GCLK) and pushed the latest register to 2.72 ns.

Result of the stage, after the tree and before timing repair (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Insertion (ns)
     - Mean (ns)
   * - clk
     - slow
     - 7,448
     - 1.858 to 2.413
     - 2.083
   * - clk
     - fast
     - 7,448
     - 0.861 to 1.124
     - 0.966
   * - pclk
     - slow
     - 97
     - 0.951 to 1.037
     - 0.992
   * - pclk
     - fast
     - 97
     - 0.413 to 0.479
     - 0.445

The skew of ``clk`` at the slow corner, 0.555 ns, leaves 45 ps of margin against 0.6 ns. The latest registers are the 64 error and gain registers of the angle loop behind one clock gate. The measured figures after routing, with extracted parasitics, are in the record of the first full pass.
