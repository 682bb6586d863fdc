ECO rounds on the second pass's routed database
===============================================

The timing ECO now runs in rounds, each on the sign-off's extracted parasitics of the round before (``flow/eco.tcl``, the ``eco`` rule in ``flow/Makefile``). Before it went into the flow it was tried on a copy of the second pass's routed database (``6_2_route.odb`` of ``runs/second_pass.rst``), three threads for the first round and four for the second, with ``signoff run --only parasitics,electrical,slack`` after each round. The figures below are of those runs. DRC, LVS and the other sign-off groups were not run on them.

First round
-----------

The first round's script delayed each SRAM or register leaf more than 0.45 ns ahead of the latest register on the routed arrivals (374 clock buffers added) and then repaired as before, with ``repair_design`` on the extracted parasitics. The slew misses stayed:

.. code-block:: text

   eco_verdict: electrical: slew/func/slow_1p08V_125C 18 pins over; worst lms.rt_wr_data[51]$_SDFF_PN1_/D 3.289 ns (at most 2.507)
   eco_verdict: electrical: capacitance/func/slow_1p08V_125C 23 pins over; worst soft_out_data[0]$_DFF_P_/Q 333.7 fF (at most 300)

The worst net is a two-pin net from an ``o21ai_1`` at y = 450 um to the write-data register of the rounded-tap memory at y = 764 um, straight above it. The capture row lies between them, and Metal5 over the macros carries their supply straps, so the router took the net round the row: 0.22 pF and 1,011 ohm in the SPEF, about 1.2 mm of wire. The resizer had found the violation but sized its repair by its own wire estimate, which knows nothing of the detour, and left the net unbuffered.

Second round
------------

The round now gives each signal net over its slew or load limit on the extracted parasitics a buf_8 beside its driver, ahead of ``repair_design``. The second round cleared every slew miss and left 10 load misses:

.. code-block:: text

   eco_verdict: electrical: capacitance/func/slow_1p08V_125C 10 pins over; worst soft_out_data[16]$_DFF_P_/Q 323.8 fF (at most 300), beam_banks.banks[0].sram.macro/A_DOUT[53] 83.35 fF (at most 64)

Those pins belong to instances named after registers, which keep escaped brackets in the database, and the round's lookup had dropped the escapes, so it skipped them. The lookup now tries both forms and stops the stage on a pin it cannot find. The remaining load misses of the second pass (pass-through output registers and SRAM read pins) are removed at their cause by the placement fences (``runs/place_regions.rst``), so no third round was run on this database.

Skew
----

The layout check on the second round's database, with that round's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - After two rounds
   * - clk skew, slow corner (ns)
     - 0.722
     - 0.498
   * - clk skew, fast corner (ns)
     - 0.445
     - 0.344
   * - clk insertion, slow corner (ns)
     - 2.631
     - 2.658
   * - Setup slack, worst of all modes (ns)
     - 0.106
     - 0.270
   * - Slew and load misses, slow corner
     - 15 and 25
     - 0 and 10

The latest register stays at the east end of the capture row (``capture.capture_b.rdata[45]``), and the rounds lift the early SRAMs and leaves towards it. The distance item of the layout check fails on this database, because it has no tap region.
