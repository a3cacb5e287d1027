Power analysis of release 1.1
=============================

Release 1.2 must bring the workload power of one copy from 129.5 mW to at
most 110 mW at the typical corner. Before any change we looked at where the
1.1 layout spends it, with the sign-off's own figures: the instance power
table and the activity of the workload run from run 014's sign-off of the
ECO layout, its typical-corner SPEF for the clock nets, and the ECO netlist
for the clock tree's structure. ``scripts/power_analysis.py`` reads these
and writes every table below::

   python3 scripts/power_analysis.py --signoff build/signoff_eco1 --netlist build/eco1/pnr/final.v

By class
--------

.. code-block:: text

   class            cells   internal  switching     total (mW)
   register         22465    61.55       2.66      64.22
   clock buffer      7471    25.12      15.08      40.20
   logic           274262     7.59      12.52      20.12
   SRAM                10     3.77       0.01       3.78
   clock gate         374     0.89       0.26       1.15

Registers draw half the power, and nearly all of it is internal power at
the clock pin. A flip-flop whose clock runs every cycle costs about
5.4 uW even when nothing changes: the 1,024 bits of the capture FIFO hold
their value in every cycle of the workload and still draw 5.5 mW.

By unit
-------

The lanes' registers draw 35.1 mW, the broadcast tree's 6.3, the result
arbiter 7.9, the canceller 4.1 (plus 2.0 in its SRAMs), the accumulator
controller 3.4 (plus 1.8), the chip-timing loop 4.4 and the register bank
2.0. Clock buffers and logic are flat in the netlist and are not given to
a unit.

Clock tree
----------

The tree of ``clk`` has 7,446 buffers in 11 levels (``ring_clk`` 25, 0.07
mW). Levels 9 and 10 hold 6,748 of them, all ``sg13g2_buf_8``, and they
drive 3.8 sinks each on average, although a cluster may take eight. The
tree builder reported the largest clock slew at a register as 51 ps
against an aim of 150 ps: the leaves are far stronger than their loads
need.

.. code-block:: text

   level gate  buffers  cells                   loads  wire+pin cap  power    activity
     8   free    161   buf_16:1 buf_8:160       6.36   5008.1 fF    4.03 mW  1.000
     8   gated   380   buf_16:363 buf_8:17      3.02  11079.0 fF    2.12 mW  0.204
     9   free   1024   buf_16:3 buf_8:1021      4.59   7225.9 fF   13.16 mW  1.000
     9   gated  1154   buf_16:7 buf_8:1147      4.07  17758.9 fF    4.44 mW  0.213
    10   gated  4557   buf_8:4557               3.83  27230.9 fF   11.92 mW  0.208

The leaf levels draw 31.7 mW of the tree's 40.2. Each of the 374 clock
gates of the RTL drives one buffer, with a subtree below it.

Clock gating
------------

17,598 flip-flops sit behind the RTL's clock gates (lane integrators and
dump registers, the delay line, trackers, sign line) and 4,724 on the free
tree. Of the free ones, 4,027 bits change in under 5% of cycles and draw
20.4 mW together. The largest groups, with the share of cycles in which D
equals Q (the mean over the bits, and a lower bound for the whole word):

.. code-block:: text

   group                                         bits  D=Q bit  D=Q word  power (mW)
   u_result_arbiter.u_capture_fifo.storage       1024  100.0%   100.0%    5.53
   u_result_arbiter.report_buffer                 256  100.0%   100.0%    1.39
   u_accumulator_ctrl.fifo_data                   256   98.5%     0.0%    1.09
   u_accumulator_ctrl.g_bank[].u_ram.rdata        128   97.4%     0.0%    0.58
   u_lane_array.u_broadcast.leaf/mid/root_tap     342   99.4%    34.8%    1.56
   u_chip_timing_loop.u_epl_correlator.held        96   99.9%    94.1%    0.43
   u_result_arbiter.skid_data                      64  100.0%   100.0%    0.35
   u_accumulator_ctrl.header                       64  100.0%    98.6%    0.34

Most of these are written under an enable (a FIFO write, a load at a dump)
and could be gated. Of the gated groups, the lane integrators' gate is open
in 56% of cycles and their bits hold in 75 to 81% of them, since a lane
integrates whenever a sample arrives. The lanes' dump registers
(``chain_out``, 6,612 bits) are the surprise: their gate opens in only
4.8% of cycles, yet they draw 10.5 mW, 1.5 uW a bit. Their D input is the
lane's running sum, which moves 0.24 times a cycle behind the closed gate,
and the flip-flop's master latch follows it while the clock is low.

Nets and SRAMs
--------------

Leaving the clock tree aside, the nets with the most switching power are
the repeaters on long data runs, at about 10 uW each. The accumulator
banks' address, write-data and read-data registers switch 0.03 mW in all
(their own output nets, without the repeaters), so placing the banks
nearer their registers would not pay. The SRAMs draw 3.8 mW, 2.9% of the
total, and are left as they are.

Where the 19.5 mW come from
---------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause it works on
     - Expected saving (mW)
   * - Clock gates in place of register enables of eight bits or more
     - about 3,000 free-tree bits that hold in most cycles, and the leaf buffers that feed them
     - 12 to 18
   * - Dump registers take the sum only in the dump cycle
     - ``chain_out`` inputs toggling behind the closed gate
     - 5 to 8
   * - Leaf buffers sized to their clusters (``sg13g2_buf_4``, clusters filled to eight)
     - leaf levels of ``sg13g2_buf_8`` at 3.8 sinks and 51 ps
     - 8 to 15

The first two are judged together in run 016's first attempt, the tree in
its second.
