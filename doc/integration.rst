Integration notes
=================

The chip carries two copies of MEERKAT-TRR, one per downlink chain, from one
GDS. This page lists what the chip needs to know to place, connect, time
and power a copy. Port behaviour is in :doc:`interface`.

Release 1.4
-----------

Release 1.4 adds a memory self-test of the ten SRAM macros, which a tester
starts and reads through the register ring (`Test program`_ below). It
forms the composite code with the signs of the CCSDS ranging recommendation
(C3, C4 and C6 inverted), and starts a report or dwell packet on the result
stream only when the stream is free, where release 1.3 added all six codes
and chose the next packet as soon as the skid register was free. The
ports, pin places, outline and TopMetal1 straps are those of
1.3, and the core clock stays at 6.6 ns. The register map gains
``MBIST_CONTROL`` to ``MBIST_STAMP`` (0x30 to 0x34) and the sticky flag
``STATUS.MBIST_DROP`` (bit 6), and ``BUILD`` reads version 3
(:doc:`interface`).

The RTL changed and the block was synthesized, placed and routed anew, so
every file of the hand-off is built anew. For the chip:

.. list-table::
   :header-rows: 1

   * - View
     - In release 1.4
   * - ``meerkat_trr.gds``
     - New layout below TopMetal1. The TopMetal1 straps, TopVia2 and the
       empty TopMetal2 are those of 1.3, which the sign-off's ``frozen``
       check holds against the rebuilt 1.3 layout
   * - ``meerkat_trr.lef``
     - Outline, pins, pin order and supply pin shapes are those of 1.3
   * - ``meerkat_trr.v``, ``meerkat_trr_pg.v``
     - New netlists with the self-test logic. Scan chains 0 to 14 grow by
       the new flip-flops (1,526 or 1,527 each in the flow run of commit
       ``7df6ce0``, against 1,482 or 1,483), chain 15 keeps its 143
   * - ``meerkat_trr.spef``
     - New, from the new layout
   * - ``meerkat_trr_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Same ports as 1.3, figures of the new layout
   * - ``meerkat_trr_func.sdc``, ``meerkat_trr_shift.sdc``
     - Written from the new routed database. The constraints behind them
       are those of 1.3: the same clocks, periods and port budgets
   * - ``meerkat_trr_sky130.v``, ``sky130_summary.txt``
     - New, from the 1.4 RTL. The sky130 wrappers put the test on the
       functional ports of those macros, which have no BIST pins

``check_setup_func.rpt``, ``check_setup_shift.rpt`` and
``model_compare.rpt`` are written again for the new views.

The clock of release 1.4 reaches its latest flip-flop 2.956 ns after the
pin at the slow corner (mean 2.647 ns), within the 3.0 ns of the
requirements but later than in 1.3, because three delay-line macros'
clock buffers hang on the trunk (run 025). Skew is 0.313 ns. The port
budgets still count from the mean arrival.

Release 1.3
-----------

Release 1.3 is the 150 MHz speed grade of the same block: the core clock
is signed off at 6.6 ns in functional mode (150 MHz with a 1% guard band).
Function, ports, registers, pins and outline are those of release 1.2, and
no RTL file changed. The block was synthesized, placed and routed anew for
the shorter period, and the SRAM clocks were taken earlier (doc/plan.rst).
For the chip this means:

- Every view changed except the pins and the outline. Take the GDS, LEF
  obstructions, netlists, parasitics, timing models and SDCs of release 1.3
  from ``build/handoff/`` together. Pin shapes, pin order, the outline and
  the TopMetal1 supply straps are those of releases 1.0 to 1.2, which the
  sign-off's ``frozen`` check holds against the rebuilt 1.2 layout.
- The functional SDC has ``clk`` at 6.6 ns. The port budgets stay in
  nanoseconds (samples and strobe 3.0 ns in, ``res_ready`` 4.0 ns in,
  results 4.0 ns out, ring 20 ns). The functional budget of the scan pins
  scales with the period and is 1.65 ns. The ring clock and the shift mode
  are unchanged.
