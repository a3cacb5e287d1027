Clean sign-off: make signoff from a fresh clone
===============================================

``make signoff THREADS=8`` as one command, in a fresh clone of commit
``0e48d8e`` with an empty ``build/``. It synthesized both kits, ran the
flow to GDS and the hand-off views, the own checks, and the sign-off
command with every check. Wall time 1 h 28 min (06:51 to 08:19 UTC), of
which 83 minutes were the DRC deck's extra rules on one core each. The
routed DEF was byte-identical to the one built in the working tree.

Verdict
-------

.. code-block:: text

   PASS  lock  design  size  bench  placement  structure  grid  antenna  crossings
   PASS  coverage  equiv  macros  parasitics  electrical  slack  corners  exceptions
   PASS  constrained  clocks  sdc  power  routing  rtl  ir  gatesim  lvs  mutants
   PASS  drc          3 of 3 items passed, 4982 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meerkat_trr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals are the sustained workload (100%) and the outline
(5,951,116 um2 against at most 5,951,200). ``record`` passed on the figures
of ``runs/signoff.csv``, so the file was not renewed: no main figure moved
by more than its 2%.

Own checks in the same command:

.. code-block:: text

   check_floorplan: all checks passed          (utilization 64.28% placed, 16 chains)
   check_route: all checks passed              (setup 0.860 ns, hold 0.090 ns, 0 router DRC)
   check_clock_tree: all checks passed at slow, typ and fast
   PASS insertion_slow: 2.261 ns against 3.00 ns
   PASS skew_slow: 0.297 ns against 0.60 ns
   scan shift check: PASS, 16 chains
   reset check (netlist): PASS
   reset check (rtl): PASS
   compared 45775 core cycles and 7324 ring cycles, 0 mismatches
   netlist comparison: PASS

Worst paths
-----------

The worst path of each mode and corner, from the command's own
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``:

.. code-block:: text

   func  slow  setup +1.0140  g_bank[1].u_macro (B_CLK to B_DOUT[18]) -> g_bank[1].captured[18]
   func  slow  hold  +0.2967  g_lane[43].u_lane.chain_out[31] -> u_broadcast.leaf_tap[44]
   func  fast  setup +2.7005  res_ready -> u_result_arbiter.skid_data[23]
   func  fast  hold  +0.0636  u_broadcast.root_shift[2] -> u_broadcast.mid_shift[2]
   shift slow  setup +3.3117  rst_n -> g_bank[7].captured[10]   (8.0 ns bound, reset bypass)
   shift slow  hold  +0.2967  g_lane[43].u_lane.chain_out[31] -> u_broadcast.leaf_tap[44]
   shift fast  setup +6.1478  rst_n -> g_bank[1].captured[5]    (8.0 ns bound, reset bypass)
   shift fast  hold  +0.0636  u_broadcast.root_shift[2] -> u_broadcast.mid_shift[2]

The functional setup path is the delay line's read: the macro clock comes
early through ``sram_clock_buffer_3`` (1.628 ns), the access takes
6.917 ns, and the capture register's gated clock arrives at 10.068 ns.

.. code-block:: text

       1.4095 ^ clkbuf_4_5__f_clock_root/X (sg13g2_buf_16)
       1.6265 ^ sram_clock_buffer_3/X (sg13g2_buf_8)
       1.6278 ^ u_canceller.u_delay_line.u_delay_ram.g_bank[1].u_macro/B_CLK
       8.5445 ^ u_canceller.u_delay_line.u_delay_ram.g_bank[1].u_macro/B_DOUT[18]
       9.6825 ^ u_canceller.u_delay_line.u_delay_ram.g_bank[1].u_capture_gate.u_cell/GCLK
      10.0677 ^ u_canceller.u_delay_line.u_delay_ram.g_bank[1].captured[18]$_DFF_PP0_/CLK
      -0.2500    clock uncertainty
      -0.3276    library setup time
       1.0140    slack (MET)

IR drop, DRC and LVS
--------------------

.. code-block:: text

   ir   drop/VDD  0.097333 % (at most 2.5), 1.17 mV at clkbuf_leaf_5__000784_ (347.957, 1096.65)
   ir   drop/VSS  0.10325 % (at most 2.5), 1.24 mV at _101204_ (1274.14, 1349.72)
   drc  gds/wires 0 shapes of the database are missing from the GDS
   drc  gds/cells 0 cells differ between the GDS and the database
   drc  deck      ran 862 KLayout rules; markers in .../signoff_full/drc   (0 markers)
   lvs  opens 0, shorts 0, ports 0 faults, devices 0 outside the cells' netlists
   lvs  top/meerkat_trr  compared 304582 instances, 129928 nets and 162 ports

Port groups and crossings
-------------------------

``make port-timing`` on the same layout, with this run's parasitics
(``parasitics/slow_1p08V_125C.spef``, ``fast_1p32V_m40C.spef``) and the
Liberty files the command read, one session per mode and corner. Slack in
ns, setup / hold:

.. list-table::
   :header-rows: 1

   * - Group
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - Samples and strobe in (3.0 ns)
     - 3.147 / 0.526
     - 4.173 / 0.155
     - 35.147 / 0.526
     - 36.173 / 0.155
   * - ``res_ready`` in (4.0 ns)
     - 1.028 / 0.822
     - 2.715 / 0.230
     - 33.028 / 0.822
     - 34.715 / 0.230
   * - Ring in (20 ns)
     - 29.107 / 0.343
     - 29.495 / 0.109
     - 19.107 / 0.343
     - 19.495 / 0.109
   * - Results out (4.0 ns)
     - 2.021 / 0.581
     - 3.101 / 0.216
     - 34.021 / 0.581
     - 35.101 / 0.216
   * - Ring out (20 ns)
     - 29.162 / 0.395
     - 29.519 / 0.132
     - 19.162 / 0.395
     - 19.519 / 0.132
   * - Scan in (10 ns at 40 ns)
     -
     -
     - 27.977 / 0.581
     - 29.102 / 0.136
   * - Scan out (10 ns at 40 ns)
     -
     -
     - 27.618 / 0.485
     - 28.926 / 0.203
   * - SRAM inputs
     - 1.402 / 0.312
     - 5.287 / 0.076
     - 33.402 / 0.312
     - 37.287 / 0.076

The worst crossing is ``u_reg_bank.read_data[16]`` to
``u_ring_node.frame[40]`` (``clk`` to ``ring_clk``), 6.901 ns of slack
against the 8.0 ns bound at the slow corner, so the path takes 1.10 ns.
The other direction (``write_data[8]`` to ``access_data[8]``) keeps
6.711 ns. Note that the flow's own timing reads the kit's Liberty from the
PDK, while the sign-off command reads the open flow's platform copy of the
cell Liberty, which differs slightly: on the PDK's files the worst SRAM
input hold at the fast corner is 0.047 ns, not 0.076.

Not checked: metal density (the deck's density rules were not run, and the
block carries no fill), the inside of the SRAM macros, and glitch power.
