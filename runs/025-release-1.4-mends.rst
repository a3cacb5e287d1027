Release 1.4 mends: composite signs, packet choice, final router DRC in CI
========================================================================

Three faults of the build of ``ac41460`` were mended in RTL and flow, and
the block was synthesized, placed and routed anew. The release stays 1.4
(``BUILD`` version 3) and its commit becomes the one named in the README.
The machine had 15 cores and 47 GB, and every run below used
``THREADS=8``.

The faults
----------

- The composite code added all six component codes, where the CCSDS PN
  ranging recommendation forms T4B and T2B as the sign of
  ``W*C1 + C2 - C3 - C4 + C5 - C6``. Over a code period the old composite
  agrees with the recommendation's at 0.872 (T4B) and 0.245 (T2B), so a
  real ranging signal lost 1.2 dB and 12.2 dB of prompt correlation and
  the discriminator was biased. ``rtl/pn_generator.sv`` now counts the
  chips of C3, C4 and C6 inverted (``c71830c``). The model and the seven
  model cases follow, and ``tests/cases/generate.py`` reproduces the
  locked cases byte for byte.
- The result arbiter chose the next packet as soon as its skid register
  was free, so with a report's or dwell packet's last word held in the
  port it could start a dwell packet ahead of capture words and a report
  that came due in the stall. A report or dwell packet now starts only
  when the stream is free; capture words still use the skid register and
  leave at one a cycle (``02f2070``). Without a stall nothing changes cycle
  for cycle.
- CI's ``check-route`` read the router DRC written before the fillers were
  placed again, not the check of the finished layout. It reads both now
  (``bbc8d6f``).

Tests before and after
----------------------

