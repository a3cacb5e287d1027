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
     - Not observable at the ports. The test enable is 0 in functional
       mode. In test mode the open gates only load the capture registers
       in idle cycles, whose data nothing uses. Caught since by the unit
       gate check (below).
   * - 22, the half-chip count's wrap at 2,018,939
     - Out of reach of the top-level bench. The wrap needs at least 2.02
       million cleaned samples, about 90 s of Verilator time against 40 s
       for every run together. Caught since by the unit wrap check
       (below).
   * - 106, the accumulator pipeline without reset
     - Not observable. The pipeline's input is 0 during reset and the
       synchronizer holds reset for at least two edges, so at most one stale
       write of 0 reaches bank 0, and the first dump of the next dwell 0
       rewrites every lane before that bank is read.

After the new tests the mutants caught 28 of 30 over all modules and 19 of
20 in control logic (bars 85% and 70%), and coverage still passed.

Unit checks for 17 and 22
-------------------------

Two unit benches now catch the survivors that the top-level bench cannot
reach, and ``make unit unit-rejects`` runs them in CI after the model
tests. ``tb/unit/gate_test_tb.sv`` binds an edge counter to every clock
gate of the top and counts 64 cycles in each mode. All 374 gates stay
closed in idle functional mode and pass every edge in test mode and in
shift mode:

.. code-block:: text

   GATES functional mode: 374 checked (9 in the delay RAM), 0 passed every edge, 374 passed none
   GATES test mode: 374 checked (9 in the delay RAM), 374 passed every edge, 0 passed none
   GATES shift mode: 374 checked (9 in the delay RAM), 374 passed every edge, 0 passed none

With the delay RAM's test enable tied low (``tests/cases/gate_test_stuck``,
the change of mutant 17) it reports the nine delay RAM gates in both modes:

.. code-block:: text

   FAIL gate_test_tb.dut.u_canceller.u_delay_line.u_delay_ram.u_select_gate passed 0 of 64 clock edges in test mode
   FAIL gate_test_tb.dut.u_canceller.u_delay_line.u_delay_ram.u_select_gate passed 0 of 64 clock edges in shift mode

``tb/unit/code_wrap_tb.sv`` steps the code NCO and PN generator with a code
epoch in every cycle. It checks the half-chip count, which is what
``CODE_PHASE`` reads, and the 154 taps at every epoch, through the wrap and
5,000 epochs beyond it (``WRAP half-chip 2018939 to 0 at cycle 2018941``).
With bit 13 of the last half-chip inverted (``tests/cases/half_chip_wrap``,
the change of mutant 22) it fails at the wrap:

.. code-block:: text

   FAIL cycle 2018941: half-chip 2018940 follows 2018939

The taps alone do not tell mutant 22 apart, since the code registers
rotate on every epoch and never read the count. The gate check expects
2 x LANES + 146 gates, a figure counted from the RTL, so adding or removing
a gate fails it until the figure is changed.

The sign-off mutant run reads the top-level bench alone, so it still lists
17 and 22 as survivors, and 106 stays with its reason above.
