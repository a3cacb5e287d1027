MEERKAT-TRR plan
================

MEERKAT-TRR is the telemetry-ranging receiver of the ground-station
baseband chip. It takes carrier-locked complex samples at 150 MHz (the
speed grade of release 1.3; releases up to 1.2 run at 125 MHz), removes
the telemetry subcarrier from them, and measures the phase of the CCSDS
composite PN ranging code in what is left. The chip carries two copies, one
per downlink chain. The block is flat, on IHP SG13G2, with ten SRAM macros.
The same RTL also synthesizes on sky130 as a reference netlist, and both
netlists must give the same output cycle for cycle.

This document is the specification of the block's inside: units, data flow,
memories, clocks, floorplan, and the sizes and margins behind them. What is
seen at the ports and registers is in :doc:`interface`.

Data flow
---------

Samples enter on the west edge, one per cycle, with no backpressure. The
canceller integrates each telemetry symbol, decides it, and subtracts the
replica of the telemetry (decision times subcarrier sign times tracked
amplitude) from the same samples, which it held in the delay line in the
meantime. The cleaned samples go to the chip-timing loop and, through a
registered broadcast tree, to the correlator lanes. The lanes dump into the
accumulator memory, and the accumulator controller sends each finished dwell
east on the result stream. A register ring on the south edge configures the
block and reads its status.

.. code-block:: text

   s_axis -> canceller front -> delay line (8 x 2P 512x32) -> canceller back
                                                                   |
                   +-----------------------------------------------+
                   |                                               |
            chip-timing loop (NCO, PN, E/P/L, loop filter)   broadcast tree
                   |  code taps ------------------------------->   |
                   v                                               v
            tracking reports                       lanes -> dump chains
                   |                                               |
                   |                 accumulator (2 x 1P 256x64, ping-pong)
                   v                                               v
                result arbiter  <---------------------------- dwell packets
                   |
                 res_* (east)

   ring_* (south) <-> ring node (ring_clk) <-> register bank (clk)

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Job
   * - Canceller
     - ``canceller``, ``delay_line``, ``sign_line``
     - Symbol integrator, decision, amplitude trackers, descriptor queue,
       lag rule, replica subtract
   * - Delay line
     - ``delay_line``, ``delay_ram`` (kit wrapper)
     - 4,096 samples of 32 bits in eight 2P 512x32 macros
   * - Sign line
     - ``sign_line``
     - 4,096 subcarrier signs in flip-flops, 128 words of 32
   * - Chip-timing loop
     - ``chip_timing_loop`` and its parts
     - Code NCO, PN generator, early/prompt/late correlators, power
       discriminator, loop filter, tracking reports
   * - Broadcast
     - ``sample_broadcast``
     - Registered fan-out of the cleaned sample, the lane taps and the dump
       strobe, equal depth to every lane
   * - Lanes
     - ``correlator_lane``, ``lane_array``
     - ``LANES`` lanes, each integrating I and Q of one code phase
   * - Sequencer
     - ``acq_sequencer``
     - Dump timing, dwell index, phase select, the decision at a dwell's
       last dump
   * - Accumulator
     - ``accumulator_ctrl``, ``acc_ram`` (kit wrapper)
     - Drain of the dump chains, read-add-write into the active bank,
       readout of the other
   * - Results
     - ``result_arbiter``
     - Cycle counter, capture queue, report buffer, packet order on
       ``res_*``
   * - Ring
     - ``ring_node``, ``reg_bank``
     - Frames in the ring domain, registers in the core domain, toggle
       handshake between them
   * - Kit wrappers
     - ``delay_ram``, ``acc_ram``, ``clock_gate``
     - The only modules that differ between kits (``rtl/ihp``,
       ``rtl/sky130``)
   * - Synchronizers
     - ``sync_2ff``, ``reset_sync``
     - Common RTL for both kits
   * - Memory self-test (release 1.4)
     - ``mbist_control``, ``mbist_sequencer``, ``mbist_stage``,
       ``mbist_compare``, ``mbist_record``
     - March C- of the ten macros from the register ring, compares at the
       capture registers, failure record

Canceller
~~~~~~~~~

Each sample is written into the delay line at the write pointer, and its
subcarrier sign into the sign line. The symbol integrator sums ``s * I``;
when the next strobe arrives (or the symbol reaches 4,080 samples) the
symbol's start address, length and decision go into a four-entry
descriptor queue. Replay reads the symbol back at one sample per cycle. The
read is started as soon as the symbol has ended, before its decision is
known, because the decision is needed only at the subtract stage three
cycles later. This keeps the latency at ``L + 5``.

Replay cannot run faster than the input, so a long symbol followed by a
short one leaves the replay behind. We handle that with the lag rule of
:doc:`interface`: a replay that is late by up to five cycles simply runs
on, which absorbs the one-sample jitter of fractional symbol rates (at 3
Msymbol/s the lengths run 42, 42, 41), and only a larger lag cuts the tail
of the older symbol. Cut samples are counted, and the code NCO does not
step for them, so the header's ``skip`` flag tells the ranging processor
that the code phase moved against the data in that dwell.

The 32-bit macro words carry I and Q in full, so the subcarrier sign lives
in the sign line, 4,096 flip-flops in 128 words. A word is written when its
32 signs are complete, up to 31 cycles after its first sample. A symbol of
16 samples is replayed before its word is written, so the read side takes
signs from the assembly register when the word index and a wrap bit of the
two pointers match. The wrap bit matters at the longest symbols: at
``L = 4,080`` the writer is one lap later at the same word index, and
without it the bypass would hand out signs that have not been received yet.
Each word sits behind its own clock gate, enabled by its write.

