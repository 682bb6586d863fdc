Release 1.2: three RTL defects mended, both revisions laid out again
====================================================================

Release 1.2 mends three defects of the RTL of release 1.1 and lays both revisions out again from the mended RTL with
the flow of release 1.1, which is unchanged. No functional ECO was used: the base is rebuilt from synthesis, and the
interface revision is built by its ECO on the new base.

Defects and tests
-----------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend (d2b4b04)
   * - A read of the angle-state window during a terminal's first update after a core reset could return the memory's
       old elevation word (for example ``0x5182cc08`` where the update wrote ``0xffffdb00``).
     - ``ANGLE_VALID[t]`` was set with the azimuth write (update stage 4), two cycles before the elevation write, and
       the window takes the valid bit with the read.
     - The bit is set with the elevation write.
   * - ``LATE_COUNT`` missed a retrain that finished 65,539 to 67,636 cycles after its block, and likewise past every
       further multiple of 65,536.
     - The age was the 16-bit difference of ``cycle_count`` and the block's stamp, which wraps.
     - Every register that holds a stamp (capture slot, trainer, the write-back waiting in the tap sender, the update
       being sent) keeps an aged flag, set when the count's top four bits reach the stamp's plus two (4,097 to 8,192
       cycles after the stamp, for 4,096 cycles), and passed on with the stamp. The late check counts when the flag is
       set or the difference exceeds 2,097.
   * - The simulation stopped on the trainer's assertion ``symbol_in_window`` for a capture burst of more than 64
       beats into the memory being replayed, which the specification allows.
     - The assertion forbade a due symbol with an empty read-ahead buffer, which is the hold itself.
     - The assertion ``symbol_in_buffer`` checks instead that no symbol is taken from an empty buffer.

Each defect has a test in an existing run of the bench (``model/gen_cases.py``, commits 4fc1a16 and df51a33). Each was
run with ``signoff run signoff/bte.toml --only bench`` on the RTL of a641b69 (release 1.1's RTL) and of d2b4b04:

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - RTL of a641b69
     - RTL of d2b4b04
   * - ``core_reset``
     - After a second core reset, each of the 32 terminals' first update is met by one read of its elevation angle or
       rate, issued 29 to 44 idle cycles after the fourth offset block, so that the reads reach the port on every free
       cycle from before the azimuth write to after the elevation write. Each is an ``o`` line that takes 0 or the new
       word.
     - fails: ``read of 34e8 gave ffe801e9, expected 00000000 or ffe6c09f``; 7 of the 32 reads fall between the two
       writes and return the old word
     - passes
   * - ``lost_dwell``
     - Boresight blocks of terminals 16, 17 and 18, then ``CTRL.ENABLE`` = 0 for 65,640 cycles. Meanwhile 16 waits
       written back in the tap sender, 17 waits at its write-back and 18 in its capture slot (``STATUS`` reads
       ``0x010c``). Their updates end 66,085, 66,051 and 67,046 cycles after their blocks, and ``LATE_COUNT`` is read
       after the first two and after the third.
     - fails: ``LATE_COUNT 8, but 10 updates finished later than 2100 cycles``
     - passes
   * - ``cut_block``
     - Boresight blocks of terminals 5 and 6, 300 idle cycles, then a block of terminal 8 cut after 63 beats and a
       whole block of terminal 30 in the same slot: a burst of 127 beats into the memory that 5 is replayed from. The
       taps of 5, 6 and 30 are compared with the model.
     - stops: ``Assertion failed in bte_tb.dut.lms.symbol_in_window``
     - passes; the trainer holds for 32 cycles

The ``lost_dwell`` test was also run on three copies of the mended RTL, each with one aged flag's set term tied to 0.
Each fails: the capture slot's (``LATE_COUNT 10, but 11 updates finished later than 2100 cycles``, terminal 18
missed), the trainer's and the waiting write-back's (``LATE_COUNT 9, but 10 ...``, terminal 17 or 16 missed). The flag
of the update being sent cannot be seen by a test: it could only be set during an 18-cycle send whose age reaches
4,097, which the 16-bit difference already counts.

Coverage and mutants on the mended RTL: lines 1,473 of 1,479, branches 494 of 499 (493 before; the trainer's hold
branch is now reached), mutants 30 of 30 caught, control 19 of 20 with the same survivor 98 as before.

