Release 1.1: a metal-only ECO
=============================

Release 1.1 adds ``STATUS.DROP`` (bit 0) and reads version 2 in ``BUILD``
(doc/interface.rst). Release 1.0 is frozen, so its RTL, testbench,
constraints and flow stay as they are, and make still builds its layout
byte for byte. The change lives in this folder:

- ``rtl.patch``, ``model.patch`` and ``bench.patch`` turn a copy of the
  sources into release 1.1. ``make eco-src`` applies them in that order to
  ``build/eco1/src`` and writes ``build/eco1/design.json``, whose paths
  point into the copy.
- ``eco1.changes`` lists every pin that moves to another net on the routed
  1.0 database, and ``metal_eco.tcl`` is the stage that applies it.
- ``eco.mk`` holds the targets: the patched synthesis for both kits, the
  ECO stage and its views, the equivalence proof, the own checks, the
  patched bench, the hand-off of 1.1 and its sign-off
  (``signoff/meerkat_trr_eco1.toml``).
- ``faults/`` holds three faults of the new logic, which the ECO's
  sign-off plants in the patched copy. The bench must catch each.

The ECO stage
-------------

We read the 1.0 routed database, reconnect the listed pins, destroy the
wires of every net that gained or lost a pin, route those nets again
(incremental global route, then detailed route) and write the database and
the same views as 1.0. The stage stops if a touched net ends without a
driver, without a load or with more than eight loads, and if any cell was
added, removed, moved, turned or resized. Spare gates carry dont_touch, so
the stage lifts it around each reconnection and sets it again.

Spare groups 29 (next to the sequencer), 7, 5 (next to the register bank)
and 6 take the change. Each group holds a nand2, nor2, inv, buf, a21oi,
mux2, xor2, and2 and one scan flop, with their inputs tied.

The new logic
-------------

The 1.0 netlist already holds every term that the new flag needs. The
sequencer's hold event is ``dump_now & dwell_complete & readout_busy &
~stopping`` (the D input of ``ev_held``), and its cone gives these nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Function
   * - ``_055347_``
     - ``dump_now`` inverted (an or2 before the inverter of the and3)
   * - ``_005102_``
     - ``readout_busy`` inverted
   * - ``_045485_``
     - ``dwell_complete``
   * - ``_015538_``
     - ``stopping`` (``stop_request | ~ACQ_EN``)
   * - ``_045630_``
     - write strobe of ``STATUS``, inverted (clears bits 1 to 5)
   * - ``_037017_``
     - read address ``0x10`` decoded
   * - ``_045380_``
     - one of the two OR terms of read value bit 0, low at ``0x10``

``dump_now`` itself drives eight loads already, so its inverted copy is
used. The drop event is built in group 29 as
``mux2(S = nor2(_055347_, _005102_), A0 = 0, A1 = and2(_045485_, _015538_))``,
and the buffer of group 7 repeats it over the millimetre down to the
register bank. In group 5 the flag's next state is
``~a21oi(flag, keep, drop)`` with ``keep = mux2(S = access_data[0], A0 = 1,
A1 = _045630_)``, which is low only for a write of 1 to bit 0. So an event
wins over a clear in the same cycle. The flag is the scan flop of group 5;
its output net is named ``u_reg_bank.status[0]`` after the RTL register.
Its reset comes from a leaf of the core reset tree that had one load
(``reset_tree_0_0_0_535``), and its scan enable from a leaf that had two.

For the read, the mux of group 6 replaces ``_045380_`` with the flag
while the address is ``0x10``. All other terms of bit 0 are low there.

``BUILD`` needs no cell. ``ID`` reads 1 in bits 16 and 17. Bit 16 read 1
for ``ID`` and ``BUILD`` through ``_036822_``, and bit 17 1 for ``ID``
alone through ``_036824_``. Swapping the two nets on the B1 pins of
``_119132_`` and ``_119141_`` makes the version 2.

These meanings were first found by simulating the netlist's logic with
random register values, then proved for the whole block. The equivalence
checker proves the ECO netlist equal to the patched RTL (``make
eco-equiv``), and the sign-off's ``equiv`` and ``rtl`` checks compare it
with the patched synthesis and RTL.

Scan and reset
--------------

The flag joins chain 5 between ``rate_base[30]`` and ``rate_base[25]``,
20 um away, so chain 5 grows from 1,482 to 1,483 flops. The stage writes
the new lengths to ``reports/eco_scan_chains.rpt``, and ``make eco-checks``
shifts a pattern through every chain of the ECO netlist against them.
``make eco-checks-rejects`` shows that check failing with the 1.0 lengths.

Spare ties
----------

Group 5's third tie low fed only the flop's scan inputs, so one input of the
unused xor2 moves to it, and the tie high that held the flop's reset now
holds the clear mux's A0. No tie cell is left without a load.
