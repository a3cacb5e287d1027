Clean sign-off of release 1.4, second run
=========================================

``make signoff THREADS=8`` as one command, in a fresh clone of commit
``ac41460`` with an empty ``build/``, started at 17:30 UTC. The clone sat
beside the project's locked files, so ``lock`` was judged this time. CI
(``.ci/run`` on a clean clone of ``7b64d5c``, the same build inputs and
the distance script) ran beside it from 17:56 to 18:20 UTC.

Changes since run 022
---------------------

Run 022 could not pass because of stale fault item names and record
figures. Both were fixed before this run (commits ``0922be3``,
``2d897eb`` and ``9c8ad62``). The bench also changed, since mutant 20 of
run 022 had survived:

- Mutant 20 drops the injected inversion at bit 55 of bank 9's expected
  word (``g_bank[1].u_check_stage.q[7]`` inverted inside
  ``~expected[bit_index]``). The bench injects one bit per macro and test,
  and none at bit 55.
- The drop run's test of bank 9 alone now names bit 55 of bank 9 (element
  4, checkerboard background, address 30) after the read that it names at
  the unselected bank 8, and expects the miss in ``MACRO_FAIL``, in the
  read at ``LAST + 6`` and in the record (``MBIST_FAIL 0x801e37c9``).
- A unit bench of the compare (``make unit-mbist-compare``) injects and
  fails every bit of both word widths under the four half-values, 1,545
  trials, and ``make unit-mbist-compare-rejects`` sees it fail on a
  compare that drops the injection at bit 55. The sign-off mutant run
  reads the top-level bench alone, so only the first of these counts
  there.

RTL, constraints and flow are those of ``fdcd8a3`` (run 022).

Build and own checks
--------------------

.. code-block:: text

   release 1.0: routed DEF sha256 7d2daee600920c52... as recorded
   release 1.1: routed DEF sha256 b08ceea3a63e29c7... as recorded
   release 1.2: routed DEF sha256 ddbb2715c991fba2... as recorded
   release 1.3: routed DEF sha256 607277221c6416fa... as recorded
   check_clock_tree: all checks passed at slow / typ / fast
   check_floorplan: all checks passed
   check_route: all checks passed
   check_macro_clocks: all 10 macros have their clock pins on one early net
   scan shift check: PASS, 16 chains
   reset check (netlist): PASS
   reset check (rtl): PASS
   compared 109745 core cycles and 14486 ring cycles, 0 mismatches
   make equiv: routed netlist proved equal to the RTL (exit 0)

The routed DEF is the same file as in run 022 (sha256
``61905712af7d5199...``), so the layout figures of run 022 stand.

Sign-off command
----------------

The command ran from 18:05 to 21:16 UTC and ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  bench        16 of 16 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 375 s
   PASS  frozen       7 of 7 items passed, 972 s
   PASS  lvs          11 of 11 items passed, 3042 s
   PASS  mutants      2 of 2 items passed, 3312 s
   PASS  gatesim      24 of 24 items passed, 3354 s
   PASS  drc          3 of 3 items passed, 11178 s
   PASS  faults       6 of 6 items passed, 350 s
   SIGNOFF PASS meerkat_trr: 32 passed; not applicable: rebuilt, levels

The kit's DRC deck ran 862 rules with no marker. Its extra rules took
most of the time: one set (``extra0``) ran 2 h 35 min on one core, and
it had reached ``pSD.d`` when run 022 was stopped after 2 h. Release 1.3's
whole deck had taken 83 minutes (run 020).

Mutants: 29 of 30 caught over all modules (one other proved equivalent)
and 20 of 20 in control logic. Mutant 20 is caught by the drop run, and
survivor 27 is the half-chip wrap of the code NCO, which the unit benches
catch. Coverage: lines 98.8%, branches 96.8%. The twelve bench runs took
36.7 s of simulation in the bench check (31.7 s in run 022), with CI
running beside it.

Figures
-------

The layout is the same file as in run 022, so its figures repeat:

.. code-block:: text

   setup slack (worst of both modes and corners)  +0.343 ns
   hold slack (worst)                             +0.103 ns
   power 109.43 mW, energy 722.24 pJ a cycle (goal at most 800)
   IR drop 1.87 mV
   synthesized cells 105,332 (sign-off count), excepted endpoints 46,130

Release bars and what was not run
---------------------------------

The release bars (``make signoff-release``) ran on this build from 21:21
to 22:27 UTC and ended
``SIGNOFF PASS meerkat_trr: 32 passed; not applicable: rebuilt, levels``.
``make release-1.x-signoff`` was not run for any earlier release.
