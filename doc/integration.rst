Integration
===========

The engine (cell ``bte``) is delivered as one hard block in two revisions. Both have the same outline (die 2483.52 x 1655.64 um), the same ports and the same cell name, so the chip can take either. The base revision is built to the specification's base budgets. The interface revision is the base's routed database after the interface ECO: the 48 tap pins move from the south edge to the north half of the east edge, and the pilot and tap budgets are tighter. It awaits the approval of the demodulator's owner. Both revisions are signed off by one ``make signoff`` from an empty build folder at commit d2b4b04 (``runs/release_1_2.rst``), which is release 1.2, and ``signoff/pending`` is empty. Release 1.2 mends three RTL defects of release 1.1 (the angle-state read during a terminal's first update, ``LATE_COUNT`` past 65,536 cycles, and the trainer's assertion on a long capture burst) and is laid out again with the same flow. The outline, pins, pin order, budgets and constraints are those of releases 1.0 and 1.1, but the clock insertion is 0.17 ns shorter than release 1.1's and the timing models differ, so a chip balanced to earlier views must be balanced again.

Views
-----

``make views`` builds the views of both revisions from their final databases, and ``make views-bte`` or ``make views-bte_eco`` builds one. They are written to ``build/bte/views`` and ``build/bte_eco/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bte.gds``
     - Layout, with the standard cells and SRAM macros merged
   * - ``bte.lef``
     - Abstract: signal pins on Metal2, Metal3 and Metal5, supply pins on TopMetal1, and Metal1 to Metal5 obstructed over the whole block
   * - ``bte.v``
     - Netlist without supply pins
   * - ``bte.pg.v``
     - Netlist with the supply pins ``VDD`` and ``VSS``
   * - ``bte_slow_1p08V_125C.lib``, ``bte_typ_1p20V_25C.lib``, ``bte_fast_1p32V_m40C.lib``
     - Timing models of mode ``func``, one for each corner
   * - ``bte_slow_1p08V_125C.spef``, ``bte_typ_1p20V_25C.spef``, ``bte_fast_1p32V_m40C.spef``
     - Parasitics of the sign-off's extraction of the same database
   * - ``bte_func.sdc``, ``bte_capture.sdc``, ``bte_shift.sdc``
     - Constraints of each mode, written by the timer as it read them, with the port budgets referred to a register clock pin at the mean clock arrival

The abstract carries no antenna figures on its pins, so the chip's router and antenna check cannot see the gates and diodes behind them. Every port meets a buffer inside the block before any logic (the sign-off's ``port_buffers`` item). The chip should put a diode (``sg13g2_antennanp``) beside each of the block's inputs on nets long enough to need one, or check its own GDS with the kit's antenna deck.

Fill cells contain no devices and are left out of both netlists. Each model is written by an OpenROAD run that has loaded that corner alone. The build reads each model back in OpenSTA and fails when its pins differ from the netlist's ports, when its clock latency differs from the flat block's by more than 2 ps, when its clock-to-output time at any output differs from the flat block's by more than 5%, or when any of these figures does not fall from the slow to the typical to the fast corner. It also fails when the abstract's pins differ from the database's ports or lie on other layers, when a SPEF leaves a driven net unannotated, and when the log of any tool run holds an error or a warning.

Ports and budgets
-----------------

A budget is the time that the chip may use outside the block, counted from the clock edge at the mean arrival of that clock at the block's registers. The block's insertion delay therefore cancels. For an input, the budget is the latest arrival at the pin, and for an output it is the time that the chip needs after the pin. The earliest time is 0 in both directions. Every port is timed with a ``sg13g2_buf_2`` driver and a load of 20 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge, base
     - Edge, revision
     - Clock
     - Budget, base (ns)
     - Budget, revision (ns)
   * - Soft symbols in
     - ``soft_in_*``
     - west
     - west
     - ``clk``
     - input 3.33
     - input 3.33
   * - Soft symbols out
     - ``soft_out_*``
     - east
     - east
     - ``clk``
     - output 3.33
     - output 3.33
   * - Pilot stream
     - ``pil_*``
     - north
     - north
     - ``clk``
     - input 2.96
     - input 3.85
   * - Steering command
     - ``steer_*``
     - north
     - north
     - ``clk``
     - input and output 2.96
     - input and output 2.96
   * - Tap update
     - ``tap_*``
     - south
     - east, north half
     - ``clk``
     - output 3.33
     - output 4.07
   * - APB
     - ``apb_*``
     - south
     - south
     - ``pclk``
     - input and output 8.0
     - input and output 8.0
   * - Clocks, resets, test
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - south
     - 
     - see below
     - see below

