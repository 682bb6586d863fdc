Port and read registers at their pins
=====================================

The second full pass left load misses that came from placement. The pass-through output ``soft_out_data[24]`` drove 335 fF to its pin against 300 fF, and SRAM ``A_DOUT`` pins drove up to 88 fF against 64 fF. On that pass's placement the registers behind these pins were far from them: the west pass-through registers up to 2,626 um, the east ones up to 1,860 um and the bank read registers up to 899 um. The corridor's soft blockage kept cells out of the corridor but left the registers free to spread along the spine.

The fix places every port register and SRAM read register in a region at its pins (``flow/place_regions.tcl``, sourced by ``flow/place.tcl``), with the tap registers in a region at the spine's east end for the ECO revision. The floorplan's channel arithmetic was corrected in the same change: ``flow/floorplan.tcl`` took five macro rows off the core height where four are stacked, so the tracking channel was drawn 447.80 um high while the script printed 328.86 um. The heights now come from the same balance of cell density, counted over the four rows and with the gaps between the macros of each row, and the script stops if a drawn channel differs from its planned height by more than a track at each edge.

The runs started from the synthesized netlist of the second pass (``1_synth.v``, unchanged) and ran floorplan, power grid and placement with four threads, with the variables of ``flow/Makefile`` set and a build folder of their own:

.. code-block:: text

   openroad -no_init -threads 4 -exit -log $BTE_BUILD/logs/2_floorplan.log flow/floorplan.tcl
   openroad -no_init -threads 4 -exit -log $BTE_BUILD/logs/3_pdn.log flow/pdn.tcl
   openroad -no_init -threads 4 -exit -log $BTE_BUILD/logs/4_place.log flow/place.tcl

The scripts were those of commit afaef4a with this change to the floorplan, placement and check scripts on top. The same commands at afaef4a itself reproduced the second pass's placement exactly and give the column before.

Global placement and the regions
--------------------------------

The first attempts gave the regions to the global placer, which failed three ways. It counted the corridor's blockage against the free area of every region, so each region's density target fell below zero:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:       218453.760 um^2
   [INFO GPL-0019] Utilization:                    -2.000 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

With the blockage held by fixed fillers instead, its timing-driven repair started at the first iteration, because it takes the mean overflow over all 18 placement regions, and then crashed:

.. code-block:: text

   [INFO GPL-0101]    Iter: 1, overflow: 0.633, keep resizer changes at: 1, HPWL: 2131501556
   [CRITICAL RSZ-2008] buffering pin _242900_/X: wire step options empty

Without timing-driven placement, one small region diverged at iteration 274 and the placer reverted to a snapshot chosen by the mean overflow, in which the main region had hardly spread (overflow about 0.89):

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  249 overflow: 0.248 HPWL: 2670491759

The flow therefore places the registers itself, each at the free spot of its region nearest to its pin, holds them fixed through timing-driven global placement with a blockage over each region, and turns the regions into exclusive fences afterwards. Repair, tie and clock buffers are then legalized outside the fences. On the placed database no other cell lies in a fence and no member lies outside its own.

The first placement with the tap region left each tap register driving the wire towards the south pins as far as a buffer about 690 um away:

.. code-block:: text

     2    0.291    1.828    1.562    1.562 ^ tap_data[12]$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
     1    0.164    0.182    0.661    2.222 ^ wire5800/X (sg13g2_buf_8)

A buf_8 now stands beside each tap register in the tap region, and the worst tap output slack rose from 1.490 to 1.728 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - 
     - Before (afaef4a)
     - After
   * - Channels drawn: tracking, spine, training (um)
     - 447.80, 347.42, 362.54
     - 393.20, 356.66, 407.90
   * - Utilization at placement
     - 49.1%
     - 49.1%
   * - Density: tracking, spine, training
     - 41.3%, 39.9%, 41.9%
     - 42.1%, 42.2%, 41.2%
   * - Density of the corridor band
     - 6.6%
     - 8.0%
   * - Slow-corner worst slack, TNS (ns)
     - +0.118, 0.000
     - +0.526, 0.000
   * - Tap outputs, worst slack (ns)
     - 3.344
     - 1.728
   * - Electrical violations
     - 1 (slew 0.60 ns at 0.60 on a bank ``A_DIN``)
     - 1 (the same, on another bit)
   * - Global placement, placement with repair (s)
     - 128, 159
     - 128, 165
   * - Worst distance, pass-through west and east (um)
     - 2,626 and 1,860
     - 122.1 and 129.4
   * - Worst distance, pilot, steering, APB (um)
     - 549, 725, 938
     - 79.9, 77.3, 95.0
   * - Worst distance, SRAM read registers (um)
     - 899 (bank 1)
     - 34.2 (angle state)
   * - Tap registers
     - 13 to 133 um from the south pins
     - in their region, 1,482 to 1,520 um from the south pins and 41 to 121 um from the north half of the east edge