- The 1.3 block also runs at 125 MHz. Timed at 8.0 ns in functional mode
  by the sign-off's timer (``signoff run --only slack`` with the
  functional SDC at 8.0 ns), the 1.3 layout has +1.889 ns of setup slack
  at the slow corner and +0.103 ns of hold slack at the fast corner,
  against +0.799 and +0.060 ns for the 1.2 layout. A chip that keeps
  125 MHz can take the 1.3 views with its own 8.0 ns constraints.
- The clock arrives later at the registers (table below) and stays within
  the 3.0 ns of the requirements.

.. list-table:: Mean clock arrival at the registers, functional mode (sign-off ``clocks``)
   :header-rows: 1

   * - Corner
     - ``clk``, 1.2 (ns)
     - ``clk``, 1.3 (ns)
     - ``ring_clk``, 1.3 (ns)
   * - slow (1.08 V, 125 C)
     - 2.301
     - 2.601
     - 0.501
   * - typical (1.20 V, 25 C)
     - 1.518
     - 1.763
     - 0.315
   * - fast (1.32 V, -40 C)
     - 1.064
     - 1.270
     - 0.212

The sustained workload at the typical corner (sign-off ``power``, one
copy), each release at its own period:

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.2 at 8.0 ns
     - Release 1.3 at 6.6 ns
   * - Clock tree and clock gates
     - 25.0
     - 30.4
   * - Registers
     - 45.0
     - 53.3
   * - Logic
     - 17.5
     - 21.3
   * - SRAMs
     - 3.8
     - 4.5
   * - Total
     - 91.3
     - 109.5
   * - Energy a cycle (pJ)
     - 730
     - 723

The views of release 1.2 are rebuilt by ``make release-1.2`` in
``build/release_1.2/``.

Release 1.2
-----------

Release 1.2 draws less power on the same function. Its ports, registers,
pins and outline are those of release 1.1 (:doc:`interface`), and so are
the TopMetal1 supply straps, but the block was synthesized, placed and
routed anew. For the chip this means:

- Take every view of release 1.2 from ``build/handoff/`` together. The GDS,
  LEF obstructions, netlists, parasitics and timing models all changed.
  Pin shapes, pin order, the outline and the supply pin shapes on
  TopMetal1 are those of 1.0 and 1.1, which the sign-off's ``frozen``
  check holds against the rebuilt 1.1 layout.
- The clock tree is deeper and its insertion delay longer, within the
  3.0 ns of the requirements (table below). The port budgets are unchanged
  and still count from the mean arrival.
- In shift mode both resets are now timed against the shift clocks (see
  Views). In functional use nothing changed.
- Scan chains hold 1,482 or 1,483 flip-flops (chain 15, on ``ring_clk``,
  143), so a full load still takes 1,483 shift cycles.

The sustained workload at the typical corner (sign-off ``power``, one
copy):

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.1
     - Release 1.2
   * - Clock tree and clock gates
     - 41.4
     - 25.0
   * - Registers
     - 64.2
     - 45.0
   * - Logic
     - 20.1
     - 17.5
   * - SRAMs
     - 3.8
     - 3.8
   * - Total
     - 129.5
     - 91.3

Release 1.1 added the sticky flag ``STATUS.DROP`` and version 2 in
``BUILD`` as a metal-only change of release 1.0. Its views are rebuilt by
``make release-1.1`` in ``build/release_1.1/``.

Views
-----

``make handoff`` builds every view from a clean checkout and gathers them in
``build/handoff/`` (release 1.3). The file ``MANIFEST`` in each folder gives
the release, each file's size and sha256, the commit it was built from, and
whether the tree held changes.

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
     - ``clk`` at 150 MHz (6.6 ns), ``ring_clk`` at 20 MHz, ``scan_en`` and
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
``check_setup_shift.rpt``, are in the folder. One finding is expected, in
functional mode only: ``rst_n`` and ``ring_rst_n`` have no input delay,
because there they are asynchronous and bounded by ``set_max_delay`` alone.

