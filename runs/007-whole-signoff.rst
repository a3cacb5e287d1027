Whole sign-off of the routed layout
===================================

``signoff run signoff/meerkat_trr.toml`` with every check, in both modes and
at the slow, typical and fast corners, on the layout built from commit
``a72289c``. A clean checkout of that commit, built by CI's own command,
gave a byte-identical DEF and netlist, so the run judges what ``make``
rebuilds. The run was started by hand on a copy of those files
(``-D layout``, ``-D gds``, ``-D synth``), not by ``make signoff``.

.. code-block:: text

   PASS  lock         2 of 2      PASS  slack        39 of 39
   PASS  design       14 of 14    PASS  clocks       16 of 16
   PASS  size         2 of 2      PASS  sdc          23 of 23
   PASS  bench        14 of 14    PASS  constrained  19 of 19
   PASS  coverage     3 of 3      PASS  exceptions   3 of 3
   PASS  mutants      2 of 2      PASS  electrical   19 of 19
   PASS  gatesim      20 of 20    PASS  corners      12 of 12
   PASS  equiv        6 of 6      PASS  parasitics   3 of 3
   PASS  rtl          7 of 7      PASS  power        4 of 4
   PASS  structure    6 of 6      PASS  ir           2 of 2
   PASS  crossings    6 of 6      PASS  routing      6 of 6
   PASS  placement    3 of 3      PASS  antenna      1 of 1
   PASS  grid         7 of 7      PASS  lvs          11 of 11
   PASS  macros       11 of 11

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5689 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        1 of 1 items passed
   N/A   levels, faults, frozen, rebuilt
   FAIL  record       11 of 12 items passed
           fail listed: 5 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints,
                exceptions, max_delays_ns, timed_endpoints, wire_length_um
   SIGNOFF FAIL meerkat_trr (not signed off): 29 passed; failed: record

The only failure is the record of figures. ``runs/signoff.csv`` had been
written by a run of the timing, power and size checks alone (run 008), so
the figures of the exception, constraint and routing checks were missing.
They were recorded from the same layout afterwards. The design is signed
off only once a whole run ends in SIGNOFF PASS, which needs another run of
about 95 minutes, most of it in the DRC deck's extra rules on one core
each. Metal density was not checked by the deck.

The two faults of run 004 are gone: the ports are buffered, and the scan
inputs' functional-mode budget has its limit entry.

Main figures (the ``record`` run beside it wrote them to
``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow corner
     - +1.012 ns
   * - Setup slack, shift, slow corner
     - +3.312 ns
   * - Hold slack, fast corner (both modes)
     - +0.063 ns
   * - Mean clock latency, slow corner
     - 2.126 ns
   * - Clock skew (sign-off's figure)
     - 0.303 ns
   * - Port skew
     - 0.093 ns
   * - Clock slew at the typical corner
     - 31 ps
   * - Power on the workload, typical corner
     - 129.5 mW (41.3 mW in the clock tree)
   * - Static IR drop
     - 0.10% (1.24 mV worst rail)
   * - Cells, synthesized and placed
     - 104,771 and 129,231
   * - Die
     - 2,981.76 x 1,995.84 um

Notes the run printed, and what they leave out:

- The extraction rules are nominal only, so the maximum and minimum RC
  corners are the nominal capacitance times 1.12 and 0.88.
- The ``rtl`` comparison proves all but 12 of 70,289 points. The 12, in the
  squarers of the power discriminator, rest on 20,000 random cycles.
- Crossings are searched in ``func`` only. ``shift`` only shifts chains,
  which the own scan check covers. The reset entry for test mode is taken
  on its reason.
- The SRAMs are black boxes to LVS.
- Power comes from the workload run without cell delays, so glitch power
  is left out.
