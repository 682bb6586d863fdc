Clock tree by plan, first attempt
=================================

Release 1.0's tree is the tree builder's stock tree, padded after the fact (``clock_release_1_0.rst``). The tree stage
of 60ca6e4 (``flow/cts.tcl``) builds it by plan instead:

- Every register of ``clk`` belongs to one subtree: its fence (pass-through stages, pilot, steering, tap, the read
  strips), or else the west, middle or east part of its channel (tracking, spine, training). Every clock gate starts a
  subtree of its own, and every SRAM clock pin is a subtree of one, a buf_8 beside the pin edge.
- Channel parts and gated nets are built by the tree builder, one net each (``-clk_nets``), with no dummy loads. It
  skips a net that a buffer drives, so a channel part's root is a pair of inverters. Fenced registers get a tree by
  bisection, every buffer at its group's centre.
- A buf_16 at the pin drives 1,462 um to the root at the registers' centre (1300, 799 um, in the gap between the
  reciprocal table and bank D), which drives one tap for each channel. The two largest subtrees (the trainer's
  ``pipe_gate`` and ``ring_gate``, 1.21 and 1.18 ns of their own at the slow corner) hang on the training tap. The other
  subtrees are grouped by place, at most six to a group, with a buf_16 from the tap at the group's centre, a ladder
  of buf_4 rungs beside it (0.12 ns a rung at the slow corner) and a buf_8 entry for each subtree on the rung that
  brings its mean arrival nearest the aim. The entries keep a move from changing the other subtrees' arrivals.
- No padding is added in the tree stage or the ECO rounds. The ECO rounds may resize an entry one step (buf_4, buf_8,
  buf_16) when its subtree lies more than 60 ps from the middle, and print each resize.

Tree stage
----------

Each row is the tree stage on release 1.0's reset-stage database (placement estimates, arrivals midway between early
and late as the flow prints them; the layout check reads the late arrival, about 0.1 ns later and 0.02 ns wider).

.. list-table::
   :header-rows: 1

   * - Build
     - Slow (ns)
     - Skew slow
     - Fast (ns)
     - Skew fast
   * - Release 1.0, stock tree with padding
     - 2.066 to 2.525
     - 0.459
     - 0.937 to 1.182
     - 0.245
   * - One ladder per channel, fans at the tap
     - 1.824 to 2.321
     - 0.497
     - 0.850 to 1.085
     - 0.235
   * - Ladders per group with entries, SRAMs as subtrees
     - 2.200 to 2.606
     - 0.406
     - 0.994 to 1.203
     - 0.209
   * - Largest subtrees on the tap, no trunk repeater, no far-sink buffers
     - 1.899 to 2.261
     - 0.362
     - 0.900 to 1.075
     - 0.175
   * - Fenced registers by bisection (with dummy loads)
     - 1.896 to 2.275
     - 0.379
     - 0.898 to 1.083
     - 0.185
   * - Same without dummy loads (60ca6e4)
     - 1.894 to 2.257
     - 0.363
     - 0.897 to 1.088
     - 0.191

With one shared ladder per channel, every regrouping changed the load of the fans that drive the long wires and the
matching did not settle (subtree means 0.30 ns apart after three passes). Ladders per group with an entry for each
subtree settle in one or two passes, to means 0.17 to 0.18 ns apart. On the last build, late figures: insertion
2.388 ns, skew 0.398 ns slow and 0.194 ns fast. The tree has 2,241 cells on ``clk`` (63,549 um2 with 382 dummy loads)
against 3,106 cells (82,263 um2) at release 1.0's tree stage; the ladders hold 67 rungs.

Global route
------------

Four builds were taken through repair and the global-route stage. The first four stopped in the stage's incremental
route after hold repair:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The cause was the tree builder's tree of the west pass-through stage: a leaf net below the capture-A row, with
0.5 pF and 0.72 ns of wire delay at the fast corner, clocked ``passthrough.west_data[6]`` at 1.84 ns against 0.87 ns
for its neighbour in the scan chain. Hold on that link missed by 0.72 ns, and its repair buffers crowded the west
corridor end. Taking the tree builder's non-default rules off did not change it. With the fenced registers built by
bisection, the build reached the end of the global-route stage with no overflow, setup +0.060 ns and hold +0.023 ns
(slow and fast, global-route estimates). Hold before repair was -0.821 ns with 105 ns of total, against -2.044 ns and
711 ns in release 1.0.

Its clock at global route (``scripts/clock_report.tcl``, late arrivals as the layout check reads them):

