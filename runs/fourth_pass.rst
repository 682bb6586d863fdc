Fourth full pass: the base signs off
====================================

``make signoff`` with ``RECORD=1`` in a fresh clone at commit 14157b7, with an empty build folder, an empty ``HOME``
and eight threads, started at 21:21. Every stage of the base ran at that commit, from synthesis to GDS.

During the run the clone was brought forward three times with ``git pull``, and this record says what each change
touched:

- 22:21, during the first ECO round's sign-off extraction, to 74c69c3: ``signoff/pending`` lost the base's rows for
  ``clocks`` and ``electrical`` and the layout check's rows, which a working build of 14157b7 (the same stage inputs,
  from the reset stage on) had shown to pass. Without it the sign-off would have failed on rows with nothing under
  them. No stage input changed: the stamps of every stage held, and the final netlist equals the working build's
  (same MD5).
- 22:37, before the base's ECO had ended and before the revision started, to beda47d and d901c84: the revision's
  pending rows went, and the revision's tap stage lost its ``repair_design``, which had stopped the working build's
  revision with RSZ-3006 (below).
- 23:27, after the base's GDS, to c87da98: the revision's tap stage removes the antenna diodes on the tap outputs'
  old route. The revision's first build in this clone was stopped for it (below) and ``make revision`` rebuilt the
  revision alone from the base's final database, whose stamp had not changed.

The base's stages, its sign-off, scan shift, four-state run and layout check are therefore those of 14157b7 with the
open items of 74c69c3; the revision's are those of c87da98 on that base.

Stage times (log time stamps): synthesis 1.5 min, floorplan and grid 0.5 min, placement 5.5 min, reset 0.5 min,
tree 3 min, repair 1 min, test-mode hold 0.5 min, global route with repair 20 min, detailed route with two antenna
rounds 25 min, two ECO rounds with three sign-off extractions 29 min, GDS under 1 min: 87 minutes to the base's GDS,
against 157 in the closing run. The base's sign-off took 56 minutes beside the revision's flow, 53 of them DRC.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, worst (ns)
     - Hold, worst (ns)
     - Electrical misses (slow)
     - Clock plan
     - Cells added
   * - detailed route
     - -1.243, ``soft_in_data[14]`` to the west stage
     - -0.188 (fast)
     - 12 slew, 15 load (hold buffers of the pass-through inputs)
     - aim 2.685 ns, latest pin 2.795 ns, 1 chain buffer out, 1,014 buffers in 960 drivers
     - 1,146
   * - after round 1
     - -0.064 (2 endpoints)
     - +0.007
     - 3 load
     - aim 2.699 ns, 144 drivers padded
     - 158
   * - after round 2 (final)
     - +0.050
     - +0.038
     - 0
     - 
     - 

The third round's sign-off extraction found electrical and slack passing, so the loop ended there.

Sign-off of the base
--------------------

.. code-block:: text

   PASS  design, size, structure, placement, antenna, equiv, grid, bench, crossings, parasitics, electrical, slack,
         corners, routing, coverage, rtl, power, exceptions, constrained, clocks, sdc, lvs, macros, gatesim, ir,
         mutants, drc, goals
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bte: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff: scan-shift passed, four-state passed, layout passed

Figures: setup +0.050 ns (func, slow), hold +0.038 ns (fast), recovery and removal met; clock-pin slew 88.8 ps at
most (typical); 83,826 placed cells, 1,290,216 um2 of standard cells; power 101.5 mW at the typical corner on the
workload, 34.9 mW of it in the clock tree (114.6 and 46.4 mW in the closing run); static drop 0.129% (1.54 mV); DRC
0 violations (density not checked, since the block is delivered without fill), LVS clean with the SRAMs as black
boxes. ``lock`` is not applicable in a clone without the lock's folder.

The layout check (``scripts/check_layout.tcl``) on the final database and the sign-off's SPEF:

.. code-block:: text

   check_layout: utilization 52.6% <=53.0% PASS        (52.1% at global route, 54.7% in the closing run)
   check_layout: aspect 1.5000 1.5+-0.01 PASS
   check_layout: pins 0 0 PASS
   check_layout: distance/passthrough_east 129.4um <=200um PASS   (west 122.1, pilot 108.7, steering 77.1, apb 120.2,
                                                                   tap 0.0; read registers 33.4 to 41.7 um)
   check_layout: insertion/clk/slow 2.834ns <=3.0ns PASS
   check_layout: skew/clk/slow 0.528ns <=0.6ns PASS
   check_layout: insertion/clk/fast 1.427ns <=3.0ns PASS
   check_layout: skew/clk/fast 0.397ns <=0.6ns PASS
   check_layout: insertion/pclk 1.091ns slow, 0.483ns fast; skew/pclk 0.133ns slow, 0.057ns fast PASS
   check_layout: 28 items, 0 failed, 0 not run

