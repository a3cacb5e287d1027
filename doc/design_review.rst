Design review
=============

The plan was reviewed against the requirements before any design work, by
readers who had no part in writing it and worked concrete cases through it.
A second reading of the plan added cases R1 to R5, the review of
release 1.1 cases P1 and P2, the review of the 150 MHz speed grade
(release 1.3) cases S1 to S5, the review of the memory self-test
(release 1.4) cases M1 to M5, the reading of release 1.4's records
case M6, and the check of its code, stream and CI gate cases M7 to M9.
Each row gives the
failing case as found, its severity, what was changed, and the test or run
that covers it. Runs named ``test=NAME`` are runs of the top-level bench
(``tb/meerkat_tb.sv``), and ``tb/unit/...`` are unit benches. The state of
each test is in the README's table of open items.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Replay at one sample per cycle never catches up after a step from
       ``L = 4,000`` to ``L = 100``, so the lag stays near 4,003 cycles and
       the descriptor queue overflows. A missing strobe lets the lag exceed
       the line's 4,096 samples.
     - high
     - Symbols are 16 to 4,080 samples, and the block ends one at 4,080.
       The lag rule cuts the tail of the older replay when the wait would
       exceed five cycles, and counts the skipped samples.
     - ``test=rate_step``: exact cleaned samples and latencies, skipped and
       long counts, header flags
   * - 2
     - The ring's toggle handshake loses step when one domain is reset
       alone: a repeated access after a core reset, an invented access at
       address 0 after a ring reset, or an access reported done that never
       ran.
     - high
     - Each side's reset state reaches the other through a synchronizer.
       An access caught by a core reset ends NOT_READY. On release each side
       loads its toggle from the other's synchronized copy.
     - ``test=core_reset``, ``test=ring_reset`` at both toggle parities with
       an access in the first cycle after release; ``tb/unit/ring_tb.sv``
   * - 3
     - A sign-line word is written only when complete, so a symbol of 20
       samples is replayed with signs from 4,096 samples earlier.
     - high
     - The read side takes signs from the assembly register when the word
       indices match. The shortest symbol is 16 samples.
     - ``test=short_symbols`` at ``L = 16`` with a sign that alternates
       every sample
   * - 4
     - ``sync_2ff`` and ``reset_sync`` were listed as kit wrappers, which
       the requirements do not allow.
     - high
     - Both are common RTL.
     - sky130 against IHP netlist comparison on ``test=workload``
   * - 5
     - The latency bounds and the one-cycle NCO step were only checked by
       RTL assertions, which vanish in netlists and under mutation.
     - medium
     - A cycle stamp in every capture word and tracking report.
     - ``test=short_symbols``, ``test=long_symbols``, ``test=rate_step``
       (latency), ``test=tracking`` (rate load and epoch) on RTL and both
       netlists
   * - 6
     - With ``LANES = 100`` the lanes without a phase in dwell 1 also stop
       their dump registers, so the chains stall.
     - medium
     - Separate clock gates for integrators and dump registers. A lane
       without a phase stops its integrators only.
     - ``tb/unit/lane_array_tb.sv`` at ``LANES`` of 52 and 100
   * - 7
     - With the swap at the last dump, the drain of that dump is still
       writing the old bank when its readout starts.
     - medium
     - The swap follows the end of the last dump's drain.
     - ``test=res_stall`` with one-dump dwells back to back
   * - 8
     - When the swap is held, the next dwell's dumps overwrite the finished
       bank or add one phase into another.
     - medium
     - While held, the phases and the dwell index stay, the dwell is
       extended, and the header gives the true dump count and ``held``.
     - ``test=res_stall`` with ``res_ready`` low across two dwell ends
   * - 9
     - The result stream had no framing, so a core reset in mid-packet puts
       a word-counting receiver out of step.
     - medium
     - ``res_type`` and ``res_last``. A core reset ends an open packet.
     - ``test=core_reset`` with a reset in mid-packet
   * - 10
     - The floorplan as first drawn left 229 um west of the delay line for
       0.39 mm2 of cells.
     - medium
     - An x budget per region, canceller front 360 um wide.
     - Trial placement and first route, density and picture (runs 002
       and 003)
   * - 11
     - The 2P read leaves 0.49 ns with a scan flop's setup, and the macro
       inputs need up to 1.07 ns of hold at the slow corner.
     - medium
     - Read data registered at the macro. SRAM clock pins about 0.7 ns
       ahead of the flip-flops, with a written reason. Channel rows kept for
       hold buffers.
     - Slow and fast corner timing of the memory paths after the clock
       tree: read path +0.95 ns, macro input hold +0.087 ns (run 006)
   * - 12
     - A trunk tapped along its length from the southwest corner spreads
       0.84 ns between the canceller and the far lanes.
     - medium
     - Trunk to a central point, then an H-tree of equal branches. Built
       and dropped for a root buffer at the pin with the tree builder
       below it, which keeps both limits (run 006).
     - ``make check-clock-tree``: 2.261 ns insertion, 0.297 ns skew at the
       slow corner
   * - 13
     - The size table left out the buffers that the fanout limit of 8
       forces, the broadcast registers and tie cells.
     - medium
     - Rows added. ``LANES`` is set from the first synthesis.
     - Cell count of the first synthesis (run 001)
   * - R1
     - The ranging clock makes up about 94% of T4B. With early and late
       half a chip either side of prompt, ``E^2 - L^2`` is zero for every
       timing error within half a chip, so the loop cannot lock.
     - high
     - Early and late a quarter chip either side of prompt, chosen from the
       half-chip taps by bit 31 of the NCO phase. The lanes keep half-chip
       taps.
     - ``tb/unit/chip_timing_loop_tb.sv`` pull-in from a fractional offset,
       also with the other five codes misaligned; ``test=tracking``
   * - R2
     - At 3 Msymbol/s the lengths run 42, 42, 41, and a catch-up rule that
       cuts any late replay drops one sample in 125 and moves the code
       against the data.
     - high
     - The lag rule lets a replay run up to five cycles late, which keeps
       within ``L + 10``, and cuts only beyond that. The NCO steps once per
       replayed sample. A cut is flagged in the dwell header.
     - ``test=rate_step``: no skip over the 42, 42, 41 section
   * - R3
     - The phase mux and the bank swap were decided at different times, so
       a dump could hold samples of two phases or add one phase into
       another.
     - medium
     - Both are decided at a dwell's last dump, together with the dwell
       index. Without a finished readout all three are held.
     - ``test=res_stall``, ``test=full_search``
   * - R4
     - A core reset shorter than a ring clock cycle is never sampled by the
       ring side, and the acknowledge loaded on release makes a lost write
       look successful.
     - high
     - The core reset sets a flag in the ring domain asynchronously, held
       until the ring side has seen it. After an acknowledge the ring side
       checks the flag one ring cycle later before answering OK.
     - ``test=core_reset`` with a 30 ns reset during a pending access;
       ``tb/unit/ring_tb.sv``
   * - R5
     - At ``L = 4,080`` the writer is one lap later at the same word index,
       so the sign-line bypass hands out signs not yet received.
     - high
     - Both pointers carry a wrap bit, and the bypass needs the word index
       and the wrap bit to match.
     - ``test=long_symbols`` with a subcarrier period of 37 samples
   * - P1
     - In shift mode the resets were bounded only by an 8 ns
       ``set_max_delay`` with hold cut, so recovery and removal went
       unchecked at the flip-flops that test mode joins straight to
       ``rst_n`` and ``ring_rst_n``, and the hand-off SDC check accepted
       the ring's core-up synchronizer by name.
     - medium
     - Shift mode gives both resets input delays of 0 to 2 ns on the shift
       clocks, ``rst_n`` on ``clk`` and ``ring_clk`` because it clears the
       ring's core-up flag. The layout mode takes the same at its periods.
       The hand-off check names no endpoint.
     - sign-off ``slack`` (recovery and removal items in shift mode),
       ``make check-handoff-rejects`` (a shift SDC without reset delays)
   * - P2
     - The picture of the 1.1 ECO's nets had no die outline or scale.
     - low
     - The layout and placement pictures draw the die outline, its size
       and a scale bar. The ECO picture stays as it was in release 1.1.
     - ``runs/layout.png``, ``doc/floorplan_units.png``
   * - S1
     - Arrival to cleaned output is already ``L + 5 + w`` with ``w`` up to
       5, exactly ``L + 10``, and the locked bench checks every capture's
       cycle stamp and a cleaned sample one cycle before each epoch, so a
       pipeline stage on the canceller or delay-line path fails every
       capture.
     - high
     - No stage is added. Release 1.3 changes no RTL file: every path
       closed by synthesis and repair at 6.6 ns and by the SRAM clock
       lead, so the cycle behaviour at every port is release 1.2's.
     - sign-off ``bench`` (twelve runs on RTL and netlists at 6.6 ns),
       ``make equiv`` and ``make equiv-1.2`` (the 1.3 netlist against
       the 1.2 RTL, every register matched)
   * - S2
     - A longer macro clock lead alone cannot close the delay line: the
       read side needs about 0.9 ns at 6.6 ns and the address side, 1.4 ns
       at 8.0 ns, keeps about 0.
     - high
     - The chain was timed link by link on the 1.2 layout before any
       change (read -0.325 ns, address +0.418 ns at 6.6 ns). The lead of
       each macro class is derived from its Liberty
       (``scripts/macro_budget.py``, doc/plan.rst): 1.45 ns for the 2P
       macros and 0.9 ns for the 1P. Repair at 6.6 ns shortened the
       address paths, which keep 0.51 ns at the larger lead, and the read
       keeps 0.53 ns.
     - runs 018 and 019; sign-off ``slack`` at slow and fast
   * - S3
     - The locked bench's ``drop_clear`` run needs the 50 ns ring clock
       and the core clock to meet at one phase within 64 ring cycles; at
       6.666 ns they never do.
     - high
     - The grade is signed off at 6.6 ns (150 MHz with a 1% guard band),
       in the SDC, in ``design.json`` and in the ``period_ns`` goal.
     - sign-off ``bench`` (``+test=drop_clear`` at 6.6 ns), sign-off
       ``goals``
   * - S4
     - VDD's four TopMetal1 segments between the delay-line columns are
       drawn from the macros' places, so moving a delay-line macro breaks
       the frozen TopMetal1 layer and pins.
     - medium
     - No macro moved: the floorplan is release 1.2's. The accumulator
       banks stayed too, since their read closed by the lead alone.
     - sign-off ``frozen`` on the power grid stage's DEF and on the final
       layout, against the rebuilt 1.2 DEF
   * - S5
     - With the period goal open, ``--release`` ends in FAIL, not OPEN,
       and a power goal in mW is weaker at a slower fall-back period.
     - medium
     - The power goal is energy per cycle, ``power_mw * period_ns`` at
       most 800 pJ (release 1.2 spends 730 pJ).
     - sign-off ``goals``
   * - M1
     - With ``*_BIST_EN`` high a macro runs from its BIST clock, but the
       clock tree moved only ``A_CLK`` and ``B_CLK`` onto the early SRAM
       net. The BIST clocks would arrive with the flip-flops, 1.45 ns
       later, so every delay-line read in a test would miss its capture
       register by about 1 ns at the slow corner. The Liberty times the
       read data from ``A_CLK`` and ``B_CLK`` only, so no report would
       show it, and the bench runs without delays.
     - high
     - The clock-tree stage takes every macro clock pin (``A_CLK``,
       ``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``) out of the tree and puts
       all of a macro's pins on its own early net. A flow check holds
       that in CI.
     - ``make check-macro-clocks`` on the clock-tree checkpoint and the
       final layout, ``make check-macro-clocks-rejects``
       (``tests/cases/split_macro_clock``), lead per macro and pin in the
       stage report and the run record
   * - M2
     - A start was refused on ``ACQ_EN`` alone. With two dumps a dwell,
       clearing ``ACQ_EN`` 100 samples into the second dump and starting
       at once was accepted while the dump stayed open. The dump would
       then drain into the test pattern by read-add-write, and the dwell
       packet would leave wrong with no flag. ``TRACK_EN`` has the same gap until
       the next early/late dump.
     - high
     - A start is taken only when ``ACQ_EN``, ``TRACK_EN`` and
       ``CAPTURE_EN`` are clear and taken, with no dump open or stop
       pending, no drain, no readout and no test running.
     - ``test=full_search``: starts refused with ``SELECT`` 0, with each
       enable set, right after ``ACQ_EN`` was cleared in mid-dump, after
       ``TRACK_EN`` was cleared but not yet taken, and while a dwell packet
       is read out, each then accepted once its state has passed;
       ``test=short_symbols``: a start while a test runs
   * - M3
     - The datasheets allow no read or write in the cycle before or after
       a change of ``*_BIST_EN``. An operation a cycle from the start puts
       the first write right after ``BIST_EN`` rises, a sample still in the
       canceller's input register is written just before it, and a sample
       in the first cycle after the test just after it falls. Neither the
       Liberty nor the macro model checks the rule.
     - medium
     - One idle cycle on each side of every ``*_BIST_EN`` change. The
       canceller stops writing and reading before it rises, and takes
       samples again, with ``DONE`` set and ``CONTROL`` handed back, one
       idle cycle after it falls. The wrapper assertion
       ``bist_enable_change_idle`` holds the rule.
     - The assertion in both IHP wrappers, in every RTL run of the bench;
       ``test=drop``: samples at the edges of a test (stamps
       ``FIRST - 2``, ``FIRST - 1``, ``LAST + 6``, ``LAST + 7``) and a
       register read in the first cycle after it
   * - M4
     - Holding the test engine in reset in test mode keeps its flip-flops
       at 0 while shifting, so the scan shift simulation loses its markers
       on many of chains 0 to 14. Taking them off the chains breaks full
       scan.
     - medium
     - The engine keeps the ordinary core reset and is scanned. Test mode
       forces only ``*_BIST_EN`` and ``*_BIST_MEN`` low in the wrappers.
     - ``make check-scan-shift`` through all 16 chains
   * - M5
     - Injecting a whole inverted word always gives the first miss at
       element 1, background 0, bit 0, so those fields of ``MBIST_FAIL``
       never take another value, and a record stuck at them passes.
     - medium
     - ``MBIST_INJECT`` names the macro, word address, bit, element and
       background of one inverted bit of the expected word.
     - ``test=short_symbols``: single injections at delay-line macros and
       banks, elements 1 to 5, both backgrounds and bits 0 to 63, with
       every field of ``MBIST_STATUS`` and ``MBIST_FAIL`` checked, and
       injections that name no read
   * - M6
     - The top-level bench made self-test misses at seven macros only.
       Delay-line macros 1, 3 and 4 got injections that name no read, so a
       broken miss path at one of them (its compare, its ``MACRO_FAIL``
       bit, or its channel's failing bit to the record) passed every
       top-level run, and the sign-off mutant run reads that bench alone.
     - medium
     - Bench only (commit ``d563829``): the injection test adds misses at
       delay-line macros 3 (bit 26) and 1 (bit 7) in the checkerboard
       background and expects ``MACRO_FAIL`` 0x3EF. The next test, started
       with injection, misses at macro 3 (bit 20) in the all-zero
       background, which takes the record, and later by step at macro 4
       (bit 9), which only sets its flag. The injections that name no read
       stay.
     - ``test=short_symbols``; the planted fault
       ``mbist_line3_miss_dropped`` (macro 3's compare never checks) in
       ``signoff/meerkat_trr.toml``, caught by the bench of ``d563829``
       with 5 errors and passed by the bench of ``ac41460``
       (runs/024-release-1.4-records.rst)
   * - M7
     - The composite code added all six component codes. With T4B, report
       stamp 726 of a tracking run on a CCSDS composite gave a
       discriminator of 1,501,161 against 2,411,146, and over a period the
       composite agreed with the recommendation's at 0.872 (T4B) and 0.245
       (T2B).
     - high
     - C3, C4 and C6 count inverted in ``rtl/pn_generator.sv``, in the
       reference model and in doc/interface.rst (commit ``c71830c``)
     - the locked bench's tracking, workload, full_search, res_stall and
       ring runs; the model test of each code's correlation sign
       (runs/025-release-1.4-mends.rst)
   * - M8
     - With ``res_ready`` low on a report's last word, the arbiter put the
       first word of a dwell packet into its skid register, so the dwell
       packet left ahead of capture words and a report that came due in
       the stall (LANES 114: capture word of stamp 1700 sent at 2258).
     - medium
     - A report or dwell packet starts only when the stream is free
       (commit ``02f2070``)
     - ``tb/unit/result_arbiter_tb.sv`` (``make unit-result-arbiter``) and
       its rejects case ``early_packet_choice``
   * - M9
     - CI's router DRC gate read the report written before the fillers
       were placed again, so a violation made by the refill passed CI.
     - medium
     - ``check-route`` reads the final check's report as well (commit
       ``bbc8d6f``)
     - ``make check-route-rejects`` with
       ``tests/cases/route_final_check_violation``