Chip-timing loop
~~~~~~~~~~~~~~~~

The code NCO adds the rate to a 32-bit phase for every cleaned sample. A
carry is a half-chip epoch, and in the same cycle all six code registers
rotate by one. Each code is held at half-chip resolution in a register of
twice its length, so the 154 register bits are exactly the lane taps.

Early and late are taken a quarter chip either side of prompt, chosen from
taps 0, 1 and 2 by bit 31 of the NCO phase. Half-chip spacing would not
work: T4B is about 94% ranging clock, whose correlation is a triangle of
half-width one chip, and with early and late half a chip either side of
prompt ``E^2 - L^2`` is zero for every timing error within half a chip. At
a quarter chip the discriminator has a slope of about ``-4t``.

The loop filter is second order. From the early/late dump to the new rate
takes at most eight cycles: truncation, two stages of squaring, sum and
difference, two filter stages and the rate register.

Lanes, sequencer and accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``LANES`` below 154 a full search takes ``ceil(154 / LANES)`` dwells.
The tap of each lane is chosen once at the root of the broadcast tree, so
only ``LANES`` tap bits fan out. Every lane dumps on the same sample, because
the dump strobe travels down the tree with that sample.

The dump registers form a few neighbour-to-neighbour shift chains that end
at the accumulator controller, so no mux gathers all lanes. The single-port
bank needs a read and a write per phase, so a drain takes ``2 * LANES``
cycles plus the pipeline. A dwell ends when the drain of its last dump has
finished, and the banks swap then.

The phase select, the dwell index and the bank swap are decided together,
at a dwell's last dump. If the other bank's packet has been sent, the
select and the index change right after that dump and the banks swap after
its drain. If it has not, all three stay, the dwell is extended by one dump,
and the header counts the true number of dumps and sets ``held``. Deciding
them at different times would mix two phases in one result.

Integrators and dump registers have separate clock gates. A lane without a
phase in the current dwell stops its integrators only, so its dump register
still loads and shifts.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - IHP macro
     - Count
     - Size (um)
     - sky130 macro
   * - Delay line
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 8
     - 685.49 x 219.77
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 writes, port 1 reads
   * - Accumulator
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - 784.48 x 118.78
     - two ``sky130_sram_1kbyte_1rw1r_32x256_8`` side by side per bank

The macros cover 1.39 mm2 (eight of 0.151 mm2 and two of 0.093 mm2), more
than the 1.1 mm2 first estimated. Only the macro that holds the write
pointer and the one that holds the read pointer are enabled in a cycle. The
pointers never meet on one address, since the lag is at most 4,090 samples.
``A_DLY``/``B_DLY`` are tied high. Up to release 1.3 the BIST inputs were
tied inactive. From release 1.4 the memory self-test drives them (see
`Memory self-test`_). The wrappers give both kits read data in the same
cycle.

Both macros take most of a cycle from clock to read data (6.6 to 6.9 ns
for the 2P at the slow corner, 5.2 to 5.5 ns for the 1P), against a core
period of 6.6 ns. Their address and data setup is short, and their input
hold long. So each macro class gets its clock early by a lead that gives
the read its time and takes it from the input side. The tables below
budget each class at the 6.6 ns period, with 5% derates, 0.25 ns of setup
and 0.05 ns of hold uncertainty, a capture register (``sdfrbpq_1``) at the
read pins with 0.1 ns of wire, 0.15 ns clock and 0.2 ns data slews, and a
fast-corner lead of 0.49 times the slow one (the ratio of the mean clock
arrivals). They are generated, not typed::

   python3 scripts/macro_budget.py --lead RM_IHPSG13_2P_512x32_c2_bm_bist=1.45 \
       --lead RM_IHPSG13_1P_256x64_c2_bm_bist=0.9 --fast-ratio 0.49

The lead is chosen above the read's need by the spread of the tree nets
that a macro can hang on (about 0.1 ns) and by the wire to the capture
register, which is longer for the banks (up to 1.45 mm). A negative hold
line means that the input needs no delay of its own beyond the launch
register. The launch budget is what the address and enable logic, its
register's clock-to-output and its wire may take.

The BIST lines cover the inputs that the self-test drives. On the 2P macro
these are ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_WEN`` and
``A_BIST_MEN`` (the write on port A) and ``B_BIST_ADDR``, ``B_BIST_REN``
and ``B_BIST_MEN`` (the read on port B), and on the 1P macro every
``A_BIST_*`` input. The Liberty times them against ``A_BIST_CLK`` and
``B_BIST_CLK``, which the clock tree puts on the same early net as
``A_CLK`` and ``B_CLK``, so they see the same lead. Their arcs equal those
of the functional inputs, and so do their budgets. ``*_BIST_EN`` has no
setup or hold arc at all, and the script stops if a Liberty gives it one.
The design changes it only with an idle cycle on each side, which a
wrapper assertion holds (see `Memory self-test`_).

RM_IHPSG13_2P_512x32_c2_bm_bist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ======================================================= =======
Corner Link                                                    ns
====== ======================================================= =======
slow   read: clock to output, derated, and wire                7.06
slow   read: capture setup and uncertainty                     0.61
slow   read: lead needed for zero slack                        1.07
slow   lead chosen                                             1.45
slow   read: slack at the chosen lead                          +0.38
slow   inputs: worst setup                                     0.49
slow   inputs: launch and logic budget at the chosen lead      4.41
slow   inputs: worst hold, less the lead                       -0.50
slow   BIST inputs: worst setup                                0.49
slow   BIST inputs: launch and logic budget at the chosen lead 4.41
slow   BIST inputs: worst hold, less the lead                  -0.50
slow   BIST_EN: setup and hold arcs in the Liberty             none
fast   lead (slow lead times the arrival ratio)                0.71
fast   read: shortest clock to output, derated                 2.28
fast   read: capture hold slack at the lead                    +1.62
fast   inputs: worst setup                                     0.24
fast   inputs: worst hold, less the lead                       -0.36
fast   BIST inputs: worst setup                                0.24
fast   BIST inputs: worst hold, less the lead                  -0.36
====== ======================================================= =======