In shift mode, test mode bypasses the reset synchronizers and the reset
pins reach the flip-flops directly, so both resets are timed like the scan
pins, with recovery and removal checked at every flip-flop. ``ring_rst_n``
counts from ``ring_clk``. ``rst_n`` counts from ``clk`` and also from
``ring_clk``, because it clears the ring domain's core-up flag. Each reset
may change from 0 to 2 ns after the shift clock's edge, measured from the
mean arrival like every port budget. That is a fifth of the scan pins'
budget, because each of ``rst_n``'s two delays also reaches the flip-flops
of the other clock, where the 6.6 ns bound between the clocks must cover the
budget and the block's reset tree together.

The timing models stand for the functional mode. Their setup and hold
constraints include the block's 5% on-chip variation, while their
clock-to-output and clock tree arcs are nominal, so the chip applies its
own derates to the block as to any cell. ``model_compare.rpt`` compares
each model at its corner with the routed block's own timing on the sample
inputs, ``res_ready``, the result and ring outputs and the clock
insertion. With the same 5% derates in both, every figure agrees within
1 ps (release 1.3: at most 0.8 ps). In the slow model of release 1.3 the
clock reaches the block's registers after 2.24 ns on average, 0.53 ns at
the earliest SRAM and 2.41 ns at the latest register (nominal delays,
without the derates).

The sky130 netlist is a reference synthesis that shows the RTL ports to
the second kit, built by ``make sky130``. It is neither placed nor routed,
and it is not a view for this chip.

Placement and pins
------------------

The outline is a rectangle of 2,981.76 x 1,995.84 um, long side east-west.
Samples, the symbol strobe, ``clk`` and ``rst_n`` are on the west edge, with
``clk`` at the southwest corner where the chip's clock spine ends. The
results are on the east edge between 698.9 and 813.1 um from the south
corner, the ring on the south edge below the delay line, and the scan and
test pins on the north edge. Signal pins are on Metal3 along the west and
east edges and on Metal4 along the south and north edges.

The pin placer orders the bits of a bus to suit the logic behind it, so a
bus is not in bit order along its edge. For example ``res_data`` runs 0,
10 to 19, 1, 20 and so on, and ``s_axis_tdata`` and the ring buses are
mixed. The two bits of ``s_axis_tuser`` are 544 um apart. The chip routes
to the positions in the abstract.

.. include:: integration_pins.rst

The table is generated from the routed DEF by ``make pin-table``.

Power
-----

On the sustained workload (one sample per cycle at 150 MHz, the bench's
``test=workload`` run), one copy of release 1.3 draws 109.5 mW at the
typical corner, so the chip's two copies draw about 219 mW. The figures
below come from the sign-off of the release 1.3 layout, with the activity
of a simulation without cell delays, so glitch power is left out.

.. list-table:: Power of one copy, workload, typical corner (1.20 V, 25 C)
   :header-rows: 1

   * - Part
     - mW
   * - Clock tree and clock gates
     - 30.4
   * - Registers
     - 53.3
   * - Combinational logic
     - 21.3
   * - SRAM macros
     - 4.5
   * - Leakage (included above)
     - 0.03
   * - Total
     - 109.5

The clock tree takes 28% of the total. Internal power is 78.9 mW and
switching power 30.6 mW. One cycle costs 723 pJ. At 125 MHz the same
layout should draw about 90 mW, since nearly all of it is dynamic power
that scales with the clock rate. That figure is the energy a cycle times
125 MHz; the power check was not run at 8.0 ns.

The supply pins of the block are its TopMetal1 straps. They run north to
south over the whole core height, from y = 11.1 to 1,984.7 um, each 2.2 um
wide. Each net has a strap every 75.6 um, and the two nets alternate 37.8 um
apart: 39 ``VSS`` straps from x = 23.7 um and 39 ``VDD`` straps from
x = 61.5 um. ``VDD`` has four more TopMetal1 segments of 235.6 um at
x = 1,070.8 um, in the gap between the two columns of delay-line macros,
which feed the rails in that gap. The abstract gives exactly these shapes
as the pins (43 for ``VDD``, 39 for ``VSS``).