.. code-block:: text

   locked bench, old RTL     workload, full_search, res_stall, tracking, ring fail
                             (report rate, discriminator, prompt sums, dwell results)
   locked bench, mended RTL  12 of 12 runs pass (make bench)
   model test                fails on the old composite (sign of each code's correlation)
   unit-result-arbiter       9aed744 arbiter: BENCH FAIL (142 failures), first
                             "FAIL seed 1 cycle 41: dwell packet starts while the
                             capture word of cycle 11 waits"; mended: BENCH PASS,
                             5,303 choice checks, 0.1 s
   check-route-rejects       fails a violation that is only in 13_eco_drc_check.rpt

The first attempt at the composite cast each inverted chip with
``3'(~taps[n])``, which widens before it inverts and counts 6 or 7. The
locked bench caught it in full_search, res_stall, tracking and ring; the
generator now inverts the chips into a 5-bit vector first.

The arbiter's first words of a report or dwell packet now wait on
``res_ready`` in the same cycle, so ``res_ready`` reaches ``acq_ready``,
the accumulator's readout issue and clock-gate enables. Its input delay is
4.0 ns. These paths are the second to eighth worst of the block at the
slow corner (below).

Clock tree
----------

The first layout stopped in the clock-tree stage:

.. code-block:: text

   Tree nets arriving from 0.495 to 1.045 ns (name, arrival, loads): clknet_2_0_0_clock_root 0.827 8
   Error: cts.tcl, 219 no tree net for the clock of u_canceller.u_delay_line.u_delay_ram.g_bank\[6\].u_macro

A 2P macro's buffer may hang on a tree net that arrives 0.6 to 0.05 ns
before its target (the mean flip-flop less 1.45 ns, here 1.095 ns). In
this tree only the level-2 net fell in that window, and after six macros
it had its eight loads. The level-3 nets arrive at 1.109 and 1.122 ns,
after the target, which would have left those macros about 1.2 ns of lead
against a read that needs 1.07 ns. The window now reaches 1.0 ns before
the target, so the trunk above the first branch takes the remaining
macros, as the root net did in 1.3 (``b160f6b``).

.. code-block:: text

   macro   net                        estimated arrival  target
   2P 0-4  clknet_2_0_0_clock_root    1.082 to 1.272     1.095
   2P 5-7  clknet_0_clock_root        0.894 to 1.003     1.095
   1P 0,1  clknet_4_3__f, clknet_5_5  1.656, 1.721       1.645

The load on the trunk costs insertion delay. After routing, the slow
corner gives:

.. code-block:: text

                                 ac41460 (runs 023, 024)   this run
   insertion slow / typ / fast   2.622 / 1.717 / 1.214     2.956 / 1.956 / 1.372 ns (limit 3.0)
   skew slow / typ / fast        0.316 / 0.202 / 0.146     0.313 / 0.226 / 0.178 ns (limit 0.6)
   2P lead, slow                 1.26 to 1.72              1.28 to 1.37 (0-4), 1.80 to 1.81 (5-7) ns
   1P lead, slow                 0.86                      0.81, 0.87 ns

(``make sram-clock-leads``. The message of ``b160f6b`` gives 1.32 ns as
the lowest 2P lead, which is that of macros 0 and 2; macro 4 has
1.283 ns.)

Layout
------

.. code-block:: text

   stage            slow WNS  TNS   hold slow / fast   overflow  router DRC
   11_global_route  +0.077    0.00  +0.270 / +0.100    0         -
   12_detail_route  +0.118    0.00  +0.234 / +0.058    -         0
   13_eco           +0.244    0.00  +0.313 / +0.101    -         0 (both reports)

The routed DEF has sha256 ``4790211c6eff656b...`` in the working build
and in the CI run on a clean clone of ``b160f6b``. Utilization is 67.7%,
and cell area 2.566 mm2 without the macros.

Sign-off timing
---------------

``make signoff-timing`` and ``make worst-paths`` on this layout:

.. code-block:: text

   mode   corner  side   check         slack   path
   func   slow    setup  setup         +0.228  u_canceller.remaining[2] -> g_bank[7].u_macro/B_MEN
   func   slow    hold   hold          +0.339  ring_in_data[7] -> u_ring_node.in_data[7]
   func   typ     setup  setup         +0.997  res_ready -> u_accumulator_ctrl.readout_active
   func   typ     hold   hold          +0.187  ring_in_data[7] -> u_ring_node.in_data[7]
   func   fast    setup  gating setup  +1.437  res_ready -> clockgate$_404
   func   fast    hold   hold          +0.095  u_delay_ram.rd_data[2] -> u_canceller.clean_i[2]
   shift  slow    setup  bound         +0.414  rst_n -> u_ring_node.u_core_up_sync.stage1
   shift  slow    hold   hold          +0.339  ring_in_data[7] -> u_ring_node.in_data[7]
   shift  typ     setup  bound         +1.835  rst_n -> u_ring_node.u_core_up_sync.stage1
   shift  fast    setup  bound         +2.660  rst_n -> u_ring_node.u_core_up_sync.stage1
   shift  fast    hold   hold          +0.095  u_delay_ram.rd_data[2] -> u_canceller.clean_i[2]

The worst path is the read enable of delay-line macro 7, one of the three
macros on the trunk: its clock leads the launch register by 2.18 ns, which
the input side pays. Paths 2 to 8 at slow (+0.257 to +0.262 ns) run from
``res_ready`` to clock-gate enables and ``inflight_last[1]`` with 3.6 to
3.8 ns of cell delay and 0.7 ns of wire. Every macro read keeps at least
+0.286 ns:

.. code-block:: text

   macro               read slack  lead (skew)   ac41460 read slack
   delay-line 0        +0.295      1.077         +0.351
   delay-line 1        +0.474      1.256         +0.436
   delay-line 2        +0.498      1.279         +0.343
   delay-line 3        +0.438      1.224
   delay-line 4        +0.286      1.072
   delay-line 5        +0.702      1.575
   delay-line 6        +0.838      1.704
   delay-line 7        +0.686      1.549
   bank 0              +0.792      0.604
   bank 1              +0.466      0.497

``make port-timing`` at slow: ``res_ready`` setup +0.129 ns (to
``bank_en[0]``), samples +1.237 ns, results out +0.938 ns, SRAM inputs
+0.433 ns, BIST inputs +1.065 ns; crossings 5.424 and 5.705 ns against the
6.6 ns bound. All hold slacks are positive at both corners.

Record
------

``signoff run --only bench,size,placement,routing,slack,power,goals
--record`` on this layout passed every group and wrote the figures into
``runs/signoff.csv`` (``417c19c``): setup +0.228 ns, hold +0.095 ns,
109.82 mW and 724.78 pJ a cycle at typical (clock tree and gates 30.1 mW,
registers 53.7, logic 21.6, SRAMs 4.5), 105,456 synthesized cells, 7.19 m
of wire.

Clean sign-off
--------------

``make signoff THREADS=8`` as one command, with ``PYTHON=/usr/bin/python3``
as in CI, in a fresh clone of ``417c19c`` beside the locked files with an
empty ``build/``, from 16:21 to 18:04 UTC (103 min). The routed DEF is the
same file as in the working build (sha256 ``4790211c6eff656b...``).

.. code-block:: text

   release 1.0: routed DEF sha256 7d2daee600920c52... as recorded
   release 1.1: routed DEF sha256 b08ceea3a63e29c7... as recorded
   release 1.2: routed DEF sha256 ddbb2715c991fba2... as recorded
   release 1.3: routed DEF sha256 607277221c6416fa... as recorded
   check_floorplan: all checks passed
   PASS route_drc: 0 router DRC violations in build/pnr/reports/13_eco_drc.rpt
   PASS route_drc: 0 router DRC violations in build/pnr/reports/13_eco_drc_check.rpt
   check_route: all checks passed
   check_macro_clocks: all 10 macros have their clock pins on one early net
   scan shift check: PASS, 16 chains
   reset check (netlist): PASS
   reset check (rtl): PASS
   compared 109745 core cycles and 14486 ring cycles, 0 mismatches
   (equivalence of the routed netlist and the RTL: proved, exit 0)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 59 s
   PASS  slack        42 of 42 items passed, 332 s
   PASS  coverage     3 of 3 items passed, 343 s
   PASS  ir           2 of 2 items passed, 1260 s
   PASS  lvs          11 of 11 items passed, 1285 s
   PASS  mutants      2 of 2 items passed, 1732 s
   PASS  drc          3 of 3 items passed, 5014 s
   PASS  faults       7 of 7 items passed, 185 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS meerkat_trr: 32 passed; not applicable: rebuilt, levels

The sign-off command took 86 min, its DRC deck 83.6 min of them. Bench
simulation took 13.6 s; coverage is 98.8% of lines and 96.8% of branches;
the mutant run caught 29 of 30 and 20 of 20, with survivor 26 the
half-chip wrap's constant bit 13, which ``make unit-code-wrap`` catches.
Static IR drop is 0.95 mV (0.079%) on VSS and 0.87 mV on VDD, half of the
1.87 mV of the build of ``ac41460`` on the same grid and workload power.
The cause of that difference was not looked into.

Release bars
------------

``make signoff-release`` on the same clean build ended ``SIGNOFF PASS
meerkat_trr: 32 passed; not applicable: rebuilt, levels`` in 35.7 min.

CI
--

``.ci/run`` on a clean clone of ``b160f6b``: ``ci: 29 passed, 0 failed``
in 13.5 min, and on a clean clone of ``32fbdc6`` (this record) the same
in 15 min, both with the routed DEF of the working build. Its mutant run lists survivor 26, the half-chip wrap, which
the code-wrap unit bench catches.

What stays open
---------------

- Insertion delay keeps 44 ps to its 3.0 ns limit at the slow corner,
  because three delay-line macros load the trunk.
- ``res_ready`` reaches registers and clock-gate enables in its own cycle;
  +0.129 ns at slow by ``make port-timing`` and +0.257 ns by the sign-off
  timing.
- The lead of delay-line macros 5 to 7 (1.80 ns) is above the plan's
  1.45 ns, and their read-enable setup is the block's worst path.