RM_IHPSG13_1P_256x64_c2_bm_bist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ======================================================= =======
Corner Link                                                    ns
====== ======================================================= =======
slow   read: clock to output, derated, and wire                5.59
slow   read: capture setup and uncertainty                     0.61
slow   read: lead needed for zero slack                        -0.40
slow   lead chosen                                             0.90
slow   read: slack at the chosen lead                          +1.30
slow   inputs: worst setup                                     0.49
slow   inputs: launch and logic budget at the chosen lead      4.96
slow   inputs: worst hold, less the lead                       +0.07
slow   BIST inputs: worst setup                                0.49
slow   BIST inputs: launch and logic budget at the chosen lead 4.96
slow   BIST inputs: worst hold, less the lead                  +0.07
slow   BIST_EN: setup and hold arcs in the Liberty             none
fast   lead (slow lead times the arrival ratio)                0.44
fast   read: shortest clock to output, derated                 1.80
fast   read: capture hold slack at the lead                    +1.41
fast   inputs: worst setup                                     0.24
fast   inputs: worst hold, less the lead                       -0.10
fast   BIST inputs: worst setup                                0.24
fast   BIST inputs: worst hold, less the lead                  -0.10
====== ======================================================= =======

The routed layout of release 1.3 has leads of 1.47 to 1.74 ns for the 2P
macros and 0.73 ns for the 1P banks at the slow corner, and 0.67 to
0.79 ns and 0.28 ns at the fast corner (run 019).

We therefore capture each macro's read data in a register placed at its
output pins, and take the macro clock pins from an earlier level of the
tree (below).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Func
     - Shift
     - Notes
   * - ``clk``
     - 6.6 ns
     - 40.0 ns
     - Root at the southwest corner, insertion at most 3.0 ns, skew at most
       0.6 ns
   * - ``ring_clk``
     - 50.0 ns
     - 40.0 ns
     - Asynchronous to ``clk``