Below the straps, Metal1 rails feed the cells through stacked vias. Metal5
carries supply only over the ten SRAMs, as horizontal stripes 2.2 um wide
every 20 um for each net, which cross the macros' Metal4 supply pins and
join the TopMetal1 straps above. Elsewhere Metal5 is signal routing.

The chip connects from TopMetal2 with vias onto the TopMetal1 straps, over
the whole strap length where it can. TopMetal2 is empty over the block.
The static IR-drop limit of 2.5% per rail is shared between the chip's grid
and the block's, since the drops add. The block's own share, measured with
every TopMetal1 pin shape taken as an ideal supply, is given in the README,
and the chip must keep its own grid's drop at the block's straps within
the rest.

Metal fill and density
----------------------

The block carries no metal fill. Its GDS has no shape on the fill datatype
of any layer, the SRAM layouts included, and its DEF has no fill section.
The fill instances in the layout are filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``, about 175,000 of them), which only continue the Metal1 rails.
The small Metal5 patches marked as fill in the supply wiring belong to the
via stacks of the grid.

The sign-off DRC ran without the density rules, so the density over the
block has not been checked. The chip's fill step must therefore treat the
block's area like its own, from Activ and GatPoly up to TopMetal1, and its
density check must cover the block.

Clocks and resets
-----------------

``clk`` has an insertion delay of at most 3.0 ns inside the block, from the
pin to the flip-flops, and the chip's interface timing assumes that. The
release 1.2 layout, timed with its extracted parasitics and the 5% derates
of the constraints (``make check-clock-tree``), gives:

.. list-table:: Clock arrival at the 22,323 flip-flops of ``clk``
   :header-rows: 1

   * - Corner
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
     - SRAM clock pins, ahead of the mean (ns)
   * - slow
     - 2.126
     - 1.846
     - 2.491
     - 0.412
     - 0.61 to 0.70
   * - typical
     - 1.381
     - 1.196
     - 1.607
     - 0.255
     - 0.40 to 0.44
   * - fast
     - 0.950
     - 0.825
     - 1.086
     - 0.150
     - 0.27 to 0.29

Release 1.1 had 1.985, 1.283 and 0.872 ns of mean arrival and 0.297,
0.183 and 0.117 ns of skew at the three corners. The tree of 1.2 drives
its leaf clusters with smaller buffers and holds about 760 clock gates,
each with a subtree behind it (doc/plan.rst).

Port budgets count from the mean arrival: 3.0 ns for samples and strobe,
4.0 ns for the result stream, 20 ns for the ring, and 10 ns for the scan
pins at the 40 ns shift clock. Each port is registered at its pin.

The clock pins of the ten SRAMs are taken early on purpose, to give the
delay-line read path more time. Each macro has its own ``sg13g2_buf_8``
(``sram_clock_buffer_0`` to ``_9``), fed from the tree net that reached it
about 0.7 ns ahead of the mean flip-flop when the tree was built. The lead
is a matter of tree depth, so it shrinks with the cell delays, as the table
shows. For example, delay-line bank 0 gets ``A_CLK`` and ``B_CLK`` through
seven buffers, and the write pointer register that drives its address
through ten. Nothing of this is seen at the pins, but the block's timing
models show it: their shortest clock tree path from ``clk`` is an SRAM
clock pin (1.26 ns at slow and 0.57 ns at fast, for a sharp clock edge),
not the earliest flip-flop, and their longest is 2.10 ns at slow and
0.92 ns at fast. The chip should take the mean above as the block's
insertion delay and not treat the SRAMs' lead as skew to correct.

``ring_clk`` is asynchronous to ``clk``. Both resets are asynchronous and
are synchronized inside the block, so the chip may drive them from any
domain. In test mode the synchronizers are bypassed and the reset pins
reach the flip-flops directly.

Register ring
-------------