Not tested: retrain ages close to the window's edges (65,539 and 67,636 cycles) and past later multiples of 65,536;
the 93-beat lower end of the burst (the test uses 127 beats). The angle-state sweep depends on where ``pclk`` falls
against ``clk``, which is fixed in the bench; a change of the traffic earlier in ``core_reset`` could move the reads.

Layout run
----------

``make signoff`` with ``RECORD=1`` in a fresh clone at commit d2b4b04, with an empty build folder, an empty ``HOME`` and
eight threads, started at 08:55. Synthesis, every stage of the base, the interface ECO revision, both sign-offs and the
project's own checks ran at that commit, and the clone was not touched while it ran. It ended after 169 minutes with the
line ``signoff: 9 passed, 0 failed`` and SIGNOFF PASS for both configurations. The bench's new tests were committed
after the run had started, so this run's bench group ran the cases of d2b4b04; the release bars below ran them.

Stage times (file time stamps): synthesis 1.4 min, floorplan and grid 0.4 min, placement 3.3 min, reset 1.5 min, tree
3.9 min, test-mode hold 0.6 min, global route with clock matching 6.7 min, repair with a second full global route
16.1 min, detailed route 30.4 min, two ECO rounds with three sign-off extractions and the GDS 31.0 min: 95 minutes to the
base's GDS. The base's sign-off took 66 minutes with the project's checks, 57 of them DRC, beside the revision's flow
and sign-off and, for 14 minutes, a CI run.

Base
----

Global route and clock matching (``6_1_grt.log``, global-route estimates, late arrivals at the slow corner):

.. code-block:: text

   clock_before: all clock pins, late at the slow corner: 1.636 to 2.163 ns, skew 0.527 ns
   clock_match: kept the state after pass 2, skew 0.307 ns; 38 changes to restore it
   clock_match: 25 unused rungs taken out
   clock_matched: all clock pins, late at the slow corner: 1.617 to 1.924 ns, skew 0.307 ns

The tree is accepted at global route (0.307 ns against the bound of 0.33 ns). Repair added 102 hold buffers and ended
with setup +0.016 ns and hold +0.036 ns on global-route parasitics (+0.076 and +0.062 ns in release 1.1). Detailed
routing ended with no violation.

The routed base read 0.540 ns of skew on the sign-off's parasitics (0.444 ns in 1.1), 0.23 ns above its global-route
figure, with the west pass-through stage latest (``clkbuf_entry_0``, 2.059 to 2.163 ns). Its worst setup paths ran from
``soft_in_data`` pins into the west stage through the port-net hold delay cells, which hold repair had placed away from
the port buffers:

.. code-block:: text

   -0.6182 soft_in_data[46] passthrough.west_data[46]$_DFF_P_
      2  368.2646    1.1702    0.9284    6.1209 ^ soft_in_data[46] (in)
      1  333.3231    2.1030    2.3857    8.5067 ^ hold30330/X (sg13g2_dlygate4sd3_1)
      1   25.5200    0.1421    0.8846    9.3913 ^ port_buffer20468/X (sg13g2_buf_4)

ECO rounds (``6_3_eco_N.log``; arrivals on the sign-off's SPEF of each round's input):

.. code-block:: text

   eco_clock_1: all clock pins, late at the slow corner: 1.623 to 2.163 ns, skew 0.540 ns
   eco_match_1: 3 unused rungs taken out
   eco: 54 clock changes, 17 ladder nets routed again
   eco: 24 nets over their slew or load limit, each driven by a buf_8
   eco: 42 cells added, 401 nets routed again
   eco_verdict: electrical: capacitance/func/slow_1p08V_125C 2 pins over; worst hold30431/X 318.8 fF (at most 300), hold30336/X 314.8 fF (at most 300)
   eco_verdict: slack: setup/func/slow_1p08V_125C -0.037824 ns (at least 0), soft_in_data[33] to passthrough.west_data[33]$_DFF_P_/D; 1 of 15859 endpoints miss, by 0.03782 ns in all
   eco_verdict: 4 items miss in build/bte/eco_round_2/report.json
   eco_clock_2: all clock pins, late at the slow corner: 1.556 to 2.055 ns, skew 0.499 ns
   eco: round 2, no clock changes
   eco: 2 nets over their slew or load limit, each driven by a buf_8
   eco: 9 cells added, 18 nets routed again
   eco_verdict: 0 items miss in build/bte/eco_round_3/report.json
   eco: final database from 6_3_eco_2

