Trial placement at 154 lanes
============================

The first placement used the planned floorplan on the 154-lane netlist
(130,823 cells), before the lane count was set.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Die
     - 3,187.7 x 2,135.7 um (1.49:1)
   * - Utilization
     - 56.0% synthesized, 61.95% after the scan swap, 64.33% placed
   * - Setup, slow corner, ideal clocks, no timing repair
     - WNS -0.20 ns, TNS -0.38 ns, two failing paths
   * - Hold, ideal clocks
     - -0.51 ns into the delay-line macro data inputs
   * - Trial global route
     - 0 overflow, worst spot 118% at (1,051, 850) um

Both failing setup paths were wire-dominated. One ran through the sign-line
read mux, where a ``nand4_1`` drove 0.1 pF with a 1.9 ns slew, and one
through the delay-line read select, which gathers 8 x 32 bits from eight
macros about 1.4 mm apart. Both are the placer's to fix with buffering, so
no RTL change followed. The hold miss into the macros is what the plan
expects before the macro clock is taken early.

The worst congestion spot is the pin field at the east end of the
west-column row-B macro. Widening the gap between the macro columns to
40 um did not change it (123%), so the gap went back to 20 um.

One reset synchronizer drove about 27,000 flip-flops, and timing-driven
placement strung about 40 buffers on that net, which left 0.2 ns of
recovery slack. The clock-tree stage now builds a reset tree by location
before the clock tree.

The run decided the lane count together with the first synthesis
(001-first-synthesis.rst).