The two copies sit on one ring and are told apart by hop count, so their
layouts are identical. ``ring_out_*`` of the first copy feeds ``ring_in_*``
of the second, or the ring host. A frame for the second copy leaves the
host with a hop count one higher than a frame for the first.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``, and their
pins stand in pairs along the north edge, a pair every 185 um. Every
flip-flop of the design except the spares is on a chain, and the chains
are stitched by location after placement:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 and 7
     - ``clk``
     - 1,482
   * - 1 to 6, 8 to 14
     - ``clk``
     - 1,483
   * - 15
     - ``ring_clk``
     - 143

A full load takes 1,483 shift cycles, 59.3 us at the 25 MHz shift clock.
Both clocks must pulse while shifting. Every ``scan_out`` is held low while
``test_mode`` is 0. Spare gates and 80 spare flip-flops are spread over the
lanes and the canceller for metal-only changes. Their inputs are tied, and
the spare flip-flops are on no chain. In release 1.2 ``STATUS.DROP`` is
ordinary logic and no spare is used.

Test program
------------

Release 1.4 carries a memory built-in self-test (MBIST) for its ten SRAM
macros. Scan covers the logic around the macros. This test writes and reads
back every word of every macro, so it covers their bit cells, decoders and
sense amplifiers. It runs March C- twice on every selected macro, first on
an all-zero background and then on the physical checkerboard, with one
operation a cycle and all macros in parallel. The test runs in functional
mode (``test_mode`` and ``scan_en`` low) with ``clk`` running. In test
mode the wrappers hold every ``*_BIST_EN`` and ``*_BIST_MEN`` low, so no
macro is tested while ``test_mode`` is 1. The registers and rules are specified in :doc:`interface`, section
"Memory self-test".

After a core reset ``CONTROL`` is 0 and no unit uses the memories, so a
start is accepted at once. One write starts the test, and three reads give
the result. Each write or read takes about 1 us on the ring at 20 MHz.

.. list-table:: A full test on a good part
   :header-rows: 1

   * - Step
     - Access
     - Value
   * - 1
     - Write ``MBIST_CONTROL`` (0x30)
     - 0x03FF0001: ``SELECT`` all ten macros, ``START``
   * - 2
     - Wait
     - At least 10,250 core cycles, or read ``MBIST_STATUS`` until
       ``DONE`` (bit 1) is set
   * - 3
     - Read ``MBIST_STATUS`` (0x32)
     - 0x00000002: ``DONE``, no ``FAIL``, no ``REFUSED``
   * - 4
     - Read ``MBIST_FAIL`` (0x33)
     - 0x00000000: no miss recorded
   * - 5
     - Read ``MBIST_STAMP`` (0x34)
     - ``LAST - FIRST + 1`` = 10,240 (modulo 65,536), the number of
       operations

The run time counts from the cycle in which the start write reaches the
core. A test that selects at least one delay-line macro runs 10,240
operations, and one that selects only the accumulator banks runs 5,120.

.. list-table:: Run time
   :header-rows: 1

   * - Test
     - ``SELECT``
     - Core cycles
     - At 150 MHz (us)
     - At 125 MHz (us)
   * - Full test
     - 0x3FF
     - 10,250
     - 68.3
     - 82.0
   * - Accumulator banks only
     - 0x300
     - 5,130
     - 34.2
     - 41.0

``BUSY`` (bit 0) reads 1 from the cycle after the start until ``DONE`` is
set. If ``REFUSED`` (bit 3) is set and neither ``BUSY`` nor ``DONE``, the
start was refused and nothing ran. That happens when ``SELECT`` is 0, when
a test already runs, or when acquisition, tracking or capture (``CONTROL``
bits 1 to 3) is enabled or has not yet stopped. On a tester that starts
from a core reset none of these holds. In the field, clear those
``CONTROL`` bits and repeat the start until it is taken. A dump, an
early/late period or a dwell packet under way must end first.

Reading a failure
~~~~~~~~~~~~~~~~~

