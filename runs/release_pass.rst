Release pass: both revisions from one run
=========================================

``make signoff`` with ``RECORD=1`` in a fresh clone at commit 9562e89, with an empty build folder, an empty ``HOME``
and eight threads, started at 01:48. The clone was not touched while it ran: synthesis, every stage of the base, the
interface ECO revision, both sign-offs and the project's own checks all ran at that commit. It ended after 154 minutes
with SIGNOFF PASS for both configurations and the line ``signoff: 9 passed, 0 failed``.

The stage inputs of 9562e89 are those of the fourth pass (``fourth_pass.rst``) together with the revision fixes that
were pulled into that pass's clone while it ran. Every database of the base, from ``1_synth.v`` to ``6_final.odb``,
and the revision's ``6_final.odb`` and netlist have the same MD5 as in the fourth pass, so the figures below equal
that pass's. The GDS files differ only by their time stamps. ``runs/signoff.csv``, rewritten by the run, is unchanged.

Stage times (file time stamps): synthesis 1.3 min, floorplan and grid 0.3 min, placement 2.8 min, reset 1.2 min, tree
4.1 min, test-mode hold 0.6 min, global route with repair 18.4 min, detailed route with two antenna rounds 22 min, two
ECO rounds with three sign-off extractions 28 min: 79 minutes to the base's GDS. The revision's flow took 19 minutes
and its sign-off 54, beside the base's sign-off (54 minutes, 54 of them DRC).

Base
----

.. code-block:: text

   eco: clock aim 2.685 ns (latest pin 2.795 ns, latest register 2.658 ns, padding delay 0.143 ns), 1 pads out, 960 drivers padded
   eco: 1146 cells added, 2140 nets routed again
   eco_verdict: 4 items miss in build/bte/eco_round_2/report.json
   eco: clock aim 2.699 ns (latest pin 2.699 ns, latest register 2.656 ns, padding delay 0.133 ns), 0 pads out, 144 drivers padded
   eco: 158 cells added, 302 nets routed again
   eco_verdict: 0 items miss in build/bte/eco_round_3/report.json

.. code-block:: text

   PASS  design, size, structure, antenna, placement, crossings, bench, grid, equiv, rtl, electrical, parasitics, slack,
         corners, coverage, routing, constrained, clocks, exceptions, sdc, power, macros, ir, gatesim, lvs, mutants,
         drc, goals
   N/A   rebuilt, frozen, lock (no lock folder in a clone), levels, faults; record (18 figures written)
   SIGNOFF PASS bte: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   scan_shift: PASS
   check_layout: insertion/clk/slow 2.834ns <=3.0ns PASS
   check_layout: skew/clk/slow 0.528ns <=0.6ns PASS
   check_layout: insertion/clk/fast 1.427ns <=3.0ns PASS
   check_layout: skew/clk/fast 0.397ns <=0.6ns PASS
   check_layout: 28 items, 0 failed, 0 not run, build/bte/6_final.odb

Setup +0.050 ns (func, slow), hold +0.038 ns (fast), recovery and removal met in every mode and corner, clock-pin slew
88.8 ps, 83,826 placed cells, utilization 52.6%, power 101.5 mW (34.9 mW clock) at the typical corner on the
workload, static drop 0.129% (1.54 mV), DRC 0 and LVS clean with the SRAMs as black boxes. The four-state run passes.

Interface ECO revision
----------------------

.. code-block:: text

   tap_bus: 48 tap outputs, 48 buffers along the old wires removed
   tap_bus: 6 antenna diodes along the old wires removed
   ports: tap min slack 0.277 ns at the slow corner, tap_parity[4]
   ports: pilot min slack 0.662 ns at the slow corner, pilot_in.pin_data[3]$_DFF_P_/D
   changes: 1 cells added, 0 removed, 0 resized or moved, 2 nets routed again
   eco_verdict: 0 items miss in build/bte_eco/eco_round_2/report.json
   SIGNOFF PASS bte_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   scan_shift: PASS
   check_layout: pins 0 0 PASS
   check_layout: insertion/clk/slow 2.816ns <=3.0ns PASS
   check_layout: skew/clk/slow 0.515ns <=0.6ns PASS
   check_layout: insertion/clk/fast 1.416ns <=3.0ns PASS
   check_layout: skew/clk/fast 0.386ns <=0.6ns PASS
   check_layout: 28 items, 0 failed, 0 not run, build/bte_eco/6_final.odb