.. code-block:: text

   slow, late               7447  1.767  1.998  2.220  0.452
   fast, late               7447  0.804  0.905  0.992  0.188

Insertion is 2.220 ns. The skew of 0.452 ns misses the acceptance bound: release 1.0's pins under no macro-crossing
net were routed at most 0.069 ns later than global route estimated them (``clock_release_1_0.rst``), so a tree is
accepted at global route only at 0.33 ns or less at the slow corner. Two clock nets still cross a macro at the tree
stage: ``clknet_entry_23`` across the reciprocal table, and a leaf of the gate ``_246555_`` (sinks from y 610 to
1,086 um) across the rounded-tap macro. The ECO's entry rule, tried on this database with global-route estimates,
finds ten or more subtrees more than 60 ps from the middle, so the placement estimates that the ladders are matched on
do not hold at global route.

Second attempt: matching at global route
----------------------------------------

``flow/clock_match.tcl`` (fd243da) matches the subtrees again inside the global-route stage, after the first global
route and before any repair. A subtree is what one entry drives, or a gate hung straight on a tap. Its earliest,
mean and latest arrival are the late arrivals at the slow corner on global-route estimates, the SRAM pins counted
later by their lead. The aim is the middle of the two gated subtrees on the training tap. Each entry moves to the rung
that brings its subtree's middle nearest the aim (rungs are added at a ladder's foot where needed), and an entry still
more than 25 ps off takes one size stronger or weaker. The changed wires are routed again after each pass, and after
the first pass only subtrees more than 40 ps off move. Skew below is over every register and SRAM clock pin, late
arrivals at the slow corner, as the layout check reads it.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Before
     - After each pass
     - Kept
   * - ``clock_match`` in a session on the first attempt's global-route database (w5)
     - first attempt, SRAM lead 0.15 ns
     - 0.452
     - 0.314, 0.340, 0.286 (subtrees, SRAMs counted 0.15 ns later)
     - last pass; the SRAM pins, 0.15 ns early, then lay below every register
   * - Global-route stage, first version (w6)
     - first attempt
     - 0.446
     - stopped: ``STA-2151 Unknown rise/fall edge ''`` at a rung output, which has no active edge of its own
     - 
   * - Tree stage and global-route stage (w7)
     - SRAM lead 0.10 ns
     - 0.414
     - 0.310, 0.285, 0.349
     - last pass, 0.349
   * - ``clock_match_run`` on the first attempt's global-route database
     - first attempt, lead 0.10 ns
     - 0.452
     - 0.305, 0.306, 0.371, 0.344
     - pass 0, 0.303 after the unused rungs were taken out
   * - Tree stage and global-route stage of fd243da (w8, six threads)
     - SRAM lead 0.10 ns
     - 0.414
     - 0.310, 0.285, 0.346, 0.377
     - pass 1, 0.292 after the unused rungs were taken out

A pass can end further apart than the one before: entries share their rung's net, so a resize to buf_16 loads the rung
and moves its neighbours, and a wire routed again can take another way. In w7, the 387-pin subtree of
``clkbuf_entry_52`` went from 1.865 to 2.020 ns to 1.933 to 2.087 ns in the third pass, when it and two neighbours on
its ladder were resized. The stage therefore keeps the state with the least skew and restores it. With the lead at
0.15 ns, the eleven SRAM pins were the earliest pins of the block; at 0.10 ns they lie within the registers' spread.

Two stops followed in the repair after the matching (w8). In the same session, ``repair_design`` stopped at once with
``[ERROR EST-0104] inconsistent parasitics state``; sessions on the first attempt's database showed the same with or
without the unused rungs taken out, and none after plain incremental routes, so the matching's netlist edits are the
cause. A database written after the matching and read by a new session repaired cleanly, so the stage became two
sessions (f61fa33). Its repair then ended in ``[ERROR GRT-0116] Global routing finished with congestion`` at the last
incremental route, after antenna repair: incremental routes on routes read from the database ran no extra iterations
to remove overflow. The repair session now routes the matched netlist again in full before it repairs (8704655),
which is the order in which the first attempt's repairs had routed clean.

With the netlist routed again in full, the repair session of w8 read 0.297 ns before any repair (1.734 to 2.031 ns)
and ended the stage with no overflow, setup -0.027 ns and hold +0.080 ns at the slow corner, and hold +0.070 ns at the
fast corner (global-route estimates). Hold before repair was -0.160 ns with 0.77 ns of total (-2.044 ns and 711 ns in
release 1.0), and hold repair added 147 buffers. ``scripts/clock_report_run.tcl`` on that stage's database:

.. code-block:: text

   overall (ns)             pins    min   mean    max   skew
   slow, late               7447  1.734  1.912  2.028  0.293
   fast, late               7447  0.778  0.867  0.939  0.160
   clock_report: 2 clock nets of clk cross a macro

The clock network of ``clk`` has 1,836 cells there (294 buf_16, 1,379 buf_8, 76 buf_4), 50,386 um2 with ``pclk``,
against 3,106 cells at release 1.0's tree stage. The two crossing nets are those of the first attempt.

The tree is accepted at global route: 0.293 ns at the slow corner and 0.160 ns at the fast corner against the bound of
0.33 ns, with an insertion delay of 2.028 ns. The subtrees with the widest spread of their own set the rest: the tree builder's nets of the 491-pin
tracking middle part (1.847 to 2.026 ns) and the 387-pin tracking west part (1.863 to 2.018 ns), and ``ring_gate``
(1.774 to 1.975 ns).

Routed base
-----------

``make signoff RECORD=1`` in a fresh clone of 8704655 with an empty build folder and an empty ``HOME``, meant as the
release run of 1.1, built the base from synthesis to detailed routing with the same global-route figures as w8 (the
clock before repair read 1.734 to 2.031 ns, skew 0.297 ns, at eight threads as at six). The sign-off's extraction of
the routed database, before any ECO, gives (``scripts/clock_report_run.tcl`` with that SPEF):

.. code-block:: text

   overall (ns)             pins    min   mean    max   skew
   slow, late               7447  1.751  1.981  2.215  0.464
   fast, late               7447  0.786  0.902  1.000  0.214
   clock_report: slow late: insertion 2.215 ns, skew 0.464 ns, earliest capture.capture_a.macro/A_CLK, latest passthrough.west_data[45]$_DFF_P_/CLK

The routed skew is 0.17 ns above the global-route estimate, against the 0.069 ns measured on release 1.0's pins. The
offset is not uniform: the fenced pass-through and tap registers came out 0.1 to 0.2 ns later than at global route
(``passthrough_west`` 2.031 to 2.110 ns midway, ``tap`` 2.047 ns, against a mean of 1.886 ns), so that matching on
global-route estimates leaves them late. The first ECO round resized 24 entries by one step each, as its rule allows.

The run then stopped in the second ECO round:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 172 s
           fail slow_1p08V_125C: 2 of 82047 loaded nets have no or partial parasitics (unrouted or open?): clknet_trunk_port, clknet_tap_spine
   Error: clknet_trunk_port 2 pin not visited #guides = 13
   [ERROR DRT-0206] checkConnectivity error.

The first round's incremental routing had left two of the trunk's nets open, both with the trunk's non-default rule,
though none of their pins had changed or moved. With the trunk partly unwired, the second round's extraction read
every subtree about 0.25 ns early (skew 0.425 ns), so its resizes went the wrong way as well. The stage did not
notice, since a round was judged on the electrical and slack checks alone. Since 670bc13 the rounds take the rule off
every net that carries one and route those nets again once: its comment names only the trunk's nets, but the tree
builder's upper nets carry rules of their own, and the first round of the next pass stripped 245 nets (the comment
was corrected afterwards, with the code unchanged), and a round is final only when the sign-off's parasitics check passes as
well (``tests/cases/eco_open_net``: ``scripts/eco_verdict.py`` exits 1 on it). The script's ``make signoff`` went on
from the base's ECO stage in the same clone at 670bc13 (the stamps named only that stage as changed); that pass is not
from an empty build folder, so it is no release run.

Working pass at 670bc13
-----------------------

The base's ECO rounds of the working pass took the non-default rules off 245 nets in the first round and rerouted
them, and the round's sign-off extraction found no open net. The rounds read (``eco_clock_N`` lines of the ECO logs,
late arrivals at the slow corner on the sign-off's SPEF of the round's input):

.. code-block:: text

   eco_clock_1: all clock pins, late at the slow corner: 1.751 to 2.215 ns, skew 0.464 ns
   eco_clock_2: all clock pins, late at the slow corner: 1.754 to 2.260 ns, skew 0.505 ns
   eco_verdict: 7 items miss in build/bte/eco_round_2/report.json
   eco_verdict: 0 items miss in build/bte/eco_round_3/report.json
   eco: final database from 6_3_eco_2

