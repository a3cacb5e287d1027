Runs
====

One row per run that decided something, newest last. Slack is at the slow
corner (1.08 V, 125 C) and hold at the fast corner, from the flow's own
extraction unless the row names sign-off. Cell area is the standard cells
without the macros (1.392 mm2). The records beside this file give the
paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - 001 first synthesis
     - 154 lanes, 130,445 cells
     - synthesis
     - -0.85 (estimate)
     -
     -
     -
     -
     - 2.357
   * - 002 trial placement
     - 154 lanes
     - detailed placement
     - -0.20
     - -0.38
     - -0.51 (ideal clocks)
     - 0 (trial)
     -
     -
   * - 003 first route
     - 114 lanes, 104,781 cells
     - ECO
     - +0.632
     - 0
     - +0.071
     - 21, then 0
     - 0
     -
   * - 004 first sign-off (logic, timing, layout, decks)
     - 114 lanes
     - final
     - slack passed
     - 0
     - slack passed
     - 0
     - deck stopped
     -
   * - 006 clock tree as built
     - 114 lanes
     - final
     - +0.861
     - 0
     - +0.087
     - 0
     - 0
     - 2.565
   * - 007 whole sign-off
     - 114 lanes, commit ``a72289c``
     - final, GDS
     - +1.012 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - 0 (router and the kit's deck)
     - 2.565
   * - 008 record of figures
     - same layout as 007
     - final
     - +1.012 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     -
     - 2.565
   * - 009 hand-off views
     - same layout as 007
     - hand-off
     - +0.861 (flow)
     - 0
     - +0.245 (flow, slow)
     -
     -
     - 2.565
   * - 010 cells that drive nothing
     - commit ``faa01bd``, stopped after the timing checks
     - ECO
     - +0.860
     - 0
     - +0.090
     - 0
     - 0 (router)
     - 2.565
   * - 011 clean sign-off (``make signoff``)
     - commit ``0e48d8e``
     - final, GDS, hand-off
     - +1.014 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 (router and the kit's deck)
     - 2.565
   * - 012 release run
     - same build as 011
     - final, GDS
     - +1.014 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 (main deck)
     - 2.565
   * - 013 release 1.1, metal-only ECO
     - commit ``a41de3e``, 1.0 layout with 33 pin changes
     - ECO on the 1.0 database, GDS, hand-off
     - +0.861 (flow)
     - 0
     - +0.086 (flow)
     - 0
     - 0 (router)
     - 2.565
   * - 014 clean sign-off of 1.0 and 1.1 (``make signoff``)
     - commit ``a41de3e``, both layouts
     - final, ECO, GDS, both hand-offs
     - +1.017 (sign-off, 1.1; 1.0 +1.014)
     - 0
     - +0.064 (sign-off, both)
     - 0
     - 0 (router and the kit's deck, both)
     - 2.565
   * - 015 power analysis of 1.1
     - run 014's sign-off of the 1.1 layout
     - analysis only
     -
     -
     -
     -
     -
     - 2.565
   * - 016 power attempt 1, clock gates and dump-register inputs
     - 100,083 cells, 383 synthesis clock gates
     - final
     - +0.705 (flow)
     - 0
     - +0.092 (flow)
     - 0
     - 0 (router)
     - 2.565
   * - 016 power attempt 2, leaf buffers sized to their clusters
     - the same netlist
     - final
     - +0.644 (flow)
     - 0
     - +0.088 (flow)
     - 0
     - 0 (router)
     - 2.456
   * - 017 clean sign-off of 1.2 (``make signoff``)
     - commit ``38ad110``, 100,073 cells, 757 clock gates
     - final, GDS, hand-off, releases 1.0 and 1.1 rebuilt
     - +0.799 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0 (router and the kit's deck)
     - 2.468
   * - 018 the 1.2 layout at 6.6 ns (analysis)
     - release 1.2, 100,073 cells
     - final, timed at 6.6 ns
     - -0.601 (sign-off)
     - -216.6 (1,276 endpoints)
     - +0.060 (sign-off)
     - 0
     -
     - 2.468
   * - 019 speed-grade attempt 0, the period alone
     - 100,820 cells at 6.6 ns
     - global route
     - -0.468 (flow, after repair)
     - -101.6
     - +0.099 (flow)
     - 3
     -
     - 2.428
   * - 019 speed-grade attempt 1, SRAM lead 1.2 ns (2P) and 0.9 ns (1P)
     - the same netlist
     - final
     - +0.107 (sign-off)
     - 0
     - +0.101 (sign-off)
     - 0
     - 0 (router); 4 electrical misses at sign-off
     - 2.450
   * - 019 speed-grade attempt 2, 2P lead 1.45 ns
     - the same netlist
     - final
     - +0.516 (sign-off)
     - 0
     - +0.101 (sign-off)
     - 0
     - 0 (router)
     - 2.447
   * - 019 speed-grade attempt 3, reset and crossing bounds at 6.6 ns
     - 101,017 cells
     - final
     - +0.276 (sign-off)
     - 0
     - +0.103 (sign-off)
     - 0
     - 0 (router)
     - 2.461
   * - 019 speed-grade attempt 4, ECO setup repair to 0.4 ns (release 1.3)
     - the same netlist
     - final
     - +0.489 (sign-off)
     - 0
     - +0.103 (sign-off)
     - 0
     - 0 (router)
     - 2.464
   * - 020 clean sign-off of 1.3 (``make signoff``)
     - commit ``6ca3935``, 101,007 cells, 757 clock gates
     - final, GDS, hand-off, releases 1.0 to 1.2 rebuilt
     - +0.489 (sign-off)
     - 0
     - +0.103 (sign-off)
     - 0
     - 0 (router and the kit's deck)
     - 2.464
   * - 021 first layout of 1.4, global route attempts a1 to a22
     - 105,342 cells, 23,040 flip-flops
     - global route, then final for a18 and a22
     - +0.343 (sign-off, a22)
     - 0
     - +0.103 (sign-off, a22)
     - 35 at worst, 0 in a18 and a22
     - 0 (router)
     - 2.538
   * - 022 clean sign-off of 1.4 (``make signoff``), stopped in the extra DRC rules
     - commit ``fdcd8a3``, 105,342 cells, 836 clock gates
     - final, GDS, hand-off, releases 1.0 to 1.3 rebuilt
     - +0.343 (sign-off)
     - 0
     - +0.103 (sign-off)
     - 0
     - 0 (router; kit deck main rules and four of six extra sets)
     - 2.538
   * - 023 clean sign-off of 1.4 (``make signoff``), second run
     - commit ``ac41460``, 105,342 cells, 836 clock gates
     - final, GDS, hand-off, releases 1.0 to 1.3 rebuilt
     - +0.343 (sign-off)
     - 0
     - +0.103 (sign-off)
     - 0
     - 0 (router and the kit's deck with its extra rules)
     - 2.538
   * - 024 release 1.4 records: worst paths, a self-test miss at every
       macro, DRC run time (``--only`` groups, ``--only drc`` beside 1.3)
     - commit ``72da865`` (bench of ``d563829``), layout of ``ac41460``
     - final, the same routed DEF; release 1.3 rebuilt
     - +0.343 (sign-off)
     - 0
     - +0.103 (sign-off)
     - 0
     - 0 (kit deck with its extra rules, 80.5 min; 1.3 beside it 80.9 min)
     - 2.538
   * - 025 release 1.4 mends: CCSDS composite signs, packet choice,
       final router DRC in CI; clean ``make signoff``
     - commit ``417c19c`` (build of ``b160f6b``), 105,456 cells
     - final; SIGNOFF PASS, releases 1.0 to 1.3 rebuilt
     - +0.228 (sign-off)
     - 0
     - +0.095 (sign-off)
     - 0
     - 0 (router, both ECO reports; kit deck with its extra rules, 83.6 min)
     - 2.566
