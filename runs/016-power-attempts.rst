Power recovery for release 1.2
==============================

Run 015 put the 1.1 layout at 129.5 mW and named three causes. We built
two layouts from the folded 1.1 sources, each a full synthesis and flow to
the routed database (about two minutes at 7 threads), and judged each with
``signoff run --only power`` on the workload activity, as the 1.2 goal is
judged (6 min 40 s each). Both kept the frozen outline (2,981.76 x
1,995.84 um) and the flow's other settings.

Attempt 1: clock gates and dump-register inputs
-----------------------------------------------

Two changes, both aimed at registers that hold:

- Synthesis turns register enables of eight bits or more into
  ``sg13g2_slgcp_1`` gates. It first gated only 67 bits. With the
  functional SDC the reset pins are bounded by ``set_max_delay`` and
  ``test_mode`` is a case, and synthesis gates nothing whose clear is
  reached from an untimed input, which every clear is through the reset
  synchronizers' test-mode bypass. A synthesis mode
  (``constraints/synth.sdc``) times ``test_mode``, ``scan_en`` and
  ``rst_n`` on ``clk``, and then 2,946 bits got 383 gates (the capture
  FIFO's 1,024 bits, the report buffer, the accumulator FIFO, read data,
  headers and most control words). Synthesis ties the new gates' test
  enable low. The scan-swap stage joins them to the test enable of the
  RTL's gates, so that test mode and shift open them.
- The lane's dump register takes the sum ANDed with ``dump``
  (``rtl/correlator_lane.sv``), so its inputs stop moving while the gate
  is shut. Its next state is unchanged in every cycle the gate opens.

Flip-flops behind a gate went from 17,598 to 20,531 of 22,323. Register
power fell from 64.2 to 45.3 mW. The tree kept the 1.1 settings, and with
the new gates as sinks it grew to 8,232 buffers in 15 levels, so clock
power stayed at 41.0 mW.

Attempt 2: leaf buffers sized to their clusters
-----------------------------------------------

Attempt 1's netlist with the tree changed: ``-sink_clustering_buffer
sg13g2_buf_4``, and leaf clusters of up to eight sinks over up to 100 um
rather than 60. The upper levels keep ``sg13g2_buf_8`` and
``sg13g2_buf_16``, the root buffer, the trunk rule and the SRAM clock lead
of 1.0. The tree has 5,845 buffers (4,058 ``buf_4``, 1,075 ``buf_8``, 712
``buf_16``, the root and SRAM clock buffers included) in 11 levels, and clock power fell to 25.0 mW. The tree
builder reported 150 ps at the worst register clock pin (slow), its aim.

Figures
-------

Sign-off ``power`` at the typical corner on the workload activity, in mW,
and the flow's own slack after its repair stage (slow and fast corners):

.. list-table::
   :header-rows: 1

   * - Layout
     - Total
     - Clock tree and gates
     - Registers
     - Logic
     - SRAMs
     - Clock buffers
     - Setup (ns)
     - Hold (ns)
   * - 1.1 (run 014)
     - 129.5
     - 41.4
     - 64.2
     - 20.1
     - 3.8
     - 7,471
     - +1.017
     - +0.064
   * - Attempt 1
     - 107.8
     - 41.0
     - 45.3
     - 17.8
     - 3.8
     - 8,232
     - +0.705
     - +0.092
   * - Attempt 2
     - 91.4
     - 25.0
     - 45.0
     - 17.6
     - 3.8
     - 5,845
     - +0.644
     - +0.088

The clock-tree figure is the sign-off's ``clock_power_mw`` (buffers and
gates), and the buffer count that of ``scripts/power_analysis.py``, the root
and the SRAM clock buffers included; 1.1's setup and hold are sign-off figures, the attempts' the
flow's. The tables of ``scripts/power_analysis.py`` for both attempts are
in ``build/so_w12`` and ``build/so_w13`` of the run; their leaf levels:

.. code-block:: text

   attempt 1, level 13 gated  3121 buffers  buf_16:150 buf_8:2971  4.29 loads   7.67 mW  activity 0.188
   attempt 2, level 10 gated  3652 buffers  buf_16:218 buf_4:3430  5.39 loads   6.97 mW  activity 0.192
   attempt 2, level 10 free    264 buffers  buf_4:264              3.90 loads   2.15 mW  activity 1.000

Each change paid, and both stay. Attempt 2 already meets the goal with
18.6 mW to spare, so the third idea of run 015's list that was left open
(the lane integrators, whose inputs also move behind an open-most-cycles
gate) was not tried, nor was placement of the accumulator banks, whose
runs switch 0.03 mW.

Not measured apart: the dump-register change and the clock gates were
judged together in attempt 1. The dump registers' 6,612 flip-flops draw
3.7 mW in attempt 1 against 10.5 mW in 1.1, so about 6.7 mW of the
attempt's saving is theirs.

Final layout
------------

The release build differs from attempt 2 in three ways, none aimed at
power: the shift-mode reset timing (constraints and layout mode), the
signal pins placed from release 1.0's DEF (the pin placer had moved the
ring pins with the new netlist, which the frozen pin order refuses), and a
slew repair in the routed repair stage (the pre-route repair had removed
the buffer of a delay-line read-select net, which reached 3.3 ns against
2.5 ns). Its figures are in the clean sign-off's record.
