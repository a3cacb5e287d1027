First layout of release 1.4
===========================

The memory self-test adds 4,300 cells and 654 flip-flops to the 1.3
netlist (105,342 cells synthesized against 101,017). Outline, pins, macros
and TopMetal1 stay where 1.3 has them. The flow was judged at global route
after each change, with ``make build/pnr/11_global_route.odb THREADS=8``,
and detailed routing started once global routing had no overflow.

Congestion in the column gap
----------------------------

The first layouts met timing but overflowed in global routing, always in
the 41 um gap between the two delay-line columns and at its mouths into the
pin channels. The gap is the only way between the macro rows, so every wire
between the channel of rows A and B and the channel of rows C and D runs
through it. We counted the wires that run from one side of the middle
macro rows to the other on the global-route DEF (register to register,
through buffers): 118 in release 1.3, 201 in the first 1.4 layout. Most of
the extra ones came from the delay line's eight compares. Synthesis had
shared one decoder of the injected bit between them and sent its 32 lines
up the gap, and each compare sent its six-bit failing bit to the record.

The gap also held rows under its hard blockages. They never hold a cell,
but their rails brought via stacks up to the supply straps at x = 1070.8
and 1082.1 um in every row, and each stack took vertical tracks on Metal2 to
Metal4. The gcells on those straps had 16 tracks where their neighbours had
23.

A net that global routing sent round the macros also showed that
placement can take a wire to be far shorter than it is: a read-data net of
the delay line (``_086458_``, an ``a22oi_1``) reached 3.3 ns slew and the
read register missed setup by 1.97 ns at slow, with no repair after global
routing.

Changes
-------

- RTL (``bbc1c21``): the injected macro and bit travel with each read's
  tags and are decoded behind each compare's own stage, and each channel's
  four compares send one failing bit to the record. The gap then carried
  176 to 178 wires.
- Floorplan and grid: six rows on both sides of the gap at the two inner
  channel edges stay empty, and the gap's empty rows lose their rails and
  the lower vias of their stacks. The top vias onto TopMetal1 stay, since
  the sign-off ``frozen`` check holds them as part of TopMetal1 (an attempt
  that deleted the rows outright lost them and failed ``frozen`` with
  "VDD (via5_6_2200_440_1_2_840_840 gone from 1070.78 415.8)").
- Global route: Metal4 is left 90% of its tracks (Metal5 85%), the steps
  of capacity go on to Metal2 0.2 and Metal3 0.4, and setup and hold are
  repaired on the global routes where they miss there, followed by a new
  route if the repair leaves overflow.

Attempts
--------

Each row is one run from the stage that changed, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (gcell edges)
     - Slow WNS at global route (ns)
   * - a1
     - first 1.4 netlist
     - 25
     - -0.170
   * - a2
     - a capture-tag stage per delay-line compare
     - 35
     - +0.254
   * - a5
     - tags from a pipeline beside the sequencer
     - 16
     - -1.966 (the read-data net above)
   * - a6
     - Metal4 0.1, repair on the global routes
     - 8
     - +0.206
   * - a7
     - Metal4 0.05
     - 10
     - +0.203
   * - a8
     - injected bit decoded behind each compare's stage
     - 6
     - +0.206
   * - a9
     - one failing bit per channel to the record
     - 6
     - -0.011
   * - a10 to a12
     - gap rows under the blockages removed, empty rows at the inner
       channel edges
     - 7, 3, 4
     - +0.072, +0.066, +0.058
   * - a13 to a18
     - repair variants, Metal2 0.25, Metal3 0.45
     - 1, 2, 1, 3, 1, 0
     - +0.052 to +0.089
   * - a19
     - rows kept (``frozen`` failed on a18's top vias)
     - 4
     - +0.275
   * - a20, a21
     - rails and lower vias removed instead, Metal2 0.2 and Metal3 0.4
     - 4, 1
     - +0.293, +0.303
   * - a22
     - no repair where the global routes already meet timing
     - 0
     - +0.171

The route of a18 had no router DRC violation and closed at +0.156 ns setup
and +0.100 ns hold after the ECO stage. The sign-off command on that layout
(``--only`` the timing, layout and power checks) passed ``slack``,
``electrical``, ``clocks``, ``constrained``, ``exceptions``, ``power``,
``placement``, ``size``, ``structure`` and ``crossings``, and failed
``frozen`` on the removed top vias, which led to a19 to a22.

What was not tried: moving a macro (the plan keeps the macros' places),
and widening the gap.
