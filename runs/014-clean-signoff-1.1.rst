Clean sign-off of release 1.1
=============================

``make signoff THREADS=8`` as one command, in a fresh clone of commit
``a41de3e`` with an empty ``build/``. It synthesized both kits from the
1.0 sources and from the patched copy, ran the 1.0 flow to GDS, the ECO
stage on the routed 1.0 database, both hand-offs and the own checks of
both layouts, and then the sign-off command on each configuration, one
after the other. Wall time 2 h 42 min (16:07 to 18:50 UTC): 7 minutes of
synthesis, layout, ECO, hand-offs and own checks, then 79 minutes for each
configuration. The 1.0 routed DEF
was byte-identical to the release review's and run 011's (sha256
``7d2daee600920c52...``), and the ECO's DEF to the working tree's
(``b08ceea3a63e29c7...``).

Verdicts
--------

1.0 (``signoff/meerkat_trr.toml``, 16:14 to 17:33, the DRC deck being the
longest check at 79 minutes):

.. code-block:: text

   PASS  lock  design  size  bench  placement  structure  antenna  grid  coverage
   PASS  crossings  equiv  parasitics  electrical  corners  slack  macros  exceptions
   PASS  constrained  clocks  sdc  routing  power  gatesim  lvs  ir  rtl  mutants
   PASS  drc          3 of 3 items passed, 4716 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meerkat_trr: 30 passed; not applicable: frozen, rebuilt, levels, faults

1.1 (``signoff/meerkat_trr_eco1.toml``, 17:33 to 18:50):

.. code-block:: text

   PASS  lock  design  size  bench  placement  structure  antenna  grid  crossings
   PASS  equiv  parasitics  electrical  corners  slack  macros  coverage  exceptions
   PASS  clocks  constrained  sdc  routing  power  rtl  ir  lvs  gatesim  mutants
   PASS  frozen       10 of 10 items passed, 441 s
   PASS  drc          3 of 3 items passed, 4524 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 65 s
   PASS  record       17 of 17 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=31
            setup_slack_ns=1.0167 hold_slack_ns=0.063593 power_mw=129.47 synth_cells=1.0458e+05
   SIGNOFF PASS meerkat_trr_eco1: 32 passed; not applicable: rebuilt, levels

The ECO configuration judges the ECO layout, the patched RTL and bench
(``build/eco1/design.json``) and the patched synthesis. Its ``frozen``
check compares the layout with the 1.0 DEF; its goals hold ``cells_added``
and ``cells_moved`` at 0; its three faults plant the mutants of
``eco/faults`` in the patched copy, and the bench caught each. ``mutants``
leaves the same three survivors as 1.0 (17, 22 and 106, runs/005).

Release bars
------------

``signoff run signoff/meerkat_trr_eco1.toml -j 8 --release --out
build/signoff_eco1_release`` on the same build, beside the run's own
folder. Wall time 23 minutes (18:50 to 19:13 UTC). For a design of over
10,000 cells the release bars leave out the DRC deck's extra rules, which
the run above passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1187 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  frozen  goals  faults  record  (and every other check, as above)
   SIGNOFF PASS meerkat_trr_eco1: 32 passed; not applicable: rebuilt, levels

Nothing was open: no pending list exists.

Own checks
----------

Both layouts, in the same command:

.. code-block:: text

   1.0   check_floorplan: all checks passed            (in the router)
   1.0   check_route: all checks passed                (setup 0.860 ns, hold 0.090 ns, 0 router DRC)
   1.0   check_clock_tree: all checks passed at slow, typ and fast   (in the router)
   1.0   scan shift check: PASS, 16 chains
   1.0   reset check (netlist): PASS, reset check (rtl): PASS
   1.0   compared 45775 core cycles and 7324 ring cycles, 0 mismatches
   1.1   check_route: all checks passed                (setup 0.860 ns, hold 0.090 ns, 0 router DRC)
   1.1   PASS insertion_slow: 2.261 ns against 3.00 ns, PASS skew_slow: 0.297 ns against 0.60 ns
   1.1   scan shift check: PASS, 16 chains             (chain 5 traced at 1,483)
   1.1   reset check (netlist): PASS, reset check (rtl): PASS
   1.1   netlist comparison: PASS                      (patched sky130 against the ECO netlist)
   1.1   FAIL trace chain 5 report 1482 netlist 1483   (eco-checks-rejects, as it must)

The hand-off folders of the same command name their release, the commit
and a clean tree: ``build/handoff/MANIFEST`` (release 1.1) and
``build/handoff_1.0/MANIFEST`` (release 1.0), both ``commit a41de3ed764e``.

Ports
-----

``make port-timing`` on the ECO layout with the ECO run's parasitics and
the Liberty files it read. The figures are within 10 ps of run 011's, and
the crossings are unchanged: ``read_data[16]`` to ``frame[40]`` keeps
6.901 ns against the 8.0 ns bound at slow. Setup / hold in ns:

.. code-block:: text

   func slow  samples 3.137 / 0.535   res_ready 1.018 / 0.830   results 2.031 / 0.572
   func slow  ring_in 29.107 / 0.343  ring_out 29.162 / 0.395   sram_in 1.398 / 0.312
   func fast  samples 4.173 / 0.155   res_ready 2.715 / 0.230   results 3.101 / 0.216
   func fast  ring_in 29.495 / 0.109  ring_out 29.519 / 0.132   sram_in 5.286 / 0.076
   shift      scan_in 27.977 / 0.136  scan_out 27.618 / 0.203   (worst of both corners)

Not checked: metal density (the deck's density rules were not run, and the
block carries no fill), the inside of the SRAM macros, and glitch power.