The first round resized 24 entries and the second 2, each by one step, as named in the logs. Taking the rules off
made the upper nets slower, and the latest subtree, the west pass-through stage (``clkbuf_entry_0``, 194 pins, 2.179
to 2.260 ns), already had a buf_16 entry, so the rule could not move it further. On the final database with the
sign-off's SPEF (``scripts/clock_report_run.tcl``):

.. code-block:: text

   overall (ns)             pins    min   mean    max   skew
   slow, late               7447  1.754  1.992  2.260  0.506
   fast, late               7447  0.808  0.909  1.021  0.213
   clock_report: tail at the slow corner, mean 1.897 ns: 85 pins above 2.097 ns, 0 above 2.197 ns
   clock_report: 2 clock nets of clk cross a macro

By region (slow corner, midway): the fenced pass-through west stage reads 2.075 to 2.152 ns and the tap registers
2.017 ns, against a mean of 1.897 ns; every other region lies within 1.739 to 2.048 ns. The SRAM pins read 1.670 to
1.859 ns, so the earliest pin is an SRAM clock (``capture.capture_a``) and the latest a west pass-through register.

Cells (final database): the clock networks hold 1,868 cells (1,836 on ``clk``), 50,408 um2, against 4,302 and
99,026 um2 in release 1.0: 312 buf_16, 1,379 buf_8, 88 buf_4, 18 inverters and 71 clock gates. Of those, the
planned matching cells are 18 group buffers, 45 rungs and 103 entries. Outside the clock networks, hold repair holds
944 delay cells elsewhere and 279 on port nets, and 24 buffers (release 1.0: 1,268, 284 and 24), 20,156 um2 against
25,530 um2.

Power, typical corner, workload (the sign-off's power run, ``scripts/power_groups.py``; estimates):

.. code-block:: text

   group              cells   internal  switching    leakage      total   share
   clock               1868     11.768      8.995      0.002     20.765   23.8%
   sequential          7533     36.938      3.178      0.006     40.122   46.0%
   combinational     264613      6.876     16.913      0.009     23.798   27.3%
   macro                 11      2.512      0.002      0.002      2.515    2.9%
   all               274025     58.093     29.088      0.018     87.200  100.0%

Clock power falls from 34.9 to 20.8 mW and the total from 101.5 to 87.2 mW. The sign-off's slack check passed with
setup +0.028 ns and hold +0.050 ns over every mode and corner.

The pass ended ``signoff: 7 passed, 2 failed`` after 93 minutes. Both sign-offs failed ``structure`` alone; every
other check passed, DRC (3,348 s) and LVS included, as did the scan-shift, four-state and layout checks of each
revision (layout check, base: utilization 51.3%, clk insertion 2.260 and 1.021 ns and skew 0.506 and 0.213 ns at the
slow and fast corners; revision: 51.2%, skew 0.507 ns slow). The revision, built by ``make revision`` on that base,
passed ``frozen`` (48 cells removed, none added, moved or resized) with setup +0.056 ns and hold +0.050 ns, and 87.0 mW.

.. code-block:: text

   SIGNOFF FAIL bte (not signed off): 27 passed; failed: structure; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL bte_eco (not signed off): 28 passed; failed: structure; not applicable: lock, rebuilt, levels, faults, record

The base's sign-off failed ``structure``:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 40 s
           fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": max_length29886.A, wire29885.A

The tree builder's ``-repair_clock_nets`` had put repair buffers on the clock port's net ahead of the subtree roots;
the trunk takes every load off that net, and the ladders take the roots, which left eight buffers without a driver,
two of them with an input that no net reached at all. The tree stage now takes out each buffer without a driver
until none is left. A first version that also took out buffers without a load removed two of placement's port
buffers and was dropped. On release 1.0's reset-stage database the fixed tree stage took out the eight buffers
(``wire29885``, ``max_length29886`` and six more), and a scan of its output for inputs that no driver or port reaches
found none, where the working pass's tree-stage database has the two. The fix has not been taken beyond the tree
stage.

The worst setup paths of the working pass's base, read with ``scripts/path_report.tcl`` (the sessions of ``make
paths``, run directly on the pass's final database and the sign-off's SPEF, one session a mode and corner):

