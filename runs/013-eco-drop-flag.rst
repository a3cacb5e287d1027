Release 1.1: STATUS.DROP on spare cells
=======================================

``make eco-final`` on commit ``a41de3e``: the ECO stage
(``eco/metal_eco.tcl``) on the routed 1.0 database, whose DEF begins with
sha256 ``7d2daee600920c52``, the same as the release review's and run
011's. The change list ``eco/eco1.changes`` moves 33 pins. The stage took
10 seconds and the finish with its views 40 seconds (8 threads).

.. code-block:: text

   Before: slow_wns 0.861 slow_tns 0.00 slow_hold 0.245 fast_wns 2.631 fast_tns 0.00 fast_hold 0.086
   ECO: 30 nets touched, 9 of them new, wires of 21 removed
   detailed routing: 1 violation after the first pass, then 0
   ECO: cells added 0 removed 0 moved 0 resized 0
   After: slow_wns 0.861 slow_tns 0.00 slow_hold 0.245 fast_wns 2.631 fast_tns 0.00 fast_hold 0.086
   eco  drc 0 antenna_nets 0 touched_nets 30

Spares
------

Four of the 80 spare groups take the change, all within 160 um of the
logic they join. Groups 29 and 7 stand next to the sequencer and on the way
down to the register bank, and groups 5 and 6 next to the register bank.

.. list-table::
   :header-rows: 1

   * - Group
     - Place (um)
     - Cells used
     - Function
   * - 29
     - 1625, 714
     - nor2, and2, mux2
     - drop event
   * - 7
     - 1628, 155
     - buf
     - repeater on the 1 mm run to the register bank
   * - 5
     - 1205, 151
     - mux2, a21oi, inv, scan flop
     - ``STATUS.DROP`` with its clear, on chain 5
   * - 6
     - 1414, 151
     - mux2
     - bit 0 of the ``STATUS`` read

That leaves 633 of 640 spare gates and 79 of 80 spare flops. ``BUILD``
needs no cell: bits 16 and 17 swap two existing address terms. In group 5
one xor2 input moves to the tie low that lost all three flop pins, so no
tie is left without a load. ``eco/README.rst`` derives every line.

Routing
-------

The 30 touched nets (9 new, 21 of 1.0 that gained or lost a pin) lost
their wires and were routed again. The detailed router also moved one
neighbour, ``_000043_`` (the scan input of ``rate_base[30]``, next to the
new scan connection), on Metal2, so 31 nets differ from 1.0. The touched
nets of 1.0 ran on all five signal metals, so Metal1 to Metal5 and Via1 to
Via4 change. TopVia1, TopMetal1 and everything below Metal1 are as in 1.0.

A first try gave the touched nets guides on Metal2 and Metal3 alone. It
saved no layer, since removing their old wires changes Metal4 and Metal5
anyway, and the detailed router then rerouted 20,931 nets that had wires
above its top layer. That run was discarded.

.. image:: eco1_nets.png

The 30 touched nets as routed, drawn by ``make eco-picture``
(``eco/nets_picture.py``, which writes this file). Colours from the key at
the bottom left: Metal1 (blue, under the pins), Metal2 red, Metal3 green,
Metal4 purple and Metal5 orange. Dots are the cells of the four spare
groups: 29 at the top, 7, 6 and 5 along the bottom from the right. The
long vertical run is the drop event from group 29 down to group 7.

New paths
---------

Slack at the endpoints that the change reaches, under the flow's
constraints (``flow.sdc``, scan enable free), from the extracted layout,
1.0 against 1.1:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - ``STATUS.DROP`` D (drop and clear)
     - 2.44 (new)
     - 0.82
     - 5.56
     - 0.31
   * - ``STATUS.DROP`` SCD (from ``rate_base[30]``)
     - 6.90 (new)
     - 0.54
     - 7.41
     - 0.19
   * - ``rate_base[25]`` SCD (from the flag)
     - 6.89 / 6.83
     - 0.55 / 0.65
     - 7.40 / 7.38
     - 0.19 / 0.23
   * - ``read_data[0]`` D
     - 3.52 / 2.37
     - 0.72 / 0.72
     - 6.00 / 5.54
     - 0.26 / 0.26
   * - ``read_data[16]`` D
     - 3.86 / 3.29
     - 0.75 / 0.75
     - 6.15 / 5.91
     - 0.28 / 0.28
   * - ``read_data[17]`` D
     - 3.70 / 3.70
     - 0.69 / 0.69
     - 6.09 / 6.09
     - 0.26 / 0.26

The flag's latest path runs from ``cfg_dump_len[0]`` through the
sequencer's dump compare and the 1 mm drop run (2.44 ns at slow), and its
earliest from ``access_data[0]`` through the clear (0.33 ns at fast). The
worst slack of the block did not move.

Frozen figures
--------------

From the sign-off command's ``frozen`` check against the 1.0 DEF:

.. code-block:: text

   PASS  frozen  10 of 10 items passed
         pass ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
         pass layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=31

Function and own checks
-----------------------

- ``make eco-equiv``: the equivalence checker proves the ECO netlist equal
  to the patched RTL (``EQUIVALENT (exit 0)``, 10 SRAMs compared at their
  pins, ``scan_en`` held at 0), in 73 seconds.
- ``make eco-bench``: all 12 runs of the patched bench pass, among them
  ``drop`` and ``drop_clear``. ``make eco-unit-ring`` passes.
- The three planted faults (``eco/faults``) each fail the bench.
- ``make eco-checks``: router DRC and slack, the clock tree at three
  corners (insertion 2.261 ns and skew 0.297 ns at slow, as 1.0), the scan
  shift through 16 chains with chain 5 at 1,483, four-state reset on the
  ECO netlist and the patched RTL, and the patched sky130 netlist against
  the ECO netlist (``netlist comparison: PASS``). ``make
  eco-checks-rejects`` shows the scan check failing on the 1.0 lengths:
  ``FAIL trace chain 5 report 1482 netlist 1483``.

Found on the way
----------------

The clock check of the ECO was first run as a sub-make with the ECO's
folder as ``PNR_DIR``. The flow's stage rules then rebuilt the whole 1.0
flow in that folder and started the ECO stage again from its own result,
which still ended in the same netlist but not from the 1.0 database. The
check now runs without the sub-make, and the ECO stage was rerun from a
clean folder. Its DEF (sha256 ``b08ceea3a63e29c7``) is the one the first
run gave.
