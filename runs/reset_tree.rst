Reset tree
==========

The second full pass missed recovery at the slow corner in func by 0.288 ns on 29 of 2,296 reset endpoints. The worst path in the sign-off's timing report (func, slow, extracted parasitics) runs from the core reset synchronizer through the test-mode multiplexer and a chain of fanout buffers:

.. code-block:: text

        2   16.7317    0.1182    0.3877    2.7227 ^ core_reset.second$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
        1   17.1956    0.1269    0.2602    2.9829 ^ _242900_/X (sg13g2_mux2_1)
        4  173.9779    0.0786    0.1793    3.1622 ^ place18648/X (sg13g2_buf_16)
        3  137.0236    0.8653    0.7255    3.8877 ^ fanout31537/X (sg13g2_buf_1)
        8  242.6754    1.5262    1.3793    5.2670 ^ fanout31545/X (sg13g2_buf_1)
        ...                                            one buf_4 and five more buf_1
        8   62.5010    0.3993    0.4588    9.2114 ^ place18565/X (sg13g2_buf_1)
                       0.3994    0.0044    9.2159 ^ lms.tap_valid[23]$_DFF_PN0_/RESET_B (sg13g2_sdfrbp_1)
                                -0.3504    8.9281   library recovery time
                                           -0.2877   slack (VIOLATED)

The core reset net reaches 2,248 reset pins. The other 5,238 flops with a reset pin have it tied high. Placement repair had buffered the net for fanout with 369 cells, mostly buf_1, in up to seven levels, and the repair at global routing split the widest nets again with buf_1 fanout buffers (``fanout31537`` and ``fanout31545`` above). That repair took the pass's recovery margin from 2.74 ns to 0.66 ns at global routing, with estimated parasitics, and extraction took the rest. The final database had 372 buffers in ten levels on the net, and the multiplexer output needed 6.23 ns to reach the latest pin.

Fix
---

A stage between placement and the clock tree (``flow/reset_tree.tcl``, from ``4_place.odb`` to ``4_reset.odb``) rebuilds both reset nets. It finds each synchronizer and its multiplexer by query, removes the buffers below the multiplexer by name, and places the synchronizer, the multiplexer and a buf_16 root at the centroid of the reset pins. The pins are split by recursive bisection into groups of at most eight, each group gets a buffer at its centroid, and the buffers are grouped the same way up to the root. A buf_16 at the port drives the raw reset to the moved synchronizer. The scan, scan-enable and test-mode wires that still reach back to the synchronizer's old place get a buf_4 each, so that they load neither the far driver nor the flop that launches the reset.

The tree's nets carry no dont_touch. They stay far inside the limits that electrical repair acts on, and their recovery and removal margins are larger than those of timing repair, so the later stages leave them alone. OpenDB refuses a new connection to a dont_touch net (``Attempt to connect iterm to dont_touch net``), and the second pass's final database has eight antenna diodes on the core reset net, which the routing stages could then not have added. That refusal was not tried here. The runs below confirm that repair leaves the tree unchanged.

Runs
----

The stage was run on the second pass's placed database (frozen outline) and on the placed database of the project build folder, which is still of the first outline (core 2418.72 x 1602.72 um). Each run used its own scratch build folder, four threads and the environment that ``flow/Makefile`` exports. On the frozen outline, ``flow/cts.tcl`` (with its input set to ``4_reset.odb``), ``flow/cts_repair.tcl``, ``flow/test_hold.tcl`` and ``flow/global_route.tcl`` then ran on the result. The figures after the clock tree come from separate sessions, one for each mode, that load the database through ``flow/load.tcl`` with that mode's constraints and placement parasitics.

The stage itself, on the frozen outline (placement parasitics, ideal clocks):

.. code-block:: text

   reset: core_reset drives 2248 pins, 369 repair buffers removed
   reset: core_reset moved to 1153.778 565.11 um with 4 cells, 4 buffers for its long wires
   reset: core_reset tree of 4 levels, 1 / 5 / 36 / 281 buffers
   reset: apb_reset drives 44 pins, 7 repair buffers removed
   reset: apb_reset tree of 2 levels, 1 / 6 buffers
   reset: worst slew on the tree 0.334 ns, net core_reset_tree_0_28657
   reset: cell area 1154425 um2, +6067 um2, utilization 49.28% from 49.13%
   reset: func_slow    core_reset recovery   5.052 ns, removal   1.537 ns, tree 0.831 to 1.250 ns
   reset: func_fast    core_reset recovery   6.121 ns, removal   0.647 ns, tree 0.386 to 0.716 ns

The worst path after global routing, from the stage's own report (func, slow, global-route parasitics):