The distances are Manhattan, from the register's pin to the port or ``A_DOUT`` pin. The worst setup paths after the change are inside the trainer (``lms.update_carry[120]`` to ``lms.update_term[180]``, +0.53 ns). The picture is ``4_place.png`` of the run after.

Checks
------

``scripts/check_floorplan.tcl`` passes on the placed database and prints the worst distance of each region:

.. code-block:: text

   distance: passthrough_east  194 registers, worst  129.4 um (soft_out_frame$_DFF_PN0_ to soft_out_frame), at most 200 um
   distance: tap                48 registers, worst    0.0 um (tap_valid$_DFF_PN0_ to the tap region), at most 200 um
   check_floorplan: .../4_place.odb meets the floorplan and scan targets

To see the distance checks fail, ``tests/cases/register_far_from_pin.tcl`` moved three registers in a copy of the placed database, and both checks were run on the copy:

.. code-block:: text

   CASE_INPUT=$BTE_BUILD/4_place.odb CASE_OUTPUT=moved.odb openroad -exit -no_init tests/cases/register_far_from_pin.tcl
   CHECK_ODB=moved.odb openroad -exit -no_init scripts/check_floorplan.tcl
   CHECK_ODB=moved.odb openroad -exit -no_init scripts/check_layout.tcl

The floorplan check exited 1 with exactly the three moved registers:

.. code-block:: text

   FAIL distance: angle_loop.memory_rdata[32]$_DFF_P_ is 130.4 um from A_DOUT[32], more than 60 um
   FAIL distance: soft_out_data[0]$_DFF_P_ is 312.2 um from soft_out_data[0], more than 200 um
   FAIL distance: tap_valid$_DFF_PN0_ is 356.8 um from the tap region, more than 200 um

The layout check failed the same three items (``distance/passthrough_east 312.2um``, ``distance/tap 356.8um``, ``distance/read:angle_loop.state_memory.macro 130.4um``), all of which pass on the unmoved database. On the placement before the change, which has no tap region, the floorplan check fails with ``cannot check: distance: the database has no tap region``. The early sign-off (``signoff run signoff/bte.toml --early``) on the placed database gave SIGNOFF PARTIAL with lock, constrained, exceptions and sdc passed, and ``scripts/scan_shift.sh`` passed on it through all eight chains, the tap repeaters included.

Not checked
-----------

The new placement was not routed or extracted, so the load misses that led to this change are not yet shown to be gone. ``scripts/check_layout.tcl`` ran only on placed databases, where its clock items fail for want of a tree, and not on a final layout. The reset and clock tree stages of the current scripts (commit 2a4d8fe) were run on the placed database and, for comparison, on the placement before the change. Both legalized, with the fences intact. The layout check, on placement parasitics after the tree stage, gave the following for clk:

.. list-table::
   :header-rows: 1

   * - 
     - Placement before
     - Placement after
   * - Insertion delay, slow corner (ns)
     - 3.121 (``lms.update_term[85]``)
     - 3.384 (``lms.taps_q.macro/A_CLK``)
   * - Skew, slow and fast corner (ns)
     - 0.792, 0.616
     - 1.005, 0.748
   * - Registers' mean and latest, by the tree stage (ns)
     - 2.161, 2.458
     - 2.236, 2.513

The registers' mean arrival rose by 0.075 ns, and the latest sink is now the clock pin of working taps Q, whose clock chain starts at a late leaf. The cause was not read further, and the skew stays open for the clock tree. The place stage's stamp in ``flow/Makefile`` does not yet list ``flow/place_regions.tcl``, so a change to that file alone does not rerun placement. The ECO stage was not run on the new placement.
