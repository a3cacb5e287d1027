The 1.2 layout at 6.6 ns
========================

Release 1.3 is the same block with its core clock at 6.6 ns (150 MHz and a
1% guard band). Before changing anything we timed the routed layout of
release 1.2 (run 017, DEF sha256 ``ddbb2715c991fba2...``) at the new
period with the sign-off's own timer: ``signoff run --only slack`` on a
copy of the configuration whose functional SDC sets ``clk_period 6.6``,
and then ``flow/report_endpoints.tcl`` in the same timer, on the same
database and the sign-off's extracted SPEF, for every endpoint below
0.3 ns. ``scripts/group_endpoints.py`` groups them.

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns=-0.60065   hold_slack_func_slow_1p08V_125C_ns=0.28243
   setup_slack_func_typ_1p20V_25C_ns=0.96071      hold_slack_func_typ_1p20V_25C_ns=0.18024
   setup_slack_func_fast_1p32V_m40C_ns=1.4525     hold_slack_func_fast_1p32V_m40C_ns=0.059537
   setup_slack_shift_slow_1p08V_125C_ns=1.5148    (shift is unchanged: its clocks stay at 40 ns)

Only the slow corner fails, and only in setup. Hold does not move with the
period.

Failing endpoints
-----------------

1,276 endpoints fail at the slow corner, 60% of them by less than 0.2 ns.

.. code-block:: text

   endpoints  worst ns    TNS ns  class / endpoint unit, worst path
         954    -0.601   -146.61  lane integrate and dump / u_lane_array
                                  u_broadcast.leaf_q[0] -> g_lane[4].u_lane.chain_out[27]
           6    -0.536     -1.84  chip-timing loop / u_loop_filter
                                  integral[16] -> rate[31]
           9    -0.499     -2.46  canceller / u_symbol_integrator
                                  started -> sum[22]
           3    -0.479     -0.96  chip-timing loop / u_power_discriminator
                                  g_squarer[1].low_square[1] -> disc[32]
         256    -0.325    -60.07  delay-line read (macro to capture) / u_delay_line
                                  g_bank[7].u_macro/B_DOUT[31] -> g_bank[7].captured[31]
           4    -0.263     -0.47  canceller / u_sign_line
           7    -0.221     -1.03  register bank to units / u_loop_filter
          20    -0.211     -2.03  canceller to chip-timing loop / u_epl_correlator
           1    -0.208     -0.21  bank read (macro to register) / u_accumulator_ctrl
          15    -0.108     -0.91  register bank to units / u_epl_correlator
           1    -0.014     -0.01  canceller / u_canceller (rd_data -> clean_q)

   slack histogram (ns, endpoints)
     -0.70 .. -0.60      1
     -0.60 .. -0.50      9
     -0.50 .. -0.40     27
     -0.40 .. -0.30    114
     -0.30 .. -0.20    353
     -0.20 .. -0.10    352
     -0.10 ..  0.00    420
      0.00 ..  0.10    403
      0.10 ..  0.20    398
      0.20 ..  0.30    378

Two kinds of cause show. Logic paths (lanes, loop filter, symbol
integrator, discriminator) were synthesized and repaired for 8.0 ns and
stopped there: the lanes' worst path is a 28-bit add from a broadcast
register, which synthesis builds as a ripple when it has 8 ns. These need
no change beyond synthesis and repair aimed at 6.6 ns. The memory reads
are different: the macros' clock-to-output is fixed, so only the clock
can give them time.

The delay line as one chain
---------------------------

Worst slack of each link at 6.6 ns (setup at slow, hold at fast), with the
macro clocks 0.56 to 0.63 ns ahead of the mean flop at slow (macros
1.670 to 1.744 ns, flops 2.301 ns) and 0.22 to 0.28 ns at fast:

.. code-block:: text

   link                                slow setup  fast hold
   read address and enables (B_*)         +0.418     +0.102
   write port (A_*)                       +0.912     +0.119
   macro to capture register (B_DOUT)     -0.325     +1.811
   capture register to bank select        +2.104     +0.121
   bank select to subtract stage          -0.014     +0.174

The address side has 0.42 ns, not the 0 that the 8.0 ns figure scaled
down would suggest: its worst path (``remaining`` through the cut
decision to ``B_MEN``) had been repaired to 1.8 ns of slack at 8.0 ns.
The read side needs about 0.33 ns more lead, which the address side can
give only once its own paths are repaired for the new period. The lead
also helps the macros' input hold (their hold, up to 1.38 ns at slow on
``B_ADDR``, counts from the early macro clock), and the read data's hold
into the capture register is bounded only by the fast corner's
clock-to-output of 2.35 ns, so nothing limits the lead from below.

Accumulator banks and ports
---------------------------

.. code-block:: text

   link                                slow setup  fast hold
   bank address, data and enables        +3.559     +0.104
   bank read data to register             -0.208     +1.539
   result outputs (4.0 ns budget)         +0.338     +0.249
   res_ready input (4.0 ns budget)        +0.043     +0.261
   sample inputs (3.0 ns budget)          +2.013     +0.094

The 1P read misses by 0.21 ns on bank 1's ``A_DOUT[1]``, whose register
is 0.9 mm from the macro; the address side has 3.6 ns to give. The
result outputs keep 0.34 ns of the 2.35 ns left in the block, and
``res_ready``, which reaches the result arbiter's clock gate, 0.04 ns.
The clock-gate enables of the 757 gates all pass (the worst, a loop
filter gate, has +0.085 ns); the paths that release 1.2's power changes
lengthened are the lanes' (the dump data gating) and have the same
cause as the rest of the lane group.

Fixes chosen before the first layout
------------------------------------

==============================  ================================================
Group                           Fix
==============================  ================================================
Lanes, loop filter, canceller   Synthesis and repair at 6.6 ns (no RTL change)
and other logic
Delay-line read                 Macro clock lead of the 2P class from its
                                Liberty (doc/plan.rst): 1.2 ns at slow
Delay-line address              Repair at 6.6 ns; RTL (address one cycle early)
                                only if a path report shows that it can't close
Bank read                       Lead of the 1P class, 0.9 ns, taken from the
                                3.6 ns of its address side
Result ports and ``res_ready``  Repair at 6.6 ns; placement of the arbiter if
                                the ports still miss after repair
==============================  ================================================

A trial flow with the period alone changed (synthesis at 6.6 ns, lead
0.7 ns) confirmed the split: after the repair stage only the 256
delay-line capture registers failed (worst -0.468 ns with placement
estimates), every logic group had closed, and global routing left 3
Metal2 edges over capacity between the delay-line columns.
