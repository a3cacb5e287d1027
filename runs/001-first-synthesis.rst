First synthesis and the lane count
==================================

The first synthesis took the full RTL at ``LANES`` = 154, at 8.0 ns on the
slow 1.08 V 125 C corner, with every register kept (scan-ready settings).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Cells without buffers and ties
     - Flip-flops
     - Area with macros (mm2)
   * - 154
     - 130,445
     - 124,403
     - 27,272
     - 3.748
   * - 108 (trial)
     - 101,293
     -
     -
     -
   * - 77 (trial)
     - 81,124
     -
     -
     -
   * - 114
     - 105,002
     - 100,090
     - 22,385
     - 3.310

A lane costs about 640 cells with its share of the broadcast tree, more
than the plan's 450, because the dump register needs 29 bits per channel
(4,096 samples of -32,768 against a chip of 0 sum to +2^27) and each
lane carries two 28-bit add/subtract integrators behind their own clock
gates. Everything outside the lanes comes to about 34,800 cells.

``LANES`` = 114 comes nearest 105,000 cells. Any value from 77 to 153 gives
the same two dwells for a full search, so the choice costs no search time
against 154 lanes beyond the second dwell. The value is the top's default
parameter, and the build reads it from there.

The synthesis estimate at 114 lanes misses 8.0 ns by 0.65 ns with ideal
clocks and fan-out wires before any repair. The worst paths are the 2P SRAM
read into its capture register (the known 0.49 ns margin) and the
early/late dump into the squarers of the discriminator.
