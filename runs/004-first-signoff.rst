First sign-off of a routed layout
=================================

The first routed layout (copied out of the flow as it stood) was judged by
``signoff run --only logic,timing,layout,decks``. The function group ran
apart.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 22 ports meet logic with no buffer or pad between:
                res_data[11], res_data[16], res_data[31], res_data[5], res_ready and 17 more
   FAIL  sdc          22 of 23 items passed
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more:
                no [[timing.port]] gives input_ns (the SDC has [0, 2] ns ...)

Two causes were found and fixed.

- The repair stage had not buffered the ports, so some port nets met logic
  directly. ``buffer_ports`` now runs in the repair stage.
- After stitching, ``scan_in`` reaches the first flop of each chain. The
  functional SDC had no delay on it, which the early check flagged as an
  unconstrained input. Once the SDC gave it the shift budget scaled to the
  functional period, the constraint check asked for a limit entry for that
  mode, since the locked limits give the scan ports in ``shift`` only. The
  configuration now adds a functional-mode entry for ``scan_in*`` at that
  scaled budget (2.0 ns on ``clk``, 12.5 ns for chain 15 on ``ring_clk``).

The DRC deck's extra rules had not finished after 90 minutes when the run
was stopped to free the machine for the whole run on the final layout. No
rule deck that finished had found a violation.
