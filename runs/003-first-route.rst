First route at 114 lanes
========================

The 114-lane netlist (104,781 cells) went through the whole flow for the
first time: spares, a reset tree, the clock tree, repair at both corners,
global and detailed routing, the ECO stage and the GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS (ns)
     - Slow hold (ns)
     - Fast hold (ns)
     - Other
   * - Detailed placement, ideal clocks, before repair
     - -1.08
     -
     -
     - worst path a recovery check on the core reset net
   * - Clock tree, before repair
     - -1.363
     -
     - -2.314
     -
   * - Repair
     - +0.932
     - +0.237
     - +0.100
     -
   * - Global route
     - +0.608
     - +0.096
     - -0.026
     - overflow 21
   * - Detailed route
     - +0.637
     - +0.039
     - -0.012
     - DRC 0
   * - ECO
     - +0.632
     - +0.227
     - +0.071
     - DRC 0

The placed design missed by 1.08 ns before repair. The worst path was the
recovery check from the core reset synchronizer to the lanes, through about
40 buffers that timing-driven placement had strung on a net with about
22,000 loads. A reset tree built by location replaced them, and with it the
placed slack came to -0.11 ns with ideal clocks, within the 0.4 ns the plan
allows at placement.

The 21 overflowing edges at global route were on Metal2 between the two
delay-line columns, where the read data of the upper rows crosses down to
the read select. The columns were moved from 20 to 40 um apart, and the
Metal2 adjustment is now chosen by the global-route script as the largest
of 0.55 down to 0.3 that leaves no edge over capacity (0.5 in the final
run). Overflow went to 0.

The last fast-corner hold misses were into the delay-line macro inputs. The
ECO stage repairs them on the routed database and reroutes the touched
nets.
