Register comparison with the RTL
================================

The sign-off's ``rtl`` check compares the synthesized netlist with the RTL, register by register, from matching start states. After the synthesis fix of commit 44d24f9 it still listed 539 of 7,689 registers, and 90 registers of the RTL had no partner in the netlist. Every one of them traces back to a register that the RTL holds and synthesis does not. Some hold a constant, and the others are copies of another register. Synthesis replaces such a register by its constant or merges it into its partner, which is only correct once the register has been clocked. From a random start the RTL register can still hold any value, so the check cannot match it, nor any register whose next state reads it.

The check was run on a synthesized netlist (``make synth`` in a build folder of its own, two threads) at 44d24f9, which reproduced the earlier listing line for line:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 152 s
           fail registers: 539 of 7689 registers' next states differ from the RTL: monopulse.booth_digits[39], ...
           note: 90 registers of the RTL have no partner: lms.part_i[42], lms.part_i[41], lms.part_i[22], ...

Each register's fate through synthesis was read from a Yosys run on the RTL that follows the flow's passes and tracks the output net of every flip-flop to its driver in the result (a constant, another flip-flop, or none).

Groups and causes
-----------------

.. list-table::
   :header-rows: 1

   * - Registers
     - Listed
     - Cause
   * - ``lms.filter_sum`` bits 15 to 21 of each lane
     - 56, no partner
     - Product bits 35 to 41 of the sum row are always ones, set by the booth constant row. The register has no reset, and synthesis ties it to 1. The carry row is zero over bits 36 to 41 and was removed the same way, unlisted.
   * - ``lms.part_i[18:22]``, ``[41:43]`` and ``lms.part_q[18:21]``
     - 12, no partner
     - Constants that follow from the row above. The sum's bits 18 to 21 are ones, the top three carries are zeros, and bit 22 is the constant carry-in.
   * - ``lms.part_i[17]``, ``[39]``, ``[40]``, ``lms.part_q[17]``, ``[39]``, ``lms.accumulator_i``, ``lms.accumulator_q[18:21]``
     - 31, unmatched
     - Their next states read the constant bits above.
   * - ``lms.update_sum`` bit 19 of lanes 1 to 7
     - 7, no partner
     - Product bit 27 of the sum row is always one. The eight registers reset to zero, so they are not constant, but they share D, clock and reset and synthesis merges them into lane 0.
   * - ``lms.update_term`` lanes 1 to 7
     - 203, unmatched
     - Their next states read the merged bit.
   * - ``lms.update_high_sum`` bits 12 and 14 and ``lms.update_high_carry`` bit 14 of each part
     - 12, no partner
     - The weight and both update terms are sign copies above bit 27, so sum bits 12 to 14 and carry bits 13 and 14 are equal and are merged.
   * - ``lms.ring[384:479]`` (ring position 4)
     - 96, unmatched
     - Its next state reads the merged bits.
   * - ``beam_banks.mono_axis_delay`` and ``monopulse.return_axis[1]``
     - 1 differs, 1 no partner
     - Both units delay ``mono_rd_axis`` by two cycles, with the same clock and no reset. Synthesis keeps one shift register.
   * - ``monopulse.sum_i[1]``, ``sum_q[1]``, ``difference_i[1]``, ``difference_q[1]``, and the same registers under their netlist names ``booth_factor[34:67]``, ``booth_digits[39:55]``, ``booth_digits[58:74]``
     - 136, differs
     - The bank pair that feeds them is selected by the merged axis. Why the lag 0 registers behind the same selection were not listed was not read further.
   * - ``monopulse.stage_axis[1]``
     - 1, unmatched
     - Its next state reads ``return_axis[1]``.
   * - ``monopulse.sum_axis``, ``monopulse.total_axis``
     - 2, no partner
     - Copies of ``stage_axis[3]`` and ``stage_axis[4]``, merged.
   * - ``monopulse.axis_numerator``, ``axis_shift``, ``axis_zero``, ``lookup_axis``
     - 71, unmatched
     - They are written under ``total_axis``.

Fix
---

The RTL now holds only what synthesis keeps, and the function is unchanged bit for bit.

In the trainer, the filter product registers keep sum bits 20 to 34 and carry bits 20 to 35, and the constant bits are put back ahead of the partial sums. The partial sums keep the low 18 bits of sum and carry, and the accumulator adds the constants back. The update product keeps sum bits 8 to 26, and the constant one of bit 27 is folded into the carry row as an inverted top bit, so that the reset state still reads as a zero product. The identity {1, s} + c = s + (c XOR 2^19) modulo 2^20 was proved with Yosys ``sat`` over all inputs, and the proof fails when the constant is changed. The tap update forms its carry-save words over 28 bits and sign-extends them when they are resolved.

The beam banks return the axis of their read data on a new port, ``mono_rd_data_axis``, and the monopulse unit tags its pipeline from it instead of its own delayed copy. The data path takes ``stage_axis[4]`` for the axis of the lag sums.

Results
-------

.. list-table::
   :header-rows: 1

   * - 
     - 44d24f9
     - With the fix
   * - Registers listed by ``rtl``
     - 539 of 7,689
     - 0 of 7,561
   * - RTL registers without a partner
     - 90
     - 0
   * - Outputs proved
     - 314 of 314
     - 314 of 314
   * - Time of the check
     - 152 s
     - 43 s
   * - Flip-flops in ``1_synth.v``
     - 7,534
     - 7,533
   * - Cells in ``1_synth.v``
     - 62,035
     - 61,954
   * - Bench on the RTL
     - 
     - 12 of 12 runs pass

The netlist loses one flip-flop, the survivor of the eight merged ``update_sum`` bits. The bench figures are unchanged (2.0 pilot symbols a cycle, steering 48 cycles, retrain 1,082 cycles, pass-through 2 cycles). The four-state simulation in Icarus, run with the commands of ``scripts/four_state.sh`` in a folder of its own, also passes on the changed RTL. After the fix the check reports only the pending row that it no longer needs:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 43 s
           fail pending/*: nothing fails under the pending row bte:rtl: remove the row

No listed register showed a real difference between RTL and netlist, so no bench case was needed, and no fault of the check was found.

Not done
--------

The check ran on the synthesized netlist only. It has not been run on the final layout, and ``equiv``, the gate-level bench, coverage and mutants were not run on the changed RTL. Synthesis removes 134 more RTL register bits that the check does not list, because their outputs are unloaded or constant zero. They cost no cell in the netlist and were left as they are:

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Cause
   * - ``lms.ring[3]``, bits 15 to 23 of each word
     - 36
     - unloaded, the tap update rebuilds them
   * - ``monopulse.general_sum`` and ``general_carry`` of units 2 and 3, bits 0 to 9
     - 40
     - unloaded, the lag sums start at bit 10
   * - ``monopulse.ratio_product[0]``, bits 30 to 33
     - 4
     - unloaded, shifted out of the sum
   * - ``monopulse.general_carry``, ``square_sum``, ``square_carry``, ``numerator_carry``, ``denominator_carry``, low and top bits
     - 28
     - constant zero
   * - ``angle_loop.product_sum`` and ``product_carry``, bits 32 and 33
     - 4
     - unloaded
   * - ``correlator.drain_data`` and ``correlator.window[6]``
     - 19
     - unloaded
   * - ``regs.access_addr``, bits 13 to 15
     - 3
     - unloaded
