Recording the main figures
==========================

The ``record`` check compares a run's main figures with
``runs/signoff.csv`` within 2%. The file was written from the layout of run
007 in two runs with ``--record``, which renews the figures of the checks
it runs:

- size, placement, slack, clocks, power, IR and bench (ten figures);
- exceptions, constrained and routing (the five figures that the whole run
  of record 007 found missing).

Both ran on the same files as run 007, so the figures are that layout's.
A later whole run compares against them.

A run of ``size``, ``bench``, ``placement`` and ``record`` on the same
files then passed ``record`` with 7 of 7 items.