The first round's matching moved 25 entries to another rung and resized 14 more in place, each printed as an
``eco_match_1`` line with its subtree's middle and the aim of 1.809 ns, and took 3 unused rungs out. It moved the west
pass-through entry down from rung 1 to rung 0 of ``spine_0``. The skew fell from 0.540 to 0.499 ns. The latest subtree
after the round is ``clkbuf_entry_44`` (the tap sender's ``hold_upper`` registers): it stayed on ``spine_7``'s rung 1,
and went from 1.887-1.900 ns to 2.041-2.055 ns when the round moved ``clkbuf_entry_43`` (64 pins) from rung 2 onto that
rung. This is the limit described for release 1.1: the matching counts a rung's delay as fixed while a rung's net is
shared. The second round repaired the last setup miss and the two hold cells over their load.

.. code-block:: text

   SIGNOFF PASS bte: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   scan_shift: PASS
   four_state: PASS
   check_layout: utilization 51.2% 51.0-53.0% PASS
   check_layout: insertion/clk/slow 2.055ns <=3.0ns PASS
   check_layout: skew/clk/slow 0.499ns <=0.6ns PASS
   check_layout: insertion/pclk/slow 0.988ns <=3.0ns PASS
   check_layout: skew/pclk/slow 0.034ns <=0.6ns PASS
   check_layout: insertion/clk/fast 0.936ns <=3.0ns PASS
   check_layout: skew/clk/fast 0.208ns <=0.6ns PASS
   check_layout: 28 items, 0 failed, 0 not run, build/bte/6_final.odb

Setup +0.054 ns (func, slow), hold +0.050 ns (fast), recovery and removal met in every mode and corner, 7,544 registers
equal to the RTL, clock-pin slew 128.1 ps (at ``lms.rt_wr_data[33]``, on the trainer's output gate; 88.3 ps in 1.1),
81,192 placed cells, utilization 51.2%, power 86.6 mW (20.1 mW clock) at the typical corner on the workload, static drop
0.103% (1.24 mV), DRC 0 and LVS clean with the SRAMs as black boxes. Power, drop and slew are estimates (SRAM
abstracts, typical corner). Bench, coverage (lines 99.6%, branches 98.8%) and mutants (30 of 30, control 19 of 20 with
survivor 98) passed on the cases of d2b4b04.

Power by group, typical corner, workload (``python3 scripts/power_groups.py build/signoff/bte/power``; estimates):

.. code-block:: text

   group              cells   internal  switching    leakage      total   share
   clock               1844     11.339      8.740      0.002     20.081   23.2%
   sequential          7544     36.967      3.160      0.006     40.133   46.3%
   combinational     265091      6.866     17.008      0.009     23.883   27.6%
   macro                 11      2.512      0.002      0.002      2.515    2.9%
   all               274490     57.683     28.910      0.018     86.611  100.0%

The tree on the final base with the sign-off's SPEF (``scripts/clock_report_run.tcl`` with ``CLOCK_REPORT_DB``,
``CLOCK_REPORT_PARASITICS`` and the flow's ``SLOW_LIBS`` and ``FAST_LIBS``). Arrivals by region are midway between
early and late; the skew that the layout check reads is late.

.. code-block:: text

   region                                           pins    slow   mean    max     fast   mean    max
   tracking                                         2004   1.658  1.766  1.867    0.762  0.823  0.883
   spine                                            1422   1.544  1.754  1.957    0.693  0.802  0.891
   training                                         2898   1.597  1.783  1.904    0.734  0.828  0.866
   passthrough_west                                  194   1.680  1.709  1.778    0.791  0.804  0.835
   passthrough_east                                  194   1.639  1.661  1.705    0.733  0.743  0.760
   sram                                               11   1.482  1.631  1.740    0.705  0.740  0.791
   all                                              7458   1.482  1.766  1.957    0.693  0.815  0.891

   overall (ns)             pins    min   mean    max   skew
   slow, late               7458  1.556  1.854  2.055  0.499
   fast, late               7458  0.728  0.856  0.936  0.208
   clock_report: slow late: insertion 2.055 ns, skew 0.499 ns, earliest angle_loop.state_memory.macro/A_CLK, latest tap_sender.hold_upper[12]$_DFF_P_/CLK
   clock_report: tail at the slow corner, mean 1.766 ns: 0 pins above 1.966 ns, 0 above 2.066 ns
   clock_report: clock nets of clk with pins below and above a macro, across its width
     clknet_entry_38                                2 pins   528.1 um  driver clkbuf_entry_38, across beam_banks.banks[3].sram, tap_sender.rounded_taps
     clknet_entry_36                                2 pins   408.2 um  driver clkbuf_entry_36, across tap_sender.rounded_taps
     clknet_4_12__leaf_lms.output_clock             6 pins   406.7 um  driver clkbuf_4_12__f_lms.output_clock, across capture.capture_b
   clock_report: 3 clock nets of clk cross a macro

The report's table of arrivals by level came out empty on this database, and that was not looked into. Clock-network
cells: 1,812 on ``clk`` and 32 on ``pclk``, 49,484 um2 (1,874 and 50,587 um2 in 1.1). Hold repair holds 1,138 cells
outside the clock networks: 835 delay cells elsewhere, and 282 delay cells and 21 buffers on port nets.

Worst setup paths of func at the slow corner (``make paths``, ``paths_base.rst``): all ten run between registers, the
worst +0.054 ns from ``monopulse.stage_shift[4][0]`` to ``angle_loop.err_az[2]``. No port-net hold cell lies on them.

Interface ECO revision
----------------------

.. code-block:: text

   tap_bus: 48 tap outputs, 48 buffers along the old wires removed
   tap_bus: 6 antenna diodes along the old wires removed
   changes: 0 cells added, 54 removed, 0 resized or moved, 48 nets routed again
   changes: 0 cells added, 0 removed, 0 resized or moved, 0 nets routed again
   eco_verdict: 0 items miss in build/bte_eco/eco_round_2/report.json
   ports: tap min slack 0.370 ns at the slow corner, tap_data[0]
   ports: pilot min slack 0.625 ns at the slow corner, pilot_in.pin_data[13]$_DFF_P_/D
   PASS  frozen       8 of 8 items passed, 393 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bte_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   scan_shift: PASS
   check_layout: utilization 51.2% 51.0-53.0% PASS
   check_layout: pins 0 0 PASS
   check_layout: insertion/clk/slow 2.054ns <=3.0ns PASS
   check_layout: skew/clk/slow 0.499ns <=0.6ns PASS
   check_layout: insertion/clk/fast 0.936ns <=3.0ns PASS
   check_layout: skew/clk/fast 0.208ns <=0.6ns PASS
   check_layout: 28 items, 0 failed, 0 not run, build/bte_eco/6_final.odb

The revision's tree is the base's, frozen, and its ECO round made no change. ``frozen`` passes every item with 54 cells
removed (the 48 ``tap_wire_*`` buffers and 6 antenna diodes on the old tap wires) and none added, moved or resized, so
``eco_cell_share_pct`` is 0 against the goal of 4. Setup +0.054 ns and hold +0.050 ns under the revision's budgets,
clock-pin slew 121.5 ps, 81,138 placed cells, power 86.4 mW (20.0 mW clock, an estimate), static drop 0.103%.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 base (58c99a8)
     - 1.2 base (d2b4b04)
     - 1.2 revision
   * - Setup, worst (ns)
     - +0.028
     - +0.054
     - +0.054
   * - Hold, worst (ns)
     - +0.050
     - +0.050
     - +0.050
   * - Skew at global route, routed, final (ns, slow)
     - 0.312, 0.444, 0.431
     - 0.307, 0.540, 0.499
     - 0.499 (frozen)
   * - Insertion, ``clk``, slow and fast (ns)
     - 2.222 and 1.006
     - 2.055 and 0.936
     - 2.054 and 0.936
   * - Registers, cells at synthesis, placed cells
     - 7,533, 61,954, 81,069
     - 7,544, 62,210, 81,192
     - 7,544, 81,138 placed
   * - Utilization
     - 51.3%
     - 51.2%
     - 51.2%
   * - Clock-pin slew, typical (ps)
     - 88.3
     - 128.1
     - 121.5
   * - Power, typical (mW, estimate)
     - 87.3
     - 86.6
     - 86.4
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks

After the run
-------------

In the same clone, without another stage being built:

- ``make views-bte`` and ``make views-bte_eco``, each with the sign-off's parasitics of its revision, whose reports name
  each database's hash. For both revisions every model read back with the flat block's clock latency, and the
  clock-to-output of all 322 outputs lay within +1.8% of flat at the slow corner, +1.9% at the typical and +2.0% at the
  fast corner. The abstract holds 645 pins, 643 signal pins on Metal2, Metal3 and Metal5 and the supplies on TopMetal1.
- ``make paths``, written into ``paths_base.rst`` and ``paths_eco.rst`` by ``scripts/paths_rst.py``: base pilot inputs
  +2.715 ns and tap outputs +2.040 ns of setup slack; revision pilot inputs +1.827 ns and tap outputs +1.982 ns under
  its budgets.
- The clock report and power by group above.

.. code-block:: text

   models: clk insertion, earliest and latest (ns), slow_1p08V_125C 1.395 1.871, typ_1p20V_25C 0.935 1.212, fast_1p32V_m40C 0.662 0.860
   models: tap_valid clock-to-output, late and early (ns), slow_1p08V_125C 2.910 2.845, typ_1p20V_25C 1.896 1.850, fast_1p32V_m40C 1.304 1.281
   (revision)
   models: clk insertion, earliest and latest (ns), slow_1p08V_125C 1.395 1.870, typ_1p20V_25C 0.935 1.212, fast_1p32V_m40C 0.661 0.860
   models: tap_valid clock-to-output, late and early (ns), slow_1p08V_125C 2.271 2.227, typ_1p20V_25C 1.459 1.425, fast_1p32V_m40C 0.990 0.974

Release bars
------------

The clone was then moved to 5143937, which adds the bench's new tests (generator and cases), the documents and the
renewed ``runs/signoff.csv`` to d2b4b04 and changes no input of a layout stage, and ``signoff run --release`` ran on both
configurations there, each with its own ``--out`` and six threads, beside the views and paths. Every group ran again on
the run's databases, the bench with its new tests.

.. code-block:: text

   signoff run signoff/bte.toml --release -j 6 --out build/signoff/release_bte
   PASS  bench        16 of 16 items passed, 316 s
           note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 1130 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1263 s
           note: survivor 98 (control): rtl/bte_sram_256x64.sv:16: beam_banks.banks[0].sram.write stuck at 0 in '~write', in the logic of beam_banks.banks[0].sram.macro
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bte: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/bte_eco.toml --release -j 6 --out build/signoff/release_bte_eco
   PASS  bench        16 of 16 items passed, 293 s
           note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
   PASS  frozen       8 of 8 items passed, 413 s
   PASS  drc          3 of 3 items passed, 1158 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1296 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bte_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Both pass the release bars. At a release the sign-off leaves the kit's extra DRC rules out for a design of over 10,000
cells; those rules ran and passed in the run's own sign-off of each revision. ``lock`` is not applicable in the clone,
which has no lock folder beside it; ``signoff lock`` in the working checkout gave LOCK PASS. Release 1.2 is tagged
``release-1.2`` at 5143937.

The bench's twelve runs exceed the sign-off's guidance of 40 s together. On the idle machine, with
``signoff run signoff/bte.toml --only bench -j 4`` run twice on each RTL and bench, the runs' wall times added up to
35.8 and 38.9 s with the cases of release 1.1 and to 46.2 and 44.8 s with those of release 1.2. The new tests add about
2.0 s in ``lost_dwell`` (the hold must pass 65,536 cycles) and 1.7 s in ``core_reset``; the rest is the spread between
runs, and ``burst`` alone takes 19 to 22 s. The sign-off notes the excess and passes.

CI
--

``.ci/run`` in a fresh clone of df51a33 (the bench's new tests included) with an empty ``HOME`` and four threads, beside
this run's sign-off, ended ``ci: 6 passed, 0 failed`` in 14 minutes. Its bench group passed 16 of 16 items with the new
cases, and coverage and mutants passed.

Not run here: a chip-level flow reading the views, the kit's density rules (the block is delivered without fill), and
the stricter antenna deck of the kit's notes on hardened blocks, which applies to a top that takes the block's GDS. The
rise of the clock-pin slew and the placement of the port-net hold cells were not traced.