The core period of 6.6 ns is 150 MHz with a 1% guard band. It also makes
the 50 ns ring clock and the core clock meet at one phase every 33 ring
cycles (250 core cycles), which the bench's ``drop_clear`` run needs within
64; at 6.666 ns they would never meet. Uncertainty is 0.25 ns for setup and
0.05 ns for hold in both modes.
``rst_n`` and ``ring_rst_n`` are asynchronous, active low, each with its own
two-stage synchronizer. Register accesses cross by a request/acknowledge
toggle handshake through ``sync_2ff``, with address and data held stable
while the request is open. Each side's reset state reaches the other
through a synchronizer, and on leaving reset each side loads its toggle
from the synchronized copy of the other's. A core reset also sets a flag in
the ring domain asynchronously, which is held until the ring side has seen
it, so even a reset shorter than a ring clock cycle ends the pending access
with NOT_READY.

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` and
``test_mode`` are 1, both clocks run at 25 MHz, every clock gate is forced on
through its test enable, and ``test_mode`` takes the reset synchronizers out
of the path. Every flip-flop is scanned. There are sixteen chains: 0 to 14
in the ``clk`` domain and 15 in the ``ring_clk`` domain, so no chain crosses
a domain.

Floorplan
---------

The outline is a rectangle of about 1.5:1, long side east-west. Samples
come in on the west edge and results leave on the east edge, so the units
are laid out west to east in data-flow order: canceller front, delay line,
canceller back and chip-timing loop, lanes, accumulator and results. The
ring pins are on the south edge next to the ring node and the register
bank, and the scan pins on the north edge.

.. code-block:: text

   +------------------------------------------------------------------------+
   | scan pins                                        [acc bank 1, R0]      |
   |            lanes (north band)                      pins face south     |
   |  canceller  [D  R0 ][D  R0 ]                                           |
   |  front      ===== channel 2 =====  canceller    lanes     accumulator  |
   |  sign line  [C  MX ][C  MX ]       back,        (east     controller,  |
   s_axis >      [B  R0 ][B  R0 ]       chip-timing  region)   result    > res_*
   |             ===== channel 1 =====  loop                   arbiter     |
   |             [A  MX ][A  MX ]                                           |
   |            lanes (south band)                      [acc bank 0, MX]    |
   clk, rst_n      ring node, register bank,  sequencer   pins face north    |
   +------------------------------------------------------------------------+
                          ring pins (south)

The delay line is two columns of four 2P macros. The signal pins of both
macro types are on Metal2 along the bottom edge, and Metal1 to Metal4 are
blocked over the macros. Rows A and C are mirrored so their pins face up,
rows B and D are upright so their pins face down, and each pair of rows
faces one horizontal pin channel of at least 100 um, and the two columns
stand 40 um apart, which Metal2 needs where the upper rows' read data
crosses down to the read select. The channels open west
to the canceller front and east to the canceller back, so the write bus
enters from one end and the read data leaves from the other. Rows B and C
stand back to back with a 30 um gap. No macro is rotated, which keeps their
Metal4 supply pins vertical under the Metal5 stripes. Soft blockages keep
ordinary logic out of the channels, except rows kept for the memory
interface registers and for hold buffers. The accumulator banks sit in the
northeast and southeast corners with their pins facing the core: the
northeast bank upright with its pins facing south, the southeast bank
mirrored with its pins facing north.

The outline is sized by the floorplan script from the synthesized cell
area after the scan swap and the macro area at 62% utilization, long side
east-west at 1.5:1.

.. list-table:: Outline at RTL freeze (run 003)
   :header-rows: 1

   * - Item
     - Figure
   * - Die
     - 2,981.76 x 1,995.84 um (1.49:1)
   * - Core
     - 2,961.60 x 1,973.16 um
   * - Macros
     - 1.392 mm2
   * - Cells after the scan swap
     - 2.234 mm2, 62.0% utilization with the macros
   * - Cells placed (with placement buffers)
     - 2.365 mm2, 64.3%
   * - Cells routed (with the clock tree, repair and spares)
     - 2.565 mm2, 67.7%

Placement by unit
~~~~~~~~~~~~~~~~~

.. figure:: floorplan_units.png
   :width: 100%

   Routed cells coloured by unit, macros hatched in their unit's colour,
   buffers, spares and fill in grey. Drawn by ``scripts/unit_picture.py``
   from the routed DEF (``make unit-picture``).

The picture follows the data flow from west to east, with one change from
the sketch above: the lanes take the whole north band and the east half
around the accumulator controller, and no lane sits in the south band. The
sign line fills the southwest corner, and the canceller front stands at the
west edge and in the lower pin channel. The delay line's capture registers
line both channels, so the read data is caught within 32 um of the
``B_DOUT`` pins. The longest bus is the write data, which leaves the input
register at the west edge for all eight macros: its 256 wires average
1.3 mm and reach 2.4 mm, which the write path's slack easily covers.

East of the delay line, the canceller back, the ring node and register
bank, the chip-timing loop and the result arbiter form a row along the
south edge. The broadcast root stands among the lanes at about
(1,870, 1,130) um, near the code registers. The cleaned sample reaches it
over 1.1 mm on average, and its 17,146 leaf connections average 0.30 mm
(1.4 mm at most). The dump chains end 0.17 mm from the accumulator
controller on average. The controller sits between the two corner banks,
so the banks' read data run 0.88 mm on average (1.45 mm at most) to the
capture registers, which the placer pulled toward the controller instead of
leaving them at the macro pins. That path still meets timing, but it is the
one to watch if the clock ever rises.

RTL freeze
----------

The RTL was frozen at 114 lanes once the bench passed every run, reached
more than 90% of lines and branches and caught the mutants' bars. The
outline above is the one that joins the limits. From here an RTL change
needs a reason from a report, a review or a failing test.

Clock tree
----------

The clock enters at the southwest corner. A ``buf_16`` root buffer is placed
at the pin and held there, and the tree builder works below it with
clusters of at most eight sinks (the Liberty fanout limit) over at most
100 um, a skew bound of 0.25 ns and a slew aim of 150 ps. The upper levels
use ``buf_8`` and ``buf_16``, and each leaf cluster is driven by a
``buf_4``. The first five levels are routed on Metal4 and Metal5 at double
width and spacing.

Release 1.2 planned the tree for power. Up to release 1.1 the leaves were
``buf_8`` and drove 3.8 sinks on average, at 51 ps of slew against the
150 ps aim, and the leaf levels drew 31.7 mW of the block's 129.5 mW
(runs 015 and 016). Synthesis also turns register enables of eight bits or
more into clock gates (383 of them, besides the 374 of the RTL), so 20,531
of the 22,323 flip-flops of ``clk`` sit behind a gate. The tree has 6,085
buffers and draws 25.0 mW with its gates, against 41.4 mW in release 1.1.
Release 1.3 keeps the same tree settings at 6.6 ns: 6,001 buffers, of
which 4,105 ``buf_4`` at the leaves, drawing 30.4 mW with the gates at
the higher clock rate (run 019). No path report showed a leaf cluster
costing timing.

The plan first called for a placed trunk to a central distribution point
and an H-tree of equal branches below it, because a trunk tapped along its
length would spread 0.84 ns between the canceller front and the far lanes.
We built it and dropped it. The die centre lies over the delay line, so the
distribution point had to sit east of it, at (1,792, 998) um. With the tree
builder below a trunk of eight repeaters, the gated subtrees were left
unbalanced (1.59 ns of skew and up to 3.86 ns of latency), and with the
builder over the whole clock below that trunk the insertion came to 2.77 to
2.87 ns. The builder's own tree below the root buffer gave 2.26 ns of
insertion and 0.30 ns of skew at the slow corner in release 1.0 (run 011),
and gives 2.49 ns and 0.41 ns in release 1.2 and 2.59 ns and 0.32 ns in
release 1.3, within both limits.

.. list-table:: Insertion delay and skew over flip-flops (own check, routed)
   :header-rows: 1

   * - Corner
     - Insertion, 1.2 (ns)
     - Skew, 1.2 (ns)
     - Insertion, 1.3 (ns)
     - Skew, 1.3 (ns)
   * - slow
     - 2.491
     - 0.412
     - 2.590
     - 0.316
   * - typical
     - 1.607
     - 0.255
     - 1.728
     - 0.227
   * - fast
     - 1.086
     - 0.150
     - 1.233
     - 0.174

Each SRAM gets its own ``buf_8`` for all its clock pins, hung on the tree
net of ``clk`` that reaches it nearest to the lead of its macro class ahead
of the mean flip-flop when the tree is built (``SRAM_CLOCK_LEAD`` in
``flow/design/meerkat_trr.mk``: 1.45 ns for the 2P macros and 0.9 ns for
the 1P banks, from the budget tables under Memories). Only nets that trace
back to ``clk`` are candidates, since the ring clock's tree arrives about
as early. The 2P macros now hang on the root buffer's net or the level
below it. After routing the leads are 1.47 to 1.74 ns (2P) and 0.73 ns
(1P) at the slow corner, and 0.67 to 0.79 ns and 0.28 ns at the fast
corner (release 1.3, run 019), since the lead is a matter of tree depth
and shrinks with the cell delays. In release 1.4 (run 025) the level below
the root net has room for five 2P macros, and the other three hang on the
root net's trunk: the leads are 1.28 to 1.37 ns and 1.80 to 1.81 ns (2P)
and 0.81 to 0.87 ns (1P) at the slow corner, and the trunk's added load
raises the insertion delay to 2.956 ns against the 3.0 ns limit. The lead gives the read path its time
(+0.53 ns on the 2P read and +0.56 ns on the 1P read at the slow corner)
and adds to the hold margin of the macro inputs. It costs address and
data setup, which keep 0.51 ns (delay-line read address) and 3.3 ns (bank
inputs) at the slow corner. Release 1.2 took every macro 0.7 ns
early (0.61 to 0.70 ns after routing), which left the 2P read 0.33 ns
short at 6.6 ns (run 018). The skew limit is measured over flip-flops,
and the macro offset is reported apart.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

The 2P macro asks for a long hold on ``A_ADDR``, ``A_DIN`` and ``B_ADDR``.
Its Liberty gives 0.34 ns at the fast corner and 0.85 ns at the slow one,
for sharp clock and data edges, falling to 0.03 ns at the fast corner for
a data slew of 0.38 ns. A flip-flop that launched an address straight
into the macro, on the same tree depth as the macro clock, would miss that
by about 0.2 ns at the fast corner, so the margin comes from two things:
the macro clock arrives early, and hold repair puts a few cells on the
path.

For a path from a flip-flop to a macro input the hold slack is

.. code-block:: text

   slack = (t_flop,early - t_sram,late + CRPR) + t_clk_to_q + t_data - t_hold - uncertainty

The worst such path at the fast corner, timed on the sign-off parasitics
with the sign-off Liberty (``make port-timing``, run 011), runs from
``u_canceller.in_data[10]`` to ``A_DIN[10]`` of delay-line bank 6:

.. list-table::
   :header-rows: 1

   * - Term
     - Fast corner (ns)
     - Rests on
   * - Launch clock, early
     - 0.899
     - ten tree levels down to ``clkbuf_leaf_114_clock_root``
   * - Macro clock, late
     - 0.793
     - ``sram_clock_buffer_8`` on ``clkbuf_4_4__f_clock_root``, four
       levels down
   * - Reconvergence credit
     - 0.032
     - the shared root buffers
   * - Clock to Q
     - 0.181
     - ``sdfrbpq_1``
   * - Data path
     - 0.168
     - ``rebuffer1386`` (``inv_1``, 0.122) and ``rebuffer1384``
       (``inv_8``, 0.039), placed by hold repair, and the wire
   * - Macro hold
     - 0.361
     - Liberty, at 24 ps clock and 52 ps data slew
   * - Uncertainty
     - 0.050
     - the constraints
   * - Slack
     - +0.076
     -

So the early clock gives 0.14 ns and the repair inverters 0.16 ns, and
either alone would leave the path short. Both are inside the block and
stay fixed once it is routed. The chip's clock reaches the macro and the
flip-flop through the same root, so a different slew or latency at the
pin moves both and is taken back by the reconvergence credit. The 5%
derates and the 50 ps uncertainty are already counted. We therefore see no
risk that the repair stage should cover with a larger margin, and it stays
as it is (hold margin 0.05 ns at the ECO). At the slow corner the same
inputs keep +0.31 ns (``wr_ptr[2]`` to ``A_ADDR[2]`` of bank 0), since the
lead grows with the hold requirement.

Release 1.3's larger leads leave the worst macro input hold at +0.119 ns
at the fast corner (``bank_addr[0]`` into bank 0, ``make port-timing``) and
+0.331 ns at the slow one, against +0.133 and +0.296 ns with 1.2's lead.

The sign-off's worst hold at the fast corner, +0.064 ns, is not at a macro.
It lies between two registers of the sample broadcast
(``root_shift[2]`` to ``mid_shift[2]``), where only the tree's own skew
and the repair buffers set it.

A separate buffer tree, built by location, carries the core reset from its
synchronizer to about 22,000 flip-flops, and another carries ``scan_en``.

Power grid
----------

Metal1 rails feed the cells and TopMetal1 straps feed the rails. Metal5
stripes cross each macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``). Metal5 carries no straps over the logic, because there they
blocked the via stacks from the rails up to TopMetal1. The supply pins of
the block are on TopMetal1. TopMetal2 stays empty for the chip. Signals
route on Metal2 to Metal5, and Metal1 is left to the rails and pin access.

The static IR-drop limit is 2.5% per rail. The chip's own grid above the
block takes its share on top of this, so the block keeps its drop well
below the limit rather than at it.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Bound
     - Path
     - Design
   * - Arrival to cleaned output, at most ``L + 10``
     - Input register, integration, decision, replay read, subtract,
       output register
     - ``L + 5`` plus the wait of the lag rule (0 to 5)
   * - Early/late dump to the new NCO rate, at most 8 cycles
     - Truncation, squares, difference, loop filter, rate register
     - 6 to 7 cycles
   * - NCO phase step and epoch in one cycle
     - 32-bit phase add, carry, code register rotate
     - One cycle

Every capture word carries the cycle stamp of the cleaned-output register,
and every tracking report the stamps of its dump, its rate load and the next
code epoch, so the bench measures all three bounds from the ports, on RTL
and on both netlists.

Size
----

.. list-table:: Estimate before the first synthesis
   :header-rows: 1

   * - Unit
     - Flops
     - Cells
   * - Lanes at 154
     - 17,000
     - 70,000
   * - Sign line
     - 4,100
     - 6,000
   * - Canceller and delay-line interface
     - 1,700
     - 8,000
   * - Chip-timing loop
     - 1,500
     - 8,000
   * - Sequencer, accumulator, results
     - 1,000
     - 6,000
   * - Ring, registers, crossings
     - 800
     - 4,000
   * - Broadcast registers
     - 1,000
     - 1,500
   * - Fanout buffers (dump strobe, scan enable, reset, taps, samples)
     -
     - 9,000
   * - Total
     - 27,000
     - 112,000

The drain takes ``2 * LANES`` cycles plus about ten of pipeline, 318 at 154
lanes, which fits in the shortest dump period of 512 cycles.

Memory self-test
----------------

Release 1.4 adds a memory built-in self-test of the ten macros, started and
read through the register ring. :doc:`interface` specifies it (section
"Memory self-test"): March C- on an all-zero and then a checkerboard
background, 10,240 operations for a full test, and the rules with the
function. Here we plan its units, their places, its timing and its cost.

The test drives the macros' BIST pins, so the functional address, data and
enable paths of 1.3, which are closed at 6.6 ns, stay as they are. A macro
with ``*_BIST_EN`` high takes its inputs from the BIST pins and runs from
its BIST clock. Read data leaves on the same ``B_DOUT`` or ``A_DOUT`` pins
and is caught by the same capture register as in the function, so the
compare sits behind that register. The wrappers hold ``*_BIST_EN`` and
``*_BIST_MEN`` low while ``test_mode`` is 1, and the test's flip-flops keep
the ordinary core reset and are scanned like the rest.

Units and placement
~~~~~~~~~~~~~~~~~~~

The units follow the data flow from the register bank out to each macro
group and back to the record. One sequencer per macro class issues an
operation a cycle, and register stages carry it to the macros: two cycles to
the delay line, three to the accumulator banks. The expected word travels
on its own stages and meets the read data at a compare behind each capture
register. Every miss goes back to the record, which gives it the test step
it belongs to. Five cycles pass from issue to a delay-line miss at the
record, six for a bank.

.. list-table:: Units, placed (centre of each unit's flip-flops, release placement)
   :header-rows: 1
   :widths: 22 30 30 18

   * - Unit
     - Instances
     - Job
     - Placed at (um)
   * - Register fields
     - ``u_reg_bank``
     - ``MBIST_CONTROL`` and ``MBIST_INJECT``, status and record reads,
       ``CONTROL`` held during a test
     - (1,289, 271), south edge
   * - Control and sequencers
     - ``u_mbist_control``, its ``u_line_sequencer`` and
       ``u_bank_sequencer``
     - Start and refusal, the hand-over cycles around ``*_BIST_EN``, the
       march of each class, the stamps
     - (1,501, 471), north of the register bank
   * - Stages toward the delay line
     - ``u_line_stage``, then ``u_canceller.u_delay_line.u_bist_stage``
     - Operation and data of the eight 2P macros. The second stage also
       forms the checkerboard word
     - (1,626, 714) and (1,622, 719), east end of the lower pin channel
   * - Capture enables
     - ``u_delay_line.u_capture_stage``
     - Opens a selected macro's capture register in the cycle after a test
       read
     - (1,065, 984), among the capture registers
   * - Expected words, delay line
     - ``u_line_check_stage`` (three stages), then one stage per compare
       (``g_compare[k].u_bank_check_stage``)
     - Read flag, the pattern of both array halves and the injection, taken
       with each read
     - (1,499, 707), then along both pin channels
   * - Compares, delay line
     - ``g_compare[0..7].u_compare``
     - Capture register against the expected word, lowest failing bit. Each
       channel's four compares send one bit number to the record
     - x 1,124 to 1,365 and y 660 to 1,340, east of the column gap
   * - Stages toward the banks
     - ``u_bank_stage`` (two stages), then
       ``u_accumulator_ctrl.g_bank[b].u_bist_stage``
     - Operation and data of each 1P bank, SELECT applied per bank
     - (1,839, 691) and (1,866, 692), then (2,174, 645) and (2,176, 684)
   * - Compares, banks
     - ``g_bank[b].u_check_stage``, ``g_bank[b].u_compare``
     - The bank's read register against its expected word
     - (1,961, 639) and (1,921, 696)
   * - Failure record
     - ``u_mbist_record``
     - Step pipelines of five and six stages, ``MACRO_FAIL``, the first miss
       by test step
     - (1,551, 465), beside the control

The control sits beside the register bank, since every start, status read
and record read passes between them, and both macro groups fan out from
there. The placer keeps the stages of each group close together (9 um
between the centres of the two delay-line stages, 28 um between the first
two bank stages), near the middle of the die and not at the macros, so the
last hop to the macro pins carries the whole distance. The centres of the
third bank stages lie about 0.2 mm east of their banks' compares, more
than 0.5 mm from either bank. The
delay-line compares lie between the capture registers of the two columns,
just east of the column gap. The read select stands apart from them, south
of row A at (1,007, 399).

The centres come from ``make bist-distances`` on the placed DEF of the
release flow, like the distances below.

Wiring distances
~~~~~~~~~~~~~~~~

The table gives the Manhattan distance from each register's output pin to
every register or macro pin that it reaches through logic, measured between
the pin shapes' centres on the placed layout. A pin pair is one launching pin
and one pin that it reaches, so a macro input fed by two registers counts
twice (``A_BIST_MEN`` of a bank, from the read and the write flags). Scan
inputs are not counted, and a clock gate's enable ends a path. The table is
generated by ``make bist-distances`` (``scripts/bist_distances.py``) from the
placed DEF of the release flow, commit ``fdcd8a3``, whose routed DEF has a
sha256 beginning ``61905712af7d5199``. Routed wires are longer where they go
round the macros.

.. list-table:: BIST paths, register to register (placed, fdcd8a3)
   :header-rows: 1

   * - Path
     - Pin pairs
     - Mean (mm)
     - Longest (mm)
   * - Register bank to control (start, select, injection)
     - 146
     - 0.30
     - 0.51
   * - Control to the first delay-line stage
     - 31
     - 0.11
     - 0.29
   * - First to second delay-line stage
     - 21
     - 0.02
     - 0.12
   * - Second stage to the BIST pins of the eight 2P macros
     - 448
     - 0.92
     - 1.97
   * - Second stage to the capture enables
     - 8
     - 0.76
     - 1.31
   * - ``B_DOUT`` to the capture registers (shared with the function)
     - 256
     - 0.01
     - 0.03
   * - Capture registers to the delay-line compares
     - 1,536
     - 0.48
     - 1.56
   * - Expected-word stages to the per-compare stages
     - 112
     - 0.79
     - 1.58
   * - Per-compare stages to the compares
     - 480
     - 0.37
     - 1.07
   * - Delay-line compares to the record
     - 240
     - 0.44
     - 1.11
   * - Control to the first bank stage
     - 42
     - 0.11
     - 0.68
   * - Second bank stage to the third, beside each bank's compare
     - 60
     - 0.25
     - 0.73
   * - Third bank stage to the BIST pins of the two 1P banks
     - 154
     - 1.40
     - 2.16
   * - ``A_DOUT`` to the bank read registers (shared with the function)
     - 128
     - 0.67
     - 1.41
   * - Bank read registers to the bank compares
     - 896
     - 0.97
     - 1.87
   * - Bank compares to the record
     - 60
     - 0.75
     - 0.87
   * - Record to the register bank's read data
     - 44
     - 0.30
     - 0.37
   * - Control to the canceller (hand-over and stage enables)
     - 200
     - 0.64
     - 1.62

The longest BIST wires run from the last stage to the macro pins: 2.0 mm
to delay-line macro 6 at the far northwest, 2.2 mm to the northeast bank.
Both are inside one period with room to spare (below). The bank's read
data travels as far as in release 1.3, then up to 1.9 mm more to its
compare. The bank compares stand farther from the record than on the
placement of commit ``7df6ce0`` (0.75 mm on average against 0.43 mm),
although the longest of those wires is still 0.87 mm.

Timing budget
~~~~~~~~~~~~~

Every BIST path is timed in the ``func`` mode at 6.6 ns, with the same
uncertainties and 5% derates as the function, and none has an exception.
The paths into and out of the macros take their budget from the tables
under Memories, at the lead of each class (1.45 ns for the 2P and 0.9 ns
for the 1P at the slow corner, 0.71 and 0.44 ns at the fast corner). The
paths between registers have a full period and no lead.

.. list-table:: Budget of each BIST path at 6.6 ns (``scripts/macro_budget.py``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path
     - Slow: setup
     - Slow: hold
     - Fast: hold
   * - Last stage to the 2P BIST inputs (``A_BIST_ADDR``, ``A_BIST_DIN``,
       ``A_BIST_WEN``, ``A_BIST_MEN``, ``B_BIST_ADDR``, ``B_BIST_REN``,
       ``B_BIST_MEN``)
     - 4.41 ns for clock to output, gating and wire (0.49 ns pin setup)
     - -0.50 ns: no delay needed
     - -0.36 ns: no delay needed
   * - Last stage to the 1P BIST inputs (every ``A_BIST_*`` input)
     - 4.96 ns (0.49 ns pin setup)
     - +0.07 ns, which the launch register's clock to output covers
     - -0.10 ns: no delay needed
   * - 2P read in a test, ``B_DOUT`` to the capture register
     - +0.38 ns slack, as the functional read
     -
     - +1.62 ns slack
   * - 1P read in a test, ``A_DOUT`` to the bank read register
     - +1.30 ns slack
     -
     - +1.41 ns slack
   * - Register to register (stages, compares, record, register bank,
       hand-over to the canceller)
     - 5.58 ns for logic and wire: 6.6 ns less 0.25 ns uncertainty,
       0.36 ns setup and 0.41 ns clock to output (``sdfrbpq_1``, derated)
     -
     - -0.06 ns (flop hold and uncertainty), so only clock skew counts
   * - ``*_BIST_EN``
     - No arc in the Liberty
     - No arc
     - No arc

The longest wire, 2.2 mm from a third bank stage to the northeast bank,
has 4.96 ns. The read paths are those of the function, because the BIST
clocks share the functional clocks' net.

``*_BIST_EN`` is left untimed by the Liberty. The design never needs it to
settle within a cycle: it comes from the same stage register as the timed
BIST inputs, and the macro sees no read or write in the cycle before and
the cycle after each change (the datasheets' rule, section "Operation
Tables"). The wrappers check that rule in every bench run with the assertion
``bist_enable_change_idle``.

Macro clock pins
~~~~~~~~~~~~~~~~

With ``*_BIST_EN`` high a macro runs from its BIST clock, but the Liberty
times its read data from ``A_CLK`` or ``B_CLK`` alone. A BIST clock left in
the ordinary tree would arrive with the flip-flops, 1.45 ns after the 2P
macro's functional clocks. Every delay-line read in a test would then miss
its capture register by about 1.07 ns at the slow corner (the lead that the
read needs), and no timing report would show it.

So the clock-tree stage (``flow/cts.tcl``) treats every clock pin of a
macro alike. It takes each input whose name ends in ``_CLK`` off ``clk``
before the tree is built: four pins on a 2P macro (``A_CLK``, ``B_CLK``,
``A_BIST_CLK``, ``B_BIST_CLK``) and two on a 1P bank (``A_CLK``,
``A_BIST_CLK``). A macro clock pin that is not on ``clk`` at that point
stops the stage. After the tree is built each macro gets one ``buf_8`` that
drives all its clock pins on one net (``sram_clock_0`` to ``_9``), and that
buffer is hung on the tree net whose arrival comes nearest to the lead of
its class. The stage report (``9_cts_sram_clocks.rpt``) gives each pin's
net, arrival and lead. In the flow run of ``7df6ce0`` the pins of each
macro arrive within 1 ps of each other at the clock-tree stage.

``make check-macro-clocks`` holds this on the clock-tree checkpoint and on
the final layout. Every clock pin of a macro must be on one net, driven by
a buffer from ``clk`` for that macro alone. ``make
check-macro-clocks-rejects`` sees it fail on ``tests/cases/split_macro_clock``:
a BIST clock on a flip-flop's leaf net, a macro on a shared leaf net, an
unconnected BIST clock and a clock from a tie cell.

Size
~~~~

Synthesis of ``bbc1c21`` (``build/synth``) against release 1.3
(``build/release_1.3/src/build/synth``):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
     - Added
   * - Cells
     - 101,017
     - 105,342
     - 4,325
   * - Flip-flops
     - 22,386
     - 23,040
     - 654
   * - Clock gates
     - 757
     - 836
     - 79
   * - Cell area without the macros (um2)
     - 1,843,594
     - 1,912,139
     - 68,545 (3.7%)

No flip-flop of 1.3 is gone. The new ones, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
   * - Control and the two sequencers
     - 82
   * - Failure record (34) and its step pipelines (137)
     - 171
   * - Register fields, ``CONTROL`` held, ``STATUS.MBIST_DROP``
     - 41
   * - Stages and capture enables toward the delay line
     - 38
   * - Expected-word stages and compares of the delay line
     - 178
   * - Stages toward the banks
     - 88
   * - Expected-word stages and compares of the banks
     - 54
   * - Canceller drop event, loop filter tracking flag
     - 2
   * - Total
     - 654

The first estimate was about 300 flip-flops and 2,000 cells. The step
pipelines of the record and the expected words carried to every compare
take most of the difference.

Power
~~~~~

The test's power is an estimate, since the sign-off's power check runs on
the workload only. For the macros we take the datasheets' section "Power
Characteristics" at the typical corner (1.20 V, 25 C): 47.61 uW/MHz and
318.9 nW of leakage for the 2P macro, 72.56 uW/MHz and 198.0 nW for the
1P bank, with each macro taking one operation in every cycle at 150 MHz.
All ten run for the first 5,130 cycles of a full test and the eight
delay-line macros for the rest. For the logic and the clock tree we take
the classes of the 1.3 sign-off power on the workload (run 020, README),
without its SRAM class.

.. list-table:: One copy, full test, typical corner, 150 MHz (estimate)
   :header-rows: 1

   * - Part
     - Basis
     - First 5,130 cycles (mW)
     - Last 5,120 cycles (mW)
   * - Eight 2P macros
     - 47.61 uW/MHz x 150 MHz each
     - 57.13
     - 57.13
   * - Two 1P banks
     - 72.56 uW/MHz x 150 MHz each
     - 21.77
     - 0
   * - Macro leakage
     - datasheets
     - 0.003
     - 0.003
   * - Clock tree and clock gates
     - 1.3 workload
     - 30.4
     - 30.4
   * - Registers
     - 1.3 workload
     - 53.3
     - 53.3
   * - Logic
     - 1.3 workload
     - 21.3
     - 21.3
   * - Total
     -
     - 183.9
     - 162.1

Over the 10,250 cycles the mean is 173.0 mW, 11.8 uJ for one full test,
against 109.5 mW on the workload. Both parts of the estimate lean high. The
datasheets' figure equals the Liberty's energy of a write-through, the
costliest operation. The test only reads and writes, which the Liberty puts
at 36.0 and 42.3 pJ for the 2P macro and 49.6 and 63.4 pJ for the 1P bank,
about 64 mW for the ten macros instead of 79 mW. During a test the
canceller, the lanes, the chip-timing loop and the acquisition are
stopped, so the logic switches far less than on the workload.

Verification
------------

The Python model in ``model/`` gives the expected cleaned samples, dump sums
and loop behaviour for the cases in ``tests/cases/``. The top-level bench is
self-checking and written from :doc:`interface`. It has at most twelve runs,
under 40 s together, and runs on RTL and on both netlists. Unit benches
cover the chip-timing loop, the lane array at a ``LANES`` below 154, the
ring crossing and the canceller, which the top-level bench cannot reach as
directly. The memory self-test's compare has a unit bench too, since the
top-level bench can inject only one bit per macro and test: it injects and
fails every bit of both word widths under each background value.