The base's budgets are those of ``signoff/bte.limits.toml``. The revision's limits file, ``signoff/bte_eco.limits.toml``, adds two entries that tighten them:

.. code-block:: toml

   [[timing.port]]
   name = "pil_*"
   modes = ["func"]
   input_ns = [0.0, 3.85]
   driver = "sg13g2_buf_2"
   load_ff = 20

   [[timing.port]]
   name = "tap_*"
   modes = ["func"]
   output_ns = [0.0, 4.07]
   driver = "sg13g2_buf_2"
   load_ff = 20

The pin order of each revision, with edge, layer and position, is listed in ``doc/pins_base.csv`` and ``doc/pins_eco.csv``. The pass-through pins stand in the same order on the west and east edges and alternate between Metal3 and Metal5.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``capture`` and ``shift``
   * - Core
     - ``clk``
     - 7.407 ns (135 MHz)
     - 40 ns
   * - APB
     - ``pclk``
     - 20 ns, asynchronous to ``clk``
     - 40 ns

Uncertainty is 0.22 ns for setup and 0.05 ns for hold. Each clock pin drives a buf_16 at the pin, which drives the tree. The chip drives the pin with its own buffer (pin capacitance about 0.019 pF on ``clk`` and 0.022 pF on ``pclk``), and its tree must allow for the block's insertion delay:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk`` (ns)
     - ``pclk`` (ns)
     - Source
   * - Latest arrival at global route, estimate, slow (late arrivals, the flow's clock matching)
     - 1.924
     - 
     - ``runs/release_1_2.rst``
   * - Latest insertion, extracted, slow (layout check, with the SDC's derates and driver)
     - 2.055
     - 0.988
     - ``runs/release_1_2.rst``
   * - Latest insertion, extracted, fast (layout check)
     - 0.936
     - 0.441
     - ``runs/release_1_2.rst``
   * - Skew, extracted, slow and fast
     - 0.499 and 0.208
     - 0.034 and 0.029
     - ``runs/release_1_2.rst``
   * - Insertion in the timing models, slow
     - 1.395 to 1.871
     - 0.821 to 0.853
     - base views of the release 1.2 run
   * - Insertion in the timing models, typical
     - 0.935 to 1.212
     - 0.528 to 0.548
     - base views of the release 1.2 run
   * - Insertion in the timing models, fast
     - 0.662 to 0.860
     - 0.359 to 0.387
     - base views of the release 1.2 run

The model figures are for the rising edge, without derates and without a driver at the pin, and equal the flat block's at every corner (``make views-bte`` on the base database of the release 1.2 run). In that run the insertion of ``clk`` (2.055 ns slow, 0.936 ns fast) and its skew (0.499 ns slow, 0.208 ns fast) meet their limits of 3.0 and 0.6 ns; release 1.1 gave 2.222 and 1.006 ns of insertion and 0.431 and 0.222 ns of skew. The interface ECO revision keeps the base's tree cell for cell. Its own extraction, with the tap nets routed anew, gives 2.054 and 0.936 ns of insertion and 0.499 and 0.208 ns of skew in the layout check, and its models give ``clk`` insertions of 1.395 to 1.870 ns (slow), 0.935 to 1.212 ns (typical) and 0.661 to 0.860 ns (fast), within a picosecond of the base's.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Asserted
     - Released
     - Timing at the pin
   * - ``rst_n``
     - ``clk``
     - low, asynchronously
     - through a two-stage synchronizer on ``clk``
     - at most 7.407 ns to the synchronizer, no hold requirement
   * - ``presetn``
     - ``pclk``
     - low, asynchronously
     - through a two-stage synchronizer on ``pclk``
     - at most 20 ns to the synchronizer, no hold requirement

Each reset must stay asserted for at least three periods of the slower clock, with both clocks running, and its own clock must run for the release to take effect. The two resets may be asserted and released in any order, and either may be asserted alone. A reset of one domain acts on that domain only. An APB access made while the core domain is in reset, or before the APB side has seen its release, completes with ``apb_pslverr`` = 1. The core accepts pilot beats only after software has set ``CTRL.ENABLE`` (:doc:`interface`, Clocks and resets).

Modes and test ports
--------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - operation
   * - ``capture``
     - 1
     - 0
     - scan capture, both reset synchronizers bypassed
   * - ``shift``
     - 1
     - 1
     - scan shift, every clock gate open

There are eight scan chains. Chains 0 to 6 are on ``clk`` and chain 7 on ``pclk``, from ``scan_in[i]`` to ``scan_out[i]``. Both clocks run at 40 ns in the test modes, and every port then has a budget of 16 ns each way. A capture cycle pulses ``clk`` or ``pclk``, not both, because hold between the two clocks is not timed in capture. In ``func`` the chip must hold ``test_mode`` and ``scan_en`` at 0, and the scan ports are timed at 40% of their clock's period.

Supplies and grid
-----------------

The supply pins ``VDD`` and ``VSS`` are 65 vertical TopMetal1 straps each, 2.2 um wide at a pitch of 37.8 um and running from 11.12 um to 1644.52 um. TopMetal2 is left to the chip, whose grid joins the straps by TopVia2. Inside the block, the standard-cell rails join TopMetal1 through via stacks, and each SRAM through a Metal5 grid of its own. Signals use Metal1 to Metal5 only.

The specification limits the static drop to 3% of the supply on each rail, and ``signoff/bte.limits.toml`` holds the block to that figure at its own pins. The drops of block and chip add, so the two together must stay within 3%. The block's sign-off in the release 1.2 run (``runs/release_1_2.rst``) measured 0.103% (1.24 mV) for each revision at worst (0.103% in release 1.1, 0.129% in release 1.0), fed ideally at the 65 pin shapes of each rail. The chip's grid may therefore drop up to 2.89% to the block's pins. A fixed split between the levels has not been set.

Fill
----

The block is delivered without metal or active fill, and the density rules of the DRC deck were not checked. The rows contain filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) only. The chip adds fill at its own level and checks density there. The inside of the SRAM macros was not checked by the block's DRC.

SRAM test
---------

The BIST ports of all 11 SRAM macros (``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``) are tied inactive inside the block. None reaches a port, so the chip cannot run the macros' BIST.

Frame spacing
-------------

Every retrain finishes within 2,100 cycles of the last beat of its boresight block only when the last beats of successive boresight blocks are at least 1,100 cycles apart (:doc:`plan`, Budgets). A frame of 32 terminals meets this at 36,000 cycles or more. Closer blocks wait in the eight capture slots, and retrains that finish late are counted in ``LATE_COUNT``. The requirements give no frame spacing, and this condition is an open question to the block owner.

Timing models
-------------

The models hold, for mode ``func`` at one corner each, the setup and hold of every input against its clock, the clock-to-output of every output as a table of load, and the clock tree's earliest and latest insertion. They leave out the following:

* The test modes. ``test_mode`` and ``scan_en`` have no arcs.
* On-chip variation. The arcs are nominal, and the chip applies its own derates to the block as to its cells.
* Clock uncertainty, which is the chip's.
* The timing inside the block, including the crossings between ``clk`` and ``pclk``. The resets appear as setup arcs only.
* The driver of each clock pin, which the chip times.
* Crosstalk, since coupling is grounded, and the effect of supply drop on delay.
* Power.

An output driver is modelled on a lumped load, without the shielding of the wire to its pin. At 20 fF the models' clock-to-output in the base views of the release 1.2 run is therefore 3 to 30 ps later than the flat block's at the slow corner, 2 to 19 ps at the typical and 1 to 13 ps at the fast corner (at most 2.0%, and the same in the revision's views). This is pessimistic for setup and optimistic for hold at the chip by as much. The chip should keep that margin for hold at the block's outputs, or time the block flat from ``bte.v``, the SPEF and ``bte_func.sdc``.

The fast models join standard cells characterized at -40 C with SRAM views characterized at -55 C, the only fast views of the kit's SRAMs.

Estimates
---------

The following figures of the release 1.2 run (``runs/release_1_2.rst``) rest on the SRAMs' abstract views (their Liberty and LEF, not their transistors) or on the typical corner alone, and are estimates:

* Power, 86.6 mW (base) and 86.4 mW (revision) at the typical corner on the workload's activity (2.5 mW of it in the macros, from their Liberty tables, and 20.1 mW in the clock tree), without glitch power.
* Static drop, 0.103% (1.24 mV), with each macro drawing its current at its supply pins and its own array grid not analysed.
* Every timing figure that passes through an SRAM, such as the read paths, from the macros' Liberty models.
* Clock-pin slew, 128.1 ps at most against 150 ps, which is judged at the typical corner only.

Status
------

The views of both revisions were built and checked by ``make views-bte`` and ``make views-bte_eco`` in the clone of the release 1.2 run, from that run's final databases and the sign-off's extracted parasitics, whose reports name each database's hash (``runs/release_1_2.rst``). Every model of either revision read back with the flat block's clock latency, and the clock-to-output of all 322 outputs lay within +1.8% of flat at the slow corner, +1.9% at the typical and +2.0% at the fast corner. The abstract holds 645 pins: 643 signal pins on Metal2, Metal3 and Metal5 and the supplies on TopMetal1. Release 1.1's models gave 1.615 to 2.025 ns of ``clk`` insertion at the slow corner, so a chip built on them must take the new views. Neither revision's views have yet been read by a chip-level flow.
