Mutants and coverage
====================

``signoff run --only mutants,coverage`` on the first passing bench.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 35 s
   PASS  mutants      2 of 2 items passed, 361 s
     note: survivor 17 (all): rtl/meerkat_trr.sv:58: u_canceller.u_delay_line.u_delay_ram.gate_test stuck at 0
     note: survivor 21 (all): rtl/descriptor_queue.sv:59: ...g_entry[2].value[11] stuck at 0
     note: survivor 22 (all): rtl/code_nco.sv:32: bit 13 of a constant inverted in 'half_chip == LAST_HALF_CHIP'
     note: survivor 97 (control): rtl/ring_node.sv:163: u_ring_node.issue stuck at 1 ... in the logic of u_ring_node.write_data
     note: survivor 106 (control): rtl/accumulator_ctrl.sv:175: u_accumulator_ctrl.stage is never reset

Each survivor got a better test or a reason why none can reach it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
   * - 21, a length bit of descriptor-queue entry 2
     - Caught. The queue holds only symbols that wait one to five cycles,
       and a cut empties it, so ``long_symbols`` now sends a run of symbols
       of 2,097 to 2,100 samples after short ones, and entry 2 holds one.
   * - 97, held write data following the frame buffer
     - Caught. At 8 ns the core takes the data before the next ring edge,
       so ``ring`` now makes eight writes with the core clock at 130 ns and
       reads each back.
   * - 17, the delay RAM's clock-gate test enable stuck at 0
     - Not observable. The test enable is 0 in functional mode. In test
       mode the open gates only load the capture registers in idle cycles,
       whose data nothing uses.
   * - 22, the half-chip count's wrap at 2,018,939
     - Out of reach. The wrap needs at least 2.02 million cleaned samples,
       about 90 s of Verilator time against 40 s for every run together.
   * - 106, the accumulator pipeline without reset
     - Not observable. The pipeline's input is 0 during reset and the
       synchronizer holds reset for at least two edges, so at most one stale
       write of 0 reaches bank 0, and the first dump of the next dwell 0
       rewrites every lane before that bank is read.

After the new tests the mutants caught 28 of 30 over all modules and 19 of
20 in control logic (bars 85% and 70%), and coverage still passed.