.. code-block:: text

        2    0.02    0.12    0.39    2.58 ^ core_reset.second$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
        1    0.02    0.16    0.28    2.86 ^ _242900_/X (sg13g2_mux2_1)
        5    0.41    0.17    0.24    3.10 ^ core_reset_tree_0_28662/X (sg13g2_buf_16)
        7    0.29    0.14    0.35    3.46 ^ core_reset_tree_1_2_28659/X (sg13g2_buf_16)
        7    0.19    0.10    0.26    3.72 ^ core_reset_tree_2_26_28647/X (sg13g2_buf_16)
        8    0.08    0.08    0.22    3.94 ^ core_reset_tree_3_207_28547/X (sg13g2_buf_8)
                         0.08    0.01    3.94 ^ lms.filter_x[36]$_DFF_PN0_/RESET_B (sg13g2_sdfrbp_1)
                                 -0.23    8.89   library recovery time
                                          4.94   slack (MET)

Both passes on the frozen outline, at the same stages:

.. list-table::
   :header-rows: 1

   * - 
     - Second pass
     - With the reset stage
   * - Buffers on the core reset net after placement
     - 369, mostly buf_1, up to 7 levels
     - 323 (42 buf_16, 281 buf_8), 4 levels
   * - Worst reset pin slew after placement, slow (ns)
     - 1.07
     - 0.17
   * - Recovery after placement, func, slow, ideal clocks (ns)
     - 3.06
     - 5.05
   * - Recovery after test-mode hold repair, func, slow (ns)
     - 2.81
     - 4.79
   * - Removal after test-mode hold repair, func, fast (ns)
     - 0.19
     - 0.27
   * - Removal after test-mode hold repair, capture, fast (ns)
     - 0.21
     - 0.34
   * - Recovery after global routing, func, slow (ns)
     - 0.66
     - 4.94
   * - Removal after global routing, func, fast (ns)
     - 0.21
     - 0.28
   * - Recovery at sign-off, func, slow, extracted (ns)
     - -0.288
     - not run

Recovery and removal with the reset stage, after test-mode hold repair (propagated clocks, placement parasitics). Shift gives the same figures as capture, because the reset path is the same in both.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Recovery (ns)
     - Removal (ns)
     - Worst removal endpoint
   * - func
     - slow
     - 4.790
     - 0.741
     - ``apb_prdata[28]``
   * - func
     - fast
     - 5.982
     - 0.270
     - ``apb_prdata[28]``
   * - capture
     - slow
     - 20.710
     - 0.841
     - ``core_reset.first``
   * - capture
     - fast
     - 22.249
     - 0.338
     - ``core_reset.first``

On the first outline the same stage gave 5.088 ns of recovery before the tree and 4.708 ns after test-mode hold repair (func, slow), with 370 repair buffers removed and the same tree of 1, 5, 36 and 281 buffers.

After clock tree repair, test-mode hold repair and global routing, the tree still has its 330 buffers with unchanged cells, and no other buffer, delay cell or diode hangs below either multiplexer. Test-mode hold repair put one ``sg13g2_dlygate4sd3_1`` on each raw reset port net, ahead of the port buffer, because removal at the synchronizer in capture was 0.10 ns at the fast corner (first outline, after the tree) against its margin of 0.15 ns. That is the synchronizer's own test-mode path, which the first routed pass also needed to repair.

Not run or not checked
----------------------

- Detailed routing, the ECO stage and the sign-off were not run with the tree, so recovery with extracted parasitics is not known yet. The margin at global routing is 4.94 ns.
- The test modes were not timed after global routing.
- The scan-shift simulation, equivalence and the gate-level bench were not run on these databases. The stage only removes and adds buffers and moves the two synchronizer flops, their tie cell and the multiplexer, whose scan neighbours stay the same.
- The stage times all three modes in one session, with a scene for each mode and corner. This works before the tree, where the clocks are ideal. After the tree the port budgets of the constraints did not find their reference register in such a session and fell back to the clock edge, which gave false removal failures of 0.83 to 1.85 ns, so the figures after the tree were taken one mode at a time.
- A scene defined after the wire parasitics were set crashed ``estimate_parasitics`` on an assertion, so the stage defines its scenes first.
- A first version passed the buffer list to ``remove_buffers`` as one argument, which the command took as no match, and it then removed 7,512 buffers of the design. The stage now counts the design's buffers on both sides of the call. Each of the stage's checks was seen to fail once on a bad input: that buffer count (7,512 removed for 370), the fanout limit (groups of sixteen gave 154 nets over eight), a recovery miss (a 1.5 ns clock period gave -0.819 ns) and a missing synchronizer (a misspelled name).