Skew is 0.528 ns at the slow corner and 0.397 ns at the fast corner, within the 0.55 ns that the base must leave for
the revision. The latest pin at both corners is ``lms.taps_q``'s clock, whose chain hangs on a leaf behind an upper
tree net across the capture-B row (``clock_window.rst``).

The interface ECO revision on this base
---------------------------------------

**First build (d901c84), stopped.** The working build's revision had stopped in the tap stage: ``repair_design`` on
placement estimates tried to buffer the enable net of ``correlator.drain_gate.gate``, which the frozen tree holds
dont_touch (``RSZ-3006 Failed to insert buffer before loads for net _029683_``). d901c84 took the repair out of the
tap stage, whose repeaters stand 41 to 121 um from the new pins. In this clone the tap stage then ran (48 buffers
removed), but detailed routing ended after 64 iterations with 74 violations, 73 of them shorts of ``tap_valid``,
``tap_data[23]`` and ``tap_data[25]`` with the macro grid's VSS straps on Metal5 and Metal4 at x 2,345 to 2,427 um,
y 539 to 657 um. Each of those nets still held an antenna diode (``ANTENNA_98`` to ``ANTENNA_100``) that the base's
repair had put on the old route, 500 um south of the new pin, and the router went there across the macro grid. This
is also the cause of the ``tap_valid`` short in the closing run's revision. The build was stopped in its first ECO
round.

**Second build (c87da98).** The tap stage removes each diode outside the tap fence on a tap output (six), and every
tap net then runs from its repeater to its pin only. ``make revision`` rebuilt the revision alone (19 minutes):

- Tap stage: 48 buffers along the old wires and 6 diodes removed, 48 tap pins placed from ``doc/pins_eco.csv``, 15 s.
- Detailed route: no violations, 6 minutes, no antenna round.
- ECO rounds on the revision's own sign-off configuration: the first extraction gave setup +0.052 ns and hold +0.046 ns
  with the revision's budgets and no electrical miss; one round ran (no cell added for slew or load), and the second
  extraction passed electrical and slack (setup +0.052 ns, hold +0.049 ns), which ended the loop.

**Sign-off of the revision (c87da98).** ``frozen`` failed on one item, ``frozen.except names that match no change:
ANTENNA_*``: the check does not count the removed diodes, and placement, pins and pin order each allowed the 48 changes
of the other excepts. design, size, structure, placement, equiv, antenna, bench, grid, parasitics, electrical, slack,
corners, crossings, coverage, macros, clocks, constrained, rtl, exceptions, sdc, gatesim, routing and power had passed
when that run was stopped, before DRC, LVS, IR, mutants and goals had ended. e534a09 dropped the except, and the
sign-off ran again on the same database; its result follows.

The project's checks on the revision's database, with the first revision sign-off's SPEF:

.. code-block:: text

   scan_shift: PASS
   check_layout: build/bte_eco/6_final.odb, eco revision
   check_layout: utilization 52.6% <=53.0% PASS
   check_layout: pins 0 0 PASS                          (tap pins in the north half of the east edge, against
                                                         doc/pins_eco.csv)
   check_layout: insertion/clk/slow 2.816ns <=3.0ns PASS
   check_layout: skew/clk/slow 0.515ns <=0.6ns PASS
   check_layout: insertion/clk/fast 1.416ns <=3.0ns PASS
   check_layout: skew/clk/fast 0.386ns <=0.6ns PASS
   check_layout: every distance, aspect and pclk item PASS as in the base

.. code-block:: text

   PASS  every group but the four below, frozen included (placement, pins and pin order each allow the 48 changes of
         the excepts); figures: 1 cell added, 48 removed, none resized or moved, eco_cell_share_pct 0.001
   N/A   lock, rebuilt, levels, faults; record (19 figures written to runs/signoff.csv)
   SIGNOFF PASS bte_eco: 29 passed

Setup +0.052 ns and hold +0.049 ns with the revision's budgets, clock-pin slew 88.8 ps, power 101.3 mW, static drop
0.129%. The revision's sign-off ran from 23:57 to 00:50; its views were not built.

After the sign-off
------------------

``make paths-bte`` and ``make views-bte`` were first started in the clone with ``THREADS=4``. The stamps hold the
thread count, so make took synthesis for changed, deleted ``build/bte/1_*`` and started Yosys; it was stopped within
a minute, before any later stage ran. ``make synth THREADS=8`` then rebuilt the synthesis outputs: ``1_synth.v``
equals the one of the run (same MD5 as the working build's, whose final netlist equals the run's), so the
floorplan stage's stamp and every later one held, and ``make paths-bte THREADS=8`` ran on the signed-off database
without rebuilding a stage. The worst paths are in ``paths_base.rst``.
