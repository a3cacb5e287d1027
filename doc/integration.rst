Integration notes
=================

The chip carries two copies of MEERKAT-TRR, one per downlink chain, from one
GDS. This page lists what the chip needs to know to place, connect, time
and power a copy. Port behaviour is in :doc:`interface`.

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/pnr/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``final.gds``
     - Merged with the cell and SRAM layouts. Pins on their drawing and
       pin layers
   * - Abstract
     - ``final.lef``
     - Pins, obstructions on Metal1 to Metal5 and TopMetal1
   * - Timing models
     - ``final_slow.lib``, ``final_typ.lib``, ``final_fast.lib``
     - One per corner, each written in a session with that corner alone
   * - Netlist
     - ``final.v``
     - With scan, clock tree and spare cells
   * - Parasitics
     - ``final.spef``
     - From the routed layout
   * - Constraints
     - ``final.sdc``, ``constraints/func.sdc``, ``constraints/shift.sdc``
     - The block's own modes. The chip writes its own top-level SDC

The sky130 reference netlist (``make sky130``) is synthesis only and is
kept to show that the RTL ports to the first source. It is not a hand-off
view for this chip.

Placement and pins
------------------

The outline is a rectangle of about 3.0 x 2.0 mm, long side east-west.
Samples, the symbol strobe, ``clk`` and ``rst_n`` are on the west edge,
with ``clk`` at the southwest corner where the chip's clock spine ends.
Results are in the middle of the east edge, the ring on the south edge,
and the scan and test pins on the north edge. All signal pins are on
Metal2 to Metal5.

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for
its grid. TopMetal2 is left empty for the chip's own routing and supply.

Power
-----

``VDD`` and ``VSS`` come up as straps on TopMetal1. The chip connects to
them from TopMetal2 with vias, over the whole strap length where it can.
The static IR-drop limit of 2.5% per rail is shared between the chip's
grid and the block's, since the drops add. The block's own share, measured
with every TopMetal1 pin shape taken as an ideal supply, is given in the
README, and the chip must keep its own grid's drop at the block's straps
within the rest.

Clocks and resets
-----------------

``clk`` has an insertion delay of at most 3.0 ns inside the block, from
the pin to the flip-flops, and the chip's interface timing assumes that.
``ring_clk`` is asynchronous to ``clk``. Both resets are asynchronous and
are synchronized inside the block, so the chip may drive them from any
domain. In test mode the synchronizers are bypassed and the reset pins
reach the flip-flops directly.

Port budgets count from the mean clock arrival at the block's registers:
3.0 ns for samples and strobe, 4.0 ns for the result stream, 20 ns for the
ring, and 10 ns for the scan pins at the 40 ns shift clock. Each port is
registered at its pin.

Register ring
-------------

The two copies sit on one ring and are told apart by hop count, so their
layouts are identical. ``ring_out_*`` of the first copy feeds ``ring_in_*``
of the second, or the ring host. A frame for the second copy leaves the
host with a hop count one higher than a frame for the first.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
14 are on ``clk`` and chain 15 on ``ring_clk``, so both clocks must pulse
while shifting. Every ``scan_out`` is held low while ``test_mode`` is 0.
Spare gates and flip-flops are spread over the lanes and the canceller for
metal-only changes. Their inputs are tied.
