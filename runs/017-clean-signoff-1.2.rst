Clean sign-off of release 1.2
=============================

``make signoff THREADS=8`` as one command, in a fresh clone of commit
``38ad110`` with an empty ``build/``, started at 22:54 UTC. It rebuilt
releases 1.0 and 1.1 from their commits, synthesized both kits, ran the
flow to GDS and the hand-off, the own checks and both equivalence proofs,
and then the sign-off command on ``signoff/meerkat_trr.toml``.
Wall time 1 h 36 min (22:54 to 00:30 UTC): 14 minutes of release rebuilds,
synthesis, layout, hand-off, own checks and proofs, then 81 minutes of the
sign-off command, the DRC deck the longest check at 80 minutes.

Rebuilds and own checks
-----------------------

.. code-block:: text

   release 1.0: routed DEF sha256 7d2daee600920c52b10cb95448994de732060f55480f1688db425a6e9e6b08eb as recorded
   release 1.1: routed DEF sha256 b08ceea3a63e29c73842b33385f54cd412b05f6aae70317b7e3609539f188b24 as recorded
   PASS outline: die 2981.76 x 1995.84 um (frozen 2981.76 x 1995.84)
   PASS utilization: 63.77% of the core (planned 62%, placed design may lie 8 below to 4 above)
   PASS route_setup: setup WNS 0.430 ns, TNS 0.00 ns
   PASS route_hold: hold WNS 0.100 ns
   PASS route_drc: 0 router DRC violations
   PASS insertion_slow: 2.491 ns against 3.00 ns
   PASS skew_slow: 0.412 ns against 0.60 ns (0.645 ns from the earliest early arrival)
   PASS insertion_typ: 1.607 ns against 3.00 ns
   PASS skew_typ: 0.255 ns against 0.60 ns (0.411 ns from the earliest early arrival)
   PASS insertion_fast: 1.086 ns against 3.00 ns
   PASS skew_fast: 0.150 ns against 0.60 ns (0.261 ns from the earliest early arrival)
   STRUCTURE PASS                       (scan shift, 16 chains, 1,482 to 1,483 and 143 flops)
   reset check (netlist): PASS
   reset check (rtl): PASS
   compared 45775 core cycles and 7324 ring cycles, 0 mismatches
   equiv:     proved equal (exit 0)  (against the 1.2 RTL)
   equiv-1.1: proved equal (exit 0)  (against the 1.1 RTL, commit 22e4514)
   handoff_manifest: release 1.2, 16 files, commit 38ad11022440, tree clean

The routed DEF (sha256 ``ddbb2715c991fba2...``) is byte-identical to the
one the working build made from the same sources, whose partial sign-off
gave the figures of runs/signoff.csv. Port timing in both modes is in the
README's targets table.

Verdict
-------

.. code-block:: text

   PASS  lock  design  size  bench  structure  antenna  placement  coverage  grid
   PASS  equiv  crossings  parasitics  electrical  macros  corners  slack  exceptions
   PASS  clocks  sdc  constrained  routing  power  ir  rtl  gatesim  lvs  mutants
   PASS  frozen       7 of 7 items passed, 469 s
   PASS  drc          3 of 3 items passed, 4824 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 64 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_sample_rate_pct=100 bench_cycles=19874 synth_cells=1.0007e+05 die_area_um2=5.9511e+06
            core_area_um2=5.8437e+06 cell_area_um2=2.4678e+06 wire_length_um=6.6544e+06 power_mw=91.267
            period_ns=8 setup_slack_ns=0.79935 hold_slack_ns=0.059535 timed_endpoints=1.3701e+05
            exceptions=8 excepted_endpoints=44822 max_delays_ns=8
   SIGNOFF PASS meerkat_trr: 32 passed; not applicable: rebuilt, levels

``goals`` holds the power goal (91.27 mW against at most 110), the die area
and the workload's sample rate. ``frozen`` compares the layout with the
rebuilt 1.1 DEF and passes on ports, pins, pin order, outline and the
TopMetal1, TopVia2 and TopMetal2 layers (the cells_* figures are free in
this release: 22,424 added, 26,614 removed). ``faults`` caught the three
planted DROP faults. ``mutants`` leaves the same three survivors as
before (17, 22 and 106, runs/005). ``rtl`` leaves the same 12 squarer
points to random cycles.

Release bars
------------

``make signoff-release`` in the same tree (``signoff run
signoff/meerkat_trr.toml --release``), 00:37 to 01:02 UTC, 25 min:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 417 s
   PASS  drc          3 of 3 items passed, 1390 s
   PASS  mutants      2 of 2 items passed, 1446 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 63 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meerkat_trr: 32 passed; not applicable: rebuilt, levels

The release bars leave out the kit's extra DRC rules for blocks of over
10,000 cells, which the whole run above passed.

Not run or left out
-------------------

- ``rebuilt`` and ``levels`` have nothing to judge (no committed views, no
  hardened block).
- The DRC deck's density rules are not part of the sign-off deck, and the
  block carries no fill, as in releases 1.0 and 1.1.
- The sign-off configurations of releases 1.0 and 1.1 were not run again;
  their layouts were only rebuilt and hashed.
