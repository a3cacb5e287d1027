Cells that drive nothing
========================

``make signoff`` from a clean checkout of commit ``faa01bd`` (the outline
goal copied into the limits, layout as in run 007). The flow, the own
checks and the first half of the sign-off command passed:

.. code-block:: text

   check_floorplan: all checks passed
   check_route: all checks passed            (setup 0.860 ns, hold 0.090 ns, 0 router DRC)
   check_clock_tree: all checks passed at slow, typ and fast
   scan shift check: PASS, 16 chains
   PASS  lock  design  size  bench  placement  structure  antenna  grid  coverage
   PASS  crossings  equiv  parasitics  electrical  slack  corners  macros
   PASS  exceptions  constrained  clocks  sdc  routing

While it ran, the cells of the routed DEF were sorted by the unit they
serve for the placement picture, and one tie cell and eleven repair
inverters and buffers served none:

.. code-block:: text

   _165137_      sg13g2_tielo   drives rebuffer2 ... rebuffer200
   rebuffer200   sg13g2_inv_2   output drives nothing
   rebuffer46    sg13g2_inv_2   output drives nothing
   rebuffer81    sg13g2_inv_1   output drives nothing
   rebuffer82    sg13g2_inv_2   output drives nothing

Cause: before the chains are stitched, every scan input of the swapped
flops hangs on one tie net. Timing-driven global placement buffers that
net like any other high-fanout net. The stitch then moves each scan input
to its chain, and the buffer tree is left without loads. The stitch
already removes ties without loads, but this tie still drove the buffers.

Fix: the ECO stage (``flow/eco.tcl``) removes buffers, inverters and ties
whose outputs drive nothing, repeatedly until none is left, and keeps the
spare cells. Fill is placed again afterwards, so the gaps are filled.
The run was stopped there, since its layout was no longer the one to
sign off, and run 011 judges the new one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells with unloaded outputs (spares excepted)
     - 4, with 8 more and the tie behind them
     - 0
   * - Spare cells with unloaded outputs
     - 720
     - 720
   * - Routed setup / hold (flow, slow / fast)
     - 0.860 / 0.090 ns
     - 0.860 / 0.090 ns
   * - Router DRC
     - 0
     - 0

The own checks (scan shift, four-state reset, sky130 against IHP) passed
again on the new layout before the clean run started. The DRC deck and LVS
did not run on the layout of ``faa01bd`` in this run; run 007 had passed
both on the same layout.
