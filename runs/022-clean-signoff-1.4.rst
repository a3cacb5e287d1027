Clean sign-off of release 1.4
=============================

``make signoff THREADS=8`` as one command, in a fresh clone of commit
``fdcd8a3`` with an empty ``build/``, started at 12:43 UTC, with CI
(``.ci/run`` on another clean clone of the same commit) beside it.

Build and own checks
--------------------

The first 32 minutes rebuilt releases 1.0 to 1.3 to their hashes,
synthesized both kits, ran the flow to GDS and the hand-off, the own checks
and the proof, and every one passed:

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

The routed DEF (sha256 ``61905712af7d5199...``) is byte-identical to the
working build's, on which runs 021 and the record were measured.

Sign-off command
----------------

Every check that finished passed: design, size, bench, placement,
structure, antenna, grid, coverage, crossings, macros, parasitics,
electrical, equiv, corners, slack, frozen, exceptions, clocks,
constrained, sdc, power, routing, rtl, lvs, ir, gatesim and mutants.
``lock`` was not applicable in the clone, which has no locked files beside
it. The kit's DRC deck found nothing in its main rule tables (``back``,
``front``, ``wells``) and in four of its six sets of extra rules; two sets
of extra rules were still running after 2 h, on one core each.

The run could not end in a pass for two reasons, found while it ran:

- The three memory faults named their bench item as ``bench:short_symbols``,
  which matches no item (sign-off names it ``run/test=short_symbols``), so
  ``faults`` would count them as missed. Commit ``0922be3`` fixes the
  names; ``signoff run --only bench,faults`` then caught 6 of 6.
- ``runs/signoff.csv`` still held release 1.3's figures, so ``record``
  would fail on setup slack, cell area, wire length and the excepted
  endpoints. The figures were written with ``--record`` on the working
  build.

The run was stopped during the extra DRC rules, and the release run below
stands for the sign-off of the release commit, on the same build.

Mutants
-------

The mutant draw left three survivors on ``fdcd8a3``'s bench. Survivor 6
(``DONE`` one cycle early) is caught by the bench of commit ``09d287d``.
Survivor 20 drops the injected inversion of one bit of bank 9's expected
word, which only an injection at that bit sees; it stays listed. Survivor
27 is the half-chip wrap of the code NCO, which the unit benches catch.

Figures
-------

From the sign-off command's timing, power and IR checks on the working
build, whose layout is the same file:

.. code-block:: text

   setup slack func slow / typ / fast   +0.343 / +1.271 / +1.634 ns
   setup slack shift slow / typ / fast  +0.747 / +2.171 / +2.887 ns
   hold slack slow / typ / fast         +0.313 / +0.173 / +0.103 ns
   power 109.43 mW, energy 722.24 pJ a cycle (goal at most 800)
   clock 29.98, registers 53.69, logic 21.26, SRAMs 4.50 mW
   IR drop 1.87 mV (0.16%)
