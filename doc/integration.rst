Integration notes
=================

The chip carries two copies of MEERKAT-TRR, one per downlink chain, from one
GDS. This page lists what the chip needs to know to place, connect, time
and power a copy. Port behaviour is in :doc:`interface`.

Views
-----

``make handoff`` builds every view from a clean checkout and gathers them in
``build/handoff/``. The file ``MANIFEST`` there gives each file's size and
sha256, the commit it was built from, and whether the tree held changes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``meerkat_trr.gds``
     - Merged with the cell and SRAM layouts. Pins on their drawing and
       pin layers
   * - Abstract
     - ``meerkat_trr.lef``
     - Pins, obstructions on Metal1 to Metal5 and TopMetal1
   * - Timing models
     - ``meerkat_trr_slow.lib``, ``meerkat_trr_typ.lib``,
       ``meerkat_trr_fast.lib``
     - Functional mode only. One per corner, each written in a session
       with that corner alone
   * - Netlist
     - ``meerkat_trr.v``
     - With scan, clock tree and spare cells, without supply pins
   * - Netlist with supplies
     - ``meerkat_trr_pg.v``
     - ``VDD`` and ``VSS`` on every cell and SRAM, for the chip's LVS.
       Fill cells are left out of both netlists
   * - Parasitics
     - ``meerkat_trr.spef``
     - From the routed layout
   * - Constraints, functional mode
     - ``meerkat_trr_func.sdc``
     - ``clk`` at 125 MHz, ``ring_clk`` at 20 MHz, ``scan_en`` and
       ``test_mode`` held low
   * - Constraints, scan shift mode
     - ``meerkat_trr_shift.sdc``
     - Both clocks at 25 MHz, ``scan_en`` and ``test_mode`` held high
   * - Reference synthesis
     - ``meerkat_trr_sky130.v``, ``sky130_summary.txt``
     - sky130 netlist with its cells, area and SRAM macros

Each mode's SDC is written from the routed database, after the mode's
constraints have been read with the clock tree marked built. Clocks are
propagated, nothing is sourced, and every port budget is a plain number
that counts from the clock pin of the register nearest the mean clock
arrival (``-reference_pin``). The chip can read the files in any timer
together with ``meerkat_trr.v``, ``meerkat_trr.spef`` and the kit's
Liberty. The build does exactly that for both modes and stops if a line of
the SDC fails to apply or ``check_setup`` finds an unconstrained endpoint
or an unclocked register. Its reports, ``check_setup_func.rpt`` and
``check_setup_shift.rpt``, are in the folder. Two findings are expected:
``rst_n`` and ``ring_rst_n`` have no input delay, because they are
asynchronous and bounded by ``set_max_delay`` alone, and in shift mode the
first stage of the ring's core-up synchronizer is reached from ``rst_n``
only, because test mode bypasses the reset synchronizers.

The timing models stand for the functional mode. Their setup and hold
constraints include the block's 5% on-chip variation, while their
clock-to-output and clock tree arcs are nominal, so the chip applies its
own derates to the block as to any cell. ``model_compare.rpt`` compares
each model at its corner with the routed block's own timing on the sample
inputs, ``res_ready``, the result and ring outputs and the clock
insertion. With the same 5% derates in both, every figure agrees within
1 ps. At the slow corner the clock reaches the block's registers after
1.93 ns on average (1.26 ns at the earliest SRAM, 2.10 ns at the latest
register).

The sky130 netlist is a reference synthesis that shows the RTL ports to
the second kit, built by ``make sky130``. It is neither placed nor routed,
and it is not a view for this chip.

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
