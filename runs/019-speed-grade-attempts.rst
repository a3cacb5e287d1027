Closing the 150 MHz grade
=========================

Run 018 split the misses of the 1.2 layout at 6.6 ns into logic left at
its 8.0 ns repair and the two memory reads. We changed the period in every
mode file, in ``design.json`` and in the synthesis constraints, and then
set the SRAM clock lead per macro class. The RTL, the floorplan and the
pins are release 1.2's. Each attempt ran the whole flow at 8 threads from
synthesis, and was judged at the repair stage and after routing with
``make report-endpoints``, then with the sign-off's ``slack``,
``electrical``, ``clocks`` and ``power`` checks.

Attempt 0: the period alone
---------------------------

Synthesis at 6.6 ns gave 100,820 cells (100,073 in 1.2) and estimated
-1.03 ns before layout. After the tree and repair, with the lead still at
0.7 ns for both macro classes, every logic group had closed and only the
delay-line read failed:

.. code-block:: text

   256 failing endpoints of 256 listed
   endpoints  worst ns    TNS ns  class / endpoint unit, worst path
         256    -0.468   -101.60  delay-line read (macro to capture) / u_canceller.u_delay_line
                                  g_bank[4].u_macro/B_DOUT[12] -> g_bank[4].captured[12]

Global routing then left 3 Metal2 edges over capacity between the
delay-line columns, and the flow stopped before detailed routing. The
lanes' 28-bit adds, which had failed by 0.60 ns on the 1.2 netlist, now
kept more than 0.6 ns.

Attempt 1: a lead per macro class
---------------------------------

``SRAM_CLOCK_LEAD`` gives each class its own lead ahead of the mean flop
arrival: 1.2 ns for the 2P macros and 0.9 ns for the 1P banks, from the
budget in doc/plan.rst. The first run of it hung delay-line bank 0 on a
net of the ring clock's tree, which arrives about as early as the new
target. The tree step now takes only nets that trace back to ``clk``.

.. code-block:: text

   after repair:  slow_wns 0.078  slow_hold 0.251  fast_hold 0.100
   global route:  0 edges over capacity (Metal2 adjusted by 0.4)
   after the ECO: slow_wns -0.095 slow_tns -2.67 (32 endpoints, bank 1's reads)

Bank 1's macro clock had come 0.08 ns after its target, the nearest
candidate net. The sign-off's extraction saw the routed layout better:

.. code-block:: text

   PASS  slack        42 of 42 items passed   (setup +0.107 ns, hold +0.101 ns)
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   15 of 19 items passed
     slew: g_bank[1].u_macro/B_ADDR[0] 0.6298 ns, g_bank[3].u_macro/B_ADDR[0] 0.6297 ns (at most 0.5952)
     capacitance: u_bank/A_DOUT[48] 67.45 fF, A_DOUT[49] 67.28 fF (at most 64)

Everything but the reads kept more than 0.4 ns, and the address side of
the delay line more than 1.0 ns, so the lead could grow.

Attempt 2: a 1.45 ns lead for the 2P macros
-------------------------------------------

The 2P lead went to 1.45 ns, so that a macro whose nearest tree net
arrives 0.1 ns late still gets 1.35 ns. The macros now hang on the root
buffer's net and the level below it. The ECO's ``repair_design`` also got
slew and capacitance margins of 15% against the extraction gap seen in
attempt 1. On this layout it repaired no net, and the layout is the same
with and without them (DEF sha256 ``c89792b2b8c50115...`` in both runs),
so the electrical misses of attempt 1 went with that attempt's
placement, not with the margins.

.. code-block:: text

   after repair:  slow_wns 0.046  slow_hold 0.251  fast_hold 0.100
   global route:  0 edges over capacity (Metal2 adjusted by 0.35)
   routed:        slow_wns 0.412
   after the ECO: slow_wns 0.416  slow_hold 0.296  fast_hold 0.096

Sign-off checks on this layout (``signoff run --only
slack,electrical,clocks,power,frozen``) all passed, with setup +0.516 ns,
hold +0.101 ns and 108.41 mW (715.5 pJ a cycle). The delay-line read had
+0.515 ns and its address side +0.857 ns.

Attempt 3: the bounds restated at one period
--------------------------------------------

Attempts 0 to 2 kept the 8.0 ns ``set_max_delay`` on the resets and
between the clocks. At a 6.6 ns period that bound is longer than the
period, which the sign-off's ``record`` shows as ``max_delays_ns=8``, so we
restated it as one functional core period, 6.6 ns, in every mode. The
crossings keep 5.5 ns of it, and the shift-mode resets, which carry a
2 ns input delay into the other clock's flip-flops through the 4.3 ns
reset tree, keep 0.79 ns in release 1.3. Synthesis gave 101,017 cells.

.. code-block:: text

   after repair:  slow_wns -0.373 (layout constraints)  fast_hold 0.100
   global route:  0 edges over capacity (Metal2 adjusted by 0.5)
   routed:        slow_wns 0.246
   after the ECO: slow_wns 0.312  slow_hold 0.314  fast_hold 0.101
   sign-off:      setup +0.276, hold +0.103, 109.39 mW; slack, electrical, clocks, power, frozen passed

The worst path was now a result output:

.. code-block:: text

   u_result_arbiter.res_data[50]/CLK   2.774
   .../Q (sdfrbpq_1)                   0.517   3.291
   rebuffer20073/X (buf_1)  0.194 pF, slew 1.224   1.040   4.330
   output26322/X (buf_1)               0.473   4.804
   required (6.600 + 2.729 - 0.25 - 4.0)           5.079   slack +0.276

Timing repair had left a ``buf_1`` on a long wire to the east edge,
because the path met its target with nothing to spare.

Attempt 4: setup repaired with a margin
---------------------------------------

The ECO stage's setup repair now works up to 0.4 ns of slack instead of
0. It resized 481 cells and inserted 284 buffers, for 0.1% of area, and
ended at +0.384 ns in the flow's own timing. Only the ECO and the final
stage ran again.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   figures: power_mw=109.51 period_ns=6.6 setup_slack_ns=0.48877 hold_slack_ns=0.10343

This layout is release 1.3. Its worst endpoints at the slow corner, by
group (sign-off SPEF):

.. code-block:: text

   endpoints  worst ns  class / endpoint unit, worst path
           1    0.489   clock-gate enable, loop filter rate[0] -> clockgate$_70/GATE
           7    0.511   delay-line address, symbol_integrator.full -> g_bank[7].u_macro/B_MEN
         192    0.529   delay-line read, g_bank[5].u_macro/B_DOUT -> g_bank[5].captured[31]
           4    0.548   canceller, symbol_integrator.full -> sum[26]
          15    0.555   bank read, g_bank[1].u_bank/A_DOUT[45] -> rdata[45]
           .    0.693   res_ready -> the result arbiter's clock gates

The memory and port links at 6.6 ns, on the sign-off's SPEF (slow setup,
fast hold):

