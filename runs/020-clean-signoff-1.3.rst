Clean sign-off of release 1.3
=============================

``make signoff THREADS=8`` as one command, in a fresh clone with an empty
``build/``. It rebuilds releases 1.0, 1.1 and 1.2 from their commits,
synthesizes both kits, runs the flow to GDS and the hand-off, the own
checks and the proofs against the 1.3 and the 1.2 RTL, and then the
sign-off command on ``signoff/meerkat_trr.toml``.

First run: commit ``2cae510``
-----------------------------

Started at 03:19 UTC and ended at 05:01 (1 h 42 min): 14 minutes of
release rebuilds, synthesis, layout, hand-off, own checks and proofs, then
88 minutes of the sign-off command, whose DRC deck took 86 minutes. Every check passed
but ``record``:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): energy_pj_per_cycle
   SIGNOFF FAIL meerkat_trr (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

The record of run 019 had been written by a partial run without the
``goals`` check, which computes the energy figure. ``signoff run --only
bench,placement,slack,power,goals --record`` on the working build, whose
DEF is byte-identical (sha256 ``607277221c6416fa...``), wrote
``energy_pj_per_cycle=722.77`` and renewed nine other figures to the same
values. Commit ``6ca3935`` holds that file and nothing else new for the
build.

Second run: commit ``6ca3935``
------------------------------

Started at 05:23 UTC and ended at 07:01 (1 h 38 min): 13 minutes of
release rebuilds, synthesis, layout, hand-off, own checks and proofs, then
85 minutes of the sign-off command, whose DRC deck took 83 minutes.

.. code-block:: text

   PASS  lock  design  size  bench  placement  structure  antenna  crossings  grid
   PASS  equiv  parasitics  electrical  coverage  corners  slack  macros  frozen
   PASS  exceptions  clocks  constrained  sdc  routing  power  ir  rtl  gatesim  lvs  mutants
   PASS  drc          3 of 3 items passed, 4994 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 65 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_sample_rate_pct=100 bench_cycles=20339 synth_cells=1.0101e+05 die_area_um2=5.9511e+06
            core_area_um2=5.8437e+06 cell_area_um2=2.4639e+06 wire_length_um=6.6785e+06 power_mw=109.51
            period_ns=6.6 setup_slack_ns=0.48877 hold_slack_ns=0.10343 timed_endpoints=1.3701e+05
            exceptions=8 excepted_endpoints=44822 max_delays_ns=6.6 energy_pj_per_cycle=722.77
   SIGNOFF PASS meerkat_trr: 32 passed; not applicable: rebuilt, levels

Rebuilds and own checks
-----------------------

The same in both runs; the routed DEF of both clean runs and of the
working build is sha256 ``607277221c6416fa...``.

.. code-block:: text

   release 1.0: routed DEF sha256 7d2daee600920c52b10cb95448994de732060f55480f1688db425a6e9e6b08eb as recorded
   release 1.1: routed DEF sha256 b08ceea3a63e29c73842b33385f54cd412b05f6aae70317b7e3609539f188b24 as recorded
   release 1.2: routed DEF sha256 ddbb2715c991fba23d40002c38e22996315ae1a3cd1cedcd923b1a89cf48d0e1 as recorded
   PASS outline: die 2981.76 x 1995.84 um (frozen 2981.76 x 1995.84)
   PASS utilization: 63.48% of the core (planned 62%, placed design may lie 8 below to 4 above)
   PASS route_setup: setup WNS 0.380 ns, TNS 0.00 ns
   PASS route_hold: hold WNS 0.100 ns
   PASS route_drc: 0 router DRC violations
   PASS insertion_slow: 2.590 ns against 3.00 ns
   PASS skew_slow: 0.316 ns against 0.60 ns (0.568 ns from the earliest early arrival)
   PASS insertion_typ: 1.728 ns against 3.00 ns
   PASS skew_typ: 0.227 ns against 0.60 ns (0.397 ns from the earliest early arrival)
   PASS insertion_fast: 1.233 ns against 3.00 ns
   PASS skew_fast: 0.174 ns against 0.60 ns (0.298 ns from the earliest early arrival)
   STRUCTURE PASS                       (scan shift, 16 chains, 1,482 to 1,483 and 143 flops)
   reset check (netlist): PASS
   reset check (rtl): PASS
   compared 45949 core cycles and 6065 ring cycles, 0 mismatches
   equiv:     proved equal (exit 0)  (against the 1.3 RTL)
   equiv-1.2: proved equal (exit 0)  (against the 1.2 RTL, commit 38ad110)
   handoff_manifest: release 1.3, 16 files, commit 6ca3935101b8 (second run; 2cae51069798 in the first), tree clean

Worst path of each mode and corner
----------------------------------

From the sign-off's timing reports (``build/signoff_full/timing``):

.. code-block:: text

   mode  corner           check slack   path
   func  slow_1p08V_125C  setup +0.489  u_loop_filter.rate[0] -> clockgate$_70 (enable)
   func  slow_1p08V_125C  hold  +0.347  ring_in_data[3] -> u_ring_node.in_data[3]
   func  typ_1p20V_25C    setup +1.298  res_ready -> clockgate$_281 (enable)
   func  typ_1p20V_25C    hold  +0.191  ring_in_data[3] -> u_ring_node.in_data[3]
   func  fast_1p32V_m40C  setup +1.642  res_ready -> clockgate$_281 (enable)
   func  fast_1p32V_m40C  hold  +0.103  u_capture_fifo.storage[177] -> storage[369]
   shift slow_1p08V_125C  setup +0.785  rst_n -> g_lane[61].u_lane.chain_out[33] (recovery, 6.6 ns bound)
   shift slow_1p08V_125C  hold  +0.347  ring_in_data[3] -> u_ring_node.in_data[3]
   shift typ_1p20V_25C    setup +2.065  rst_n -> u_ring_node.u_core_up_sync.stage1
   shift typ_1p20V_25C    hold  +0.191  ring_in_data[3] -> u_ring_node.in_data[3]
   shift fast_1p32V_m40C  setup +2.810  rst_n -> u_ring_node.u_core_up_sync.stage1
   shift fast_1p32V_m40C  hold  +0.103  u_capture_fifo.storage[177] -> storage[369]

``goals`` holds the period (6.6 ns against at most 6.6), the energy
(722.77 pJ a cycle against at most 800), the die area and the workload's
sample rate. ``frozen`` compares the layout with the rebuilt 1.2 DEF and
passes on ports, pins, pin order, outline and the TopMetal1, TopVia2 and
TopMetal2 layers (17,935 cells added and 16,850 removed against 1.2,
which this release leaves free). ``faults`` caught the three planted
DROP faults. ``mutants`` leaves the same three survivors as before (17,
22 and 106, runs/005). ``rtl`` leaves the same 12 squarer points to
random cycles. IR drop is 0.15% (1.86 mV), DRC 0 violations with the
kit's main and extra rules, LVS 11 of 11 items.

Release bars
------------

``make signoff-release`` in the tree of the second run (``signoff run
signoff/meerkat_trr.toml --release``), 07:01 to 07:25 UTC, 24.5 min:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1345 s
   PASS  mutants      2 of 2 items passed, 1400 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 59 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS meerkat_trr: 32 passed; not applicable: rebuilt, levels

The release bars leave out the kit's extra DRC rules for blocks of over
10,000 cells, which the whole runs above passed. An earlier release-bars
run on the first run's tree, after its release trees had been deleted to
free disk, failed ``frozen`` alone (``there is no file
build/release_1.2/src/build/pnr/final.def``; 31 passed, record 18 of 18).

CI
--

``.ci/run`` on a clean clone of ``2cae510`` at ``THREADS=4`` ended
``ci: 24 passed, 0 failed`` in 987 s. The later commits change the record
file, documents and run records only.

Not run or left out
-------------------

- ``rebuilt`` and ``levels`` have nothing to judge (no committed views, no
  hardened block).
- ``make equiv-1.1`` is no longer part of ``make signoff`` (tools/README.rst).
- The sign-off configurations of releases 1.0, 1.1 and 1.2 were not run
  again; their layouts were only rebuilt and hashed.
- The DRC deck's density rules are not part of the sign-off deck, and the
  block carries no fill, as in earlier releases.