``frozen`` passes every item (ports, logic, clock tree, placement, pins, pin order, outline, and no except without a
change); placement, pins and pin order each use the 48 changes that their excepts allow. One cell was added and 48
removed against the base's 83,826, so ``eco_cell_share_pct`` is 0.001 against the goal of 4. Setup +0.052 ns and
hold +0.049 ns under the revision's budgets, clock-pin slew 88.8 ps, power 101.3 mW, static drop 0.129%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision
   * - Setup, worst (ns)
     - +0.050
     - +0.052
   * - Hold, worst (ns)
     - +0.038
     - +0.049
   * - Insertion, ``clk``, slow and fast (ns)
     - 2.834 and 1.427
     - 2.816 and 1.416
   * - Skew, ``clk``, slow and fast (ns)
     - 0.528 and 0.397
     - 0.515 and 0.386
   * - Placed cells
     - 83,826
     - 83,773 (6 diodes also removed)
   * - Utilization
     - 52.6%
     - 52.6%
   * - Power, typical (mW)
     - 101.5
     - 101.3
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks

After the run
-------------

In the same clone, without another stage being built (the stamps held at ``THREADS=8``):

- ``make views-bte`` and ``make views-bte_eco``, each with the sign-off's parasitics of its revision
  (``VIEW_PARASITICS_bte=build/signoff/bte/parasitics`` and the like), whose reports name each database's hash. For
  both revisions every model read back with the flat block's clock latency, and the clock-to-output of all 322 outputs
  lay within +1.8% of flat (+1.9% at the fast corner). The abstract holds 645 pins, 643 signal pins on Metal2, Metal3
  and Metal5 and the supplies on TopMetal1.
- ``make paths``: the base's reports equal ``paths_base.rst`` line for line, and the revision's are in
  ``paths_eco.rst`` (pilot inputs +1.727 ns and tap outputs +1.533 ns of setup slack under the revision's budgets).

.. code-block:: text

   models: clk insertion, earliest and latest (ns), slow_1p08V_125C 2.108 2.611, typ_1p20V_25C 1.359 1.791, fast_1p32V_m40C 0.948 1.326
   models: tap_valid clock-to-output, late and early (ns), slow_1p08V_125C 3.354 3.295, typ_1p20V_25C 2.224 2.182, fast_1p32V_m40C 1.579 1.558
   (revision)
   models: clk insertion, earliest and latest (ns), slow_1p08V_125C 2.103 2.593, typ_1p20V_25C 1.359 1.778, fast_1p32V_m40C 0.948 1.316
   models: tap_valid clock-to-output, late and early (ns), slow_1p08V_125C 2.712 2.672, typ_1p20V_25C 1.776 1.746, fast_1p32V_m40C 1.251 1.236

Release bars
------------

``signoff run --release`` ran on both configurations in the clone, each with its own ``--out`` and six threads, after
the record had been written (a release compares the figures with ``runs/signoff.csv`` and cannot write them).

.. code-block:: text

   signoff run signoff/bte.toml --release -j 6 --out build/signoff/release_bte
   PASS  drc          3 of 3 items passed, 1142 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1224 s
           note: survivor 98 (control): rtl/bte_sram_256x64.sv:16: beam_banks.banks[0].sram.write stuck at 0 in '~write', in the logic of beam_banks.banks[0].sram.macro
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bte: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/bte_eco.toml --release -j 6 --out build/signoff/release_bte_eco
   PASS  frozen       8 of 8 items passed, 351 s
   PASS  drc          3 of 3 items passed, 1209 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1366 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bte_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Both pass the release bars. At a release the sign-off leaves the kit's extra DRC rules out for a design of over 10,000
cells; those rules ran and passed in the run's own sign-off of each revision. ``lock`` is not applicable in the clone,
which has no lock folder beside it; ``signoff lock`` in the working checkout gave LOCK PASS. Release 1.0 is tagged
``release-1.0`` at 9562e89.

Not run here: a chip-level flow reading the views, the kit's density rules (the block is delivered without fill), and
the stricter antenna deck of the kit's notes on hardened blocks, which applies to a top that takes the block's GDS.