.. code-block:: text

   link                                 1.2 at 6.6 ns      release 1.3
                                        setup    hold     setup    hold
   read address and enables (B_*)      +0.418  +0.102    +0.511  +0.711
   write port (A_*)                    +0.912  +0.119    +0.825  +0.534
   macro to capture register (B_DOUT)  -0.325  +1.811    +0.530  +1.390
   capture register to bank select     +2.104  +0.121    +2.314  +0.157
   bank select to subtract stage       -0.014  +0.174    +0.816  +0.168
   bank address, data and enables      +3.559  +0.104    +3.309  +0.120
   bank read data to register          -0.208  +1.539    +0.556  +1.418
   result outputs                      +0.338  +0.249    +0.843  +0.260
   res_ready input                     +0.043  +0.261    +0.693  +0.134
   sample inputs                       +2.013  +0.094    +1.680  +0.149

Macro clock lead against the mean flop arrival (2.601 ns at slow,
1.270 ns at fast): 2P macros 1.47 to 1.74 ns at slow and 0.67 to 0.79 ns
at fast, 1P banks 0.73 ns at slow and 0.28 ns at fast.

Power by class, workload at the typical corner (``scripts/power_analysis.py``):

.. code-block:: text

   class          1.2 at 8.0 ns   attempt 2   release 1.3 at 6.6 ns (mW)
   register           45.0          53.55        53.33
   clock tree         25.0          28.93        30.38   (6,001 buffers, 4,105 buf_4; 757 gates)
   logic              17.5          21.44        21.30
   SRAM                3.8           4.50         4.50
   total              91.27        108.41       109.51   (722.8 pJ a cycle, 1.2: 730.1)

Power grows by less than the clock rate (20.0% against 21.2%), so the
energy of a cycle falls by 1%.

What each attempt gained
------------------------

==========  =====================================  ==========  =========  ========
Attempt     Change                                 Setup (ns)  Hold (ns)  Power mW
==========  =====================================  ==========  =========  ========
0           period 6.6 ns everywhere               -0.468 \*   +0.099 \*  not run
1           lead 1.2 ns (2P), 0.9 ns (1P)          +0.107      +0.101     not run
2           2P lead 1.45 ns                        +0.516      +0.101     108.41
3           bounds at 6.6 ns                       +0.276      +0.103     109.39
4           ECO setup margin 0.4 ns                +0.489      +0.103     109.51
==========  =====================================  ==========  =========  ========

\* the flow's timing after repair, with placement estimates; the others are
the sign-off's. Attempt 1 also failed ``electrical`` (four pins); attempts
2 to 4 passed it.

Clock tree of each attempt. The own check (``make check-clock-tree``)
measures insertion and skew over flip-flops; it ran on attempts 3 and 4
only. The sign-off's ``clocks`` check passed on attempts 1 to 4, and
gives the mean arrival and its own skew figure.

.. code-block:: text

   attempt  insertion slow/typ/fast (ns)  skew slow/typ/fast (ns)  sign-off mean arrival, skew (slow)
   1        not measured                  not measured             passed, figures not kept
   2        not measured                  not measured             2.548 ns, 0.276 ns
   3        2.588 / 1.726 / 1.232         0.315 / 0.226 / 0.173    passed, figures not kept
   4        2.590 / 1.728 / 1.233         0.316 / 0.227 / 0.174    2.601 ns, 0.282 ns

Not tried
---------

The accumulator banks kept their places: their read passed with the lead
alone, so the floorplan stayed release 1.2's and ``frozen`` passed on the
power grid stage's DEF before routing (7 of 7 items). No RTL changed, so
no register moved and no new timing exception was needed. Power recovery
on paths with slack was not tried, since the energy goal holds with 77 pJ
to spare.