A failing part shows ``FAIL`` (bit 2) in ``MBIST_STATUS`` and one bit per
failing macro in ``MACRO_FAIL`` (bits 25:16, bit 16 + ``k`` for macro
``k``). ``MBIST_FAIL`` holds the first miss of the test, in the order of
the test's steps (background, element, address order, macro index), not in
the order in which misses reach the record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``MACRO``
     - 0 to 7: delay-line macro ``g_bank[0]`` to ``g_bank[7]``
       (``u_canceller.u_delay_line.u_delay_ram.g_bank[k].u_macro``). 8 and
       9: accumulator banks 0 and 1
       (``u_accumulator_ctrl.g_bank[b].u_ram.u_bank``, southeast and
       northeast corner)
   * - 6:4
     - ``ELEMENT``
     - March element of the failing read, 1 to 5. Elements 1, 3 and 5
       read the background word, 2 and 4 its complement
   * - 7
     - ``BACKGROUND``
     - 0 all zeros, 1 the physical checkerboard
   * - 13:8
     - ``BIT``
     - Lowest failing data bit of the word (0 to 31, or 0 to 63 on a
       bank)
   * - 24:16
     - ``ADDRESS``
     - Word address in the macro (0 to 511, or 0 to 255 on a bank)
   * - 31
     - ``VALID``
     - A miss was recorded

In the checkerboard, data bit ``d`` of word ``a`` holds ``a[0] xor a[2]``
for ``d`` below 12 and its complement from 12 up. For example,
``MBIST_STATUS`` = 0x02000006 with ``MBIST_FAIL`` = 0x80AB2DB9 says that
only accumulator bank 1 failed, and that its first miss was bit 45 of word
171 in element 3 of the checkerboard. That bit should have read 0 there
(``a[0] xor a[2]`` is 1, and bit 45 holds the complement), so it read 1.
The datasheets' section "Address calculation" maps a word and bit to the
physical row and column of the array.

Only the first miss is kept in full. Other failing macros show only in
``MACRO_FAIL``, and further misses of a macro are not kept.

Injected miss
~~~~~~~~~~~~~

The tester can check the compares and the record on a good part. With
``INJECT_EN`` set, the test inverts one bit of the expected word at the
read that ``MBIST_INJECT`` names, which gives exactly one miss. Write
``MBIST_INJECT`` before the start, since the test reads it as it runs:

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
   * - 1
     - Write ``MBIST_INJECT`` (0x31)
     - 0x00C82DA9: macro 9, element 2, background 1, bit 45, address 200
   * - 2
     - Write ``MBIST_CONTROL`` (0x30)
     - 0x03FF0003: ``SELECT`` all ten, ``INJECT_EN``, ``START``
   * - 3
     - Read ``MBIST_STATUS`` after the test
     - 0x02000006: ``DONE``, ``FAIL``, ``MACRO_FAIL`` of macro 9 only
   * - 4
     - Read ``MBIST_FAIL``
     - 0x80C82DA9: the injected read, with ``VALID``

Any other result is a fault of the part or of the test logic. The
injection must name a read: a selected macro, element 1 to 5, and a bit
and address inside the macro. Otherwise it makes no miss. Each start takes
``INJECT_EN`` and ``SELECT`` from its own write, so the next production
test is started with 0x03FF0001 again.

Power during the test
~~~~~~~~~~~~~~~~~~~~~

All ten macros take an operation in every cycle of the first 5,130 cycles
of a full test, and the eight delay-line macros in the rest. We estimate
one copy at 183.9 mW for the first part and 162.1 mW for the second, 173.0
mW on average and 11.8 uJ a test, at the typical corner and 150 MHz. The
macros are taken from their datasheets (57.1 mW for the eight 2P macros,
21.8 mW for the two banks), and the rest of the block from the 1.3
workload, where every unit runs (105.0 mW), so the estimate leans high.
doc/plan.rst gives its basis. The workload draws 109.5 mW. Two copies
tested at the same time draw twice as much.

While a test runs, the canceller takes no samples. Samples that arrive are
dropped and set ``STATUS.MBIST_DROP``. Afterwards the memories hold the
test's pattern, which the function overwrites before it reads. A core
reset stops a test at once and clears its registers. A ring reset does
not, and the result can be read once the ring is back.
