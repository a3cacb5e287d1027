Release run
===========

``signoff run signoff/meerkat_trr.toml -j 8 --release --out
build/signoff_release`` on the build of run 011 (commit ``0e48d8e``),
beside that run's own folder. Wall time 31.5 minutes (08:32 to 09:04 UTC).
The release bars hold that nothing may be open, and for a design of over
10,000 cells they leave out the DRC deck's extra rules, which run 011 had
passed.

.. code-block:: text

   PASS  lock  design  size  bench  placement  structure  grid  antenna  crossings
   PASS  coverage  equiv  macros  parasitics  electrical  slack  corners  exceptions
   PASS  constrained  clocks  sdc  routing  rtl  power  gatesim  ir  mutants  lvs
   PASS  drc          3 of 3 items passed, 1878 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_sample_rate_pct=100 bench_cycles=19874 synth_cells=1.0477e+05 die_area_um2=5.9511e+06
            core_area_um2=5.8437e+06 cell_area_um2=2.565e+06 wire_length_um=6.5952e+06 power_mw=129.47
            period_ns=8 setup_slack_ns=1.014 hold_slack_ns=0.063599 timed_endpoints=1.363e+05
            exceptions=8 excepted_endpoints=45020 max_delays_ns=8
   SIGNOFF PASS meerkat_trr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of run 011. No pending list exists, so nothing was
open. The hand-off folder built by the same ``make signoff``
(``build/handoff/MANIFEST``) names commit ``0e48d8e`` with a clean tree.