.. code-block:: text

   # setup, bte_func, slow corner, slow_1p08V_125C.spef
      0.028  clk  lms.ring[57]$_DFF_P_/Q  lms.rt_wr_data[46]$_SDFF_PN1_/D
      0.056  clk  monopulse.stage_shift[4][4]$_DFF_P_/Q  angle_loop.err_az[4]$_DFFE_PP_/D
      0.073  clk  monopulse.stage_shift[4][4]$_DFF_P_/Q  angle_loop.err_az[2]$_DFFE_PP_/D
   # pilot_inputs worst setup slack 2.678 ns, pil_data[8] to pilot_in.pin_data[8]$_DFF_P_/D
   # tap_outputs worst setup slack 1.806 ns, tap_data[22]$_DFF_PN0_/Q to tap_data[22]

The ten worst setup paths in func are all between registers, and none passes a hold cell. In capture and shift the
worst setup paths start at ports, with 19.99 ns of slack or more. The 279 hold delay cells on port nets are therefore
on none of the worst setup paths; they stay because the fenced pass-through registers arrive 0.1 to 0.2 ns after the
mean against which the port budgets are set.

Fourth attempt: matching in the first ECO round
-----------------------------------------------

The routed arrivals of the fenced pass-through and tap subtrees lie 0.1 to 0.2 ns from the global-route estimates on
which the ladders were matched, and an entry resize moves a subtree by about 40 ps at most. The ECO stage therefore
runs the global-route stage's matching pass (``clock_match_pass``: rung moves, one-step resizes, rungs added at a
ladder's foot, unused rungs taken out) once more, on the sign-off's parasitics of the routed database, with the same
dead band of 60 ps around the same aim. The ladder nets whose pins change are routed again.

It was tried on the working pass's routed base (``6_2_route`` of the clone at 670bc13, skew 0.464 ns slow), with the
sign-off's extraction of each round's output (``signoff run ... --only parasitics,electrical,slack``) and
``scripts/clock_report_run.tcl`` on that SPEF. These are working runs outside the flow's sequence:

.. list-table::
   :header-rows: 1

   * - Round
     - Clock changes
     - Skew, late, slow and fast (ns)
     - Setup and hold, worst (ns)
     - Electrical misses
   * - 1, matching (one pass, then the round's repair)
     - 28 entries: 10 rung moves and 27 one-step resizes
     - 0.374 and 0.193
     - -0.165 (``soft_in_data[5]`` to the west stage) and +0.022
     - 2 hold buffers over 300 fF
   * - 2, matching again
     - 19, several entries moved back
     - 0.385 and 0.194
     - -0.011 and +0.047
     - 1 hold buffer over 300 fF
   * - 2, no matching (repair only)
     - none
     - 0.374 and 0.193
     - +0.040 and +0.052
     - 1 hold buffer over 300 fF (``hold30332``, a buf_1 from the pin ``soft_in_data[5]``)
   * - 3, no matching
     - none
     - 0.374 and 0.193
     - +0.040 and +0.052
     - none; electrical, parasitics and slack pass

The first round's moves bring the west pass-through stage (``clkbuf_entry_0``, from rung 2 to rung 1) and the late
spine and tracking subtrees down by about 0.1 ns, and the earliest subtrees up. Its repair leaves a setup miss on the
west stage's port input, whose capture clock now arrives earlier; the next round repairs it. A second matching round
gained nothing and left new misses, so the flow (58c99a8) matches in the first round only and allows four rounds.
On that base the latest pin fell from 2.260 ns (resizes alone) to 2.166 ns, and no pin lies more than 0.2 ns above
the mean. The two clock nets that cross a macro are unchanged.

Release run
-----------

The release run of 1.1 (``release_1_1.rst``: ``make signoff RECORD=1`` in a fresh clone at 58c99a8, empty build
folder and ``HOME``) gave SIGNOFF PASS for both revisions. Its tree stage took out the dangling repair buffers, and
``structure`` passed. Its tree was accepted at global route at 0.312 ns slow (bound 0.33 ns), read 0.444 ns on the
routed base, and 0.431 ns slow and 0.222 ns fast after the first ECO round's matching (layout check, final base and
revision alike), with insertion 2.222 ns. The figures by region and level, the tail, the crossing nets, the cells by
kind and the power by group are in ``release_1_1.rst``.

The skew target of 0.40 ns at the slow corner stays missed after four attempts: placement estimates (0.452 ns at
global route), global-route estimates (0.464 ns routed), entry resizes in the ECO rounds (0.506 ns), and matching in
the first ECO round on the sign-off's parasitics (0.374 ns on the working pass's base, 0.431 ns in the release run).
The last attempt is limited by the shared rung nets: a move onto a rung lengthens its net and delays the entries
already on it, which one matching pass does not see. The fast-corner target (0.30 ns) is met.
