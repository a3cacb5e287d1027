Release 1.4 records: worst paths, a self-test miss at every macro, DRC run time
==============================================================================

Release 1.4 stays commit ``ac41460`` (run 023). This run adds records and
bench work and changes no RTL, constraint or flow file. The machine had 15
cores and 47 GB and started with an empty ``build/``. On it,
``make THREADS=8`` rebuilt the release layout with routed DEF sha256
``61905712af7d5199...``, the same file as in runs 022 and 023, and
``make release-1.3`` rebuilt release 1.3 to its recorded hash
(``607277221c6416fa...``). Every figure below comes from those two
layouts, from 23:10 UTC on 23 December onwards.

Worst path of each mode and corner
----------------------------------

The sign-off command's timing group alone (``make signoff-timing``, that
is ``signoff run signoff/meerkat_trr.toml --only timing --out
build/signoff_timing``) passed ``slack`` with 42 of 42 items and gave
setup slack +0.34303 ns and hold slack +0.10263 ns, the figures of run 023.
``make worst-paths`` took the worst path of each mode, corner and side from
its ``setup.rpt`` and ``hold.rpt``. The check is ``gating setup`` at a clock
gate's enable and ``bound`` for the set_max_delay of the reset inputs
between the clocks.

.. code-block:: text

   mode  corner           side   check         slack   startpoint -> endpoint
   func  slow_1p08V_125C  setup  setup         +0.343  delay-line macro 2 (g_bank[2].u_macro) -> g_bank[2].captured[26]
   func  slow_1p08V_125C  hold   hold          +0.332  ring_in_valid -> u_ring_node.in_valid
   func  typ_1p20V_25C    setup  gating setup  +1.271  res_ready -> clockgate$_363 (enable)
   func  typ_1p20V_25C    hold   hold          +0.189  ring_in_data[1] -> u_ring_node.in_data[1]
   func  fast_1p32V_m40C  setup  gating setup  +1.634  res_ready -> clockgate$_363 (enable)
   func  fast_1p32V_m40C  hold   hold          +0.105  ring_in_valid -> u_ring_node.in_valid
   shift slow_1p08V_125C  setup  bound         +0.747  rst_n -> g_bank[3].captured[6] (6.6 ns bound)
   shift slow_1p08V_125C  hold   removal       +0.313  rst_n -> u_ring_node.u_core_reset_flag.stage1
   shift typ_1p20V_25C    setup  bound         +2.171  rst_n -> g_bank[3].captured[6] (6.6 ns bound)
   shift typ_1p20V_25C    hold   removal       +0.173  rst_n -> u_ring_node.u_core_reset_flag.stage1
   shift fast_1p32V_m40C  setup  bound         +2.887  rst_n -> u_ring_node.u_core_up_sync.stage1
   shift fast_1p32V_m40C  hold   removal       +0.103  rst_n -> u_ring_node.u_core_reset_flag.stage1

``g_bank[N]`` is ``u_canceller.u_delay_line.u_delay_ram.g_bank[N]``. The
same two targets on the rebuilt 1.3 layout, with the sign-off timing run in
that tree, give run 020's table again: +0.489 ns at slow from
``u_loop_filter.rate[0]`` to ``clockgate$_70``.

The four worst functional setup paths at slow
----------------------------------------------

``make worst-paths`` reads the same run's slow-corner parasitics and
Liberty in OpenROAD with ``constraints/func.sdc`` and lists the worst path
to each of the 500 worst endpoints of every path group. Its worst path
equals the sign-off command's (+0.343 ns on the same endpoint). Paths
whose start and end differ only in a bus bit count as one. Cell delay is
the drivers' delay, load included; wire delay is the wires' own RC.
Skew is the capture clock's arrival less the launch clock's; the launch
clock of a macro read is the macro's clock pin.

.. code-block:: text

   path  slack   cell   wire   launch clk  capture clk  skew    CRPR   alike  1.3 slack
   1     +0.343  6.922  0.000  1.365       2.542        +1.177  0.059  32     +0.682
   2     +0.351  6.916  0.000  1.364       2.542        +1.179  0.059  32     +0.677
   3     +0.419  4.791  0.121  2.925       2.538        -0.387  0.059  5      +1.714
   4     +0.436  6.920  0.000  1.388       2.605        +1.218  0.110  32     +0.589

(ns. The 1.3 slack is that of the same endpoint on the rebuilt 1.3 layout,
``WORST_PATHS_TO`` naming it.)

1. Read of delay-line macro 2: ``g_bank[2].u_macro/B_CLK`` to
   ``B_DOUT[26]`` to ``g_bank[2].captured[26]/D``, in the canceller's delay
   RAM. The macro's access time (6.922 ns with the 5% late derate) is the
   whole data path; the register sits by the pin. The macro's clock
   arrives at 1.365 ns, 1.177 ns ahead of the capture register's.
2. Read of delay-line macro 0 (``B_DOUT[25]``), alike: 1.364 ns.
3. The delay RAM's 8:1 read select: ``bank_q2[0]`` through the select's
   AND-OR gates to ``rd_data[24]/D``. Of the 4.791 ns of cell delay, the
   last ``sg13g2_nand4_1`` takes 2.024 ns, because it drives 101 fF of wire
   to ``rd_data[24]``, 371 um away (x 1,023 to 1,034 um, y 748 to 389 um),
   and the slope it leaves raises the register's setup time to 0.690 ns. The
   launch register's clock is 0.387 ns later than the capture register's.
4. Read of delay-line macro 1 (``B_DOUT[12]``): macro clock at 1.388 ns.

Why they moved from 1.3. All four paths exist in 1.3 with more slack.

- The macro reads (paths 1, 2, 4) lost 0.34, 0.33 and 0.15 ns. Their
  access time is within 13 ps of 1.3's, and the capture registers' clocks
  within 30 ps for macros 0 and 2 (126 ps later for macro 1, which gives
  some back). The difference is the macro's clock. In 1.3, the buffer of macro 2's clock
  (``sram_clock_buffer_4``) hangs on the net of ``clkbuf_0_clock_root``,
  the first level of the tree, and the pin sees the edge at 1.027 ns. In
  1.4 the same buffer hangs on ``clkbuf_2_1_0_clock_root``, one level lower,
  and drives four clock pins instead of two (``A_BIST_CLK`` and
  ``B_BIST_CLK`` join ``A_CLK`` and ``B_CLK``): 1.365 ns. Macros 0 and 2
  lost 0.34 ns of lead and macro 1 0.32 ns; macros 5 to 7 gained.
- The read select (path 3) lost 1.3 ns. In 1.3 its ``rd_data[24]``
  register sat 79 um from the select's last gate; in 1.4 the release
  placement put it 280 um further south, toward its readers, and the same
  ``nand4_1`` now drives 101 fF instead of 14 fF (2.02 ns against 0.69).
  Repair left the gate unsized because the path met timing.

What would be tried next if the margin were needed:

- Macro reads: hang the clock buffers of delay-line macros 0 to 2 on the
  first-level net again, as in 1.3, for their planned 1.45 ns lead. That
  gives about +0.3 ns to each read, and takes as much from the setup of
  those macros' inputs, whose worst is +0.783 ns at slow over all macros
  (``make port-timing``, run 023); their fast-corner hold gains it.
- Read select: an ECO that upsizes the last ``nand4`` and ``a22oi`` of the
  select (or buffers the 371 um wire), and, in a new placement, a region
  that keeps the ``rd_data`` registers by the select.

Read slack of each SRAM macro at slow
-------------------------------------

The worst path through each macro's data outputs (``make worst-paths``),
with the macro's clock pin arrival and the capture register's:

.. code-block:: text

   macro                    1.4 slack  macro clk  capture clk  lead   1.3 slack  1.3 lead
   delay line 0             +0.351     1.364      2.542        1.179  +0.670     1.492
   delay line 1             +0.436     1.388      2.605        1.218  +0.580     1.405
   delay line 2             +0.343     1.365      2.542        1.177  +0.670     1.492
   delay line 3             +0.672     1.115      2.629        1.514  +0.581     1.403
   delay line 4             +0.586     1.119      2.555        1.436  +0.679     1.511
   delay line 5             +0.862     0.853      2.592        1.739  +0.529     1.354
   delay line 6             +0.943     0.817      2.632        1.815  +0.717     1.587
   delay line 7             +0.852     0.851      2.585        1.734  +0.725     1.603
   accumulator bank 0       +0.599     1.905      2.494        0.589  +0.718     0.646
   accumulator bank 1       +0.608     1.877      2.481        0.604  +0.555     0.581

(ns; lead is the capture register's clock less the macro's, on the worst
path. The README's lead figure, 1.26 ns for macros 0 to 2, is measured
against the mean flip-flop by ``make sram-clock-leads``.) Delay-line macros
0 to 2 keep +0.351, +0.436 and +0.343 ns: positive, and the least of any
path in the block. The plan's budget (doc/plan.rst, SRAM clock leads)
needs 1.07 ns of lead for a zero-slack read at slow.

A self-test miss at every macro
-------------------------------

Commit ``d563829`` changes ``tb/mbist_runs.svh`` alone. Run
``test=short_symbols`` now makes misses at all ten macros:

.. code-block:: text

   test                     macro  element  background    bit  address  checked in
   injection test (before)  9      2        checkerboard  40   170      MACRO_FAIL, record (first)
                            8      3        checkerboard  63   60       MACRO_FAIL
                            6      5        all-zero      23   341      MACRO_FAIL, record (first by step)
                            0      1        checkerboard  12   400      MACRO_FAIL
                            2      2        checkerboard  11   450      MACRO_FAIL
                            7      4        checkerboard  31   511      MACRO_FAIL
                            5      4        checkerboard  0    300      MACRO_FAIL
   injection test (new)     3      3        checkerboard  26   300      MACRO_FAIL (0x3EF at the end)
                            1      5        checkerboard  7    500      MACRO_FAIL
   next test (new)          3      2        all-zero      20   10       MACRO_FAIL 0x008, record (first)
                            4      3        all-zero      9    300      MACRO_FAIL 0x018, record kept

The new misses cover both halves of the word (bits 7 and 9 in the left
half, 20 and 26 in the right) and both backgrounds. The injections that name
no read (macro 12, address 256 of a bank, macro 4 while not selected,
element 6, bit 32) stay. The next test is the one that already followed:
it now selects every macro with ``INJECT_EN`` set, where it selected the
banks without it, and it is still ended by the run's end.

The planted fault ``mbist_line3_miss_dropped``
(``tests/faults/mbist_line3_miss_dropped.patch``, in
``signoff/meerkat_trr.toml``) lets the compare of delay-line macro 3 never
check, so its misses reach neither ``MACRO_FAIL`` nor the record. With the
patch applied to the RTL, ``make bench BENCH_RUNS=short_symbols``:

.. code-block:: text

   bench of ac41460 (tb/mbist_runs.svh of that commit)  PASS short_symbols
   bench of d563829                                     BENCH FAIL: 5 errors in run short_symbols
     test with injected misses: MBIST_STATUS: got 0x3e70006, expected 0x3ef0006
     MBIST_STATUS after the miss at macro 3: read 0x00000001, expected 0x00080005
     MBIST_FAIL after the miss at macro 3: read 0x00000000, expected 0x800a1423
     MBIST_STATUS after the miss at macro 4: read 0x00100005, expected 0x00180005
     MBIST_FAIL after the later miss at macro 4: read 0x812c0934, expected 0x800a1423

With the fault, macro 4's miss takes the record (0x812c0934), so its
channel's failing bit reaches the record as well. Without the patch, all
twelve runs pass.

Sign-off of the bench
---------------------

Commit ``72da865`` (the bench of ``d563829`` and this run's scripts) was
cloned afresh. CI ran in the clone first (below), and its build has the
routed DEF sha256 ``61905712af7d5199...``, the release layout. On that
build, ``signoff run signoff/meerkat_trr.toml -j 8 --only
bench,gatesim,coverage,mutants,faults --out build/signoff_only`` ran from
00:24 to 00:39 UTC on 24 December:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 50 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  mutants      2 of 2 items passed, 546 s
   PASS  gatesim      24 of 24 items passed, 718 s
   PASS  faults       7 of 7 items passed, 144 s
   SIGNOFF PARTIAL meerkat_trr (not signed off): 5 passed; not run: lock, design, size, ...

Mutants: 29 of 30 caught over all modules (one other proved equivalent)
and 20 of 20 in control logic; survivor 27 is the half-chip wrap of the
code NCO, as in run 023. Faults: 7 of 7 caught, ``mbist_line3_miss_dropped``
by ``run/test=short_symbols`` with 5 errors. Coverage: lines 98.8%,
branches 96.8%. The twelve bench runs took 18.6 s of simulation
(``rtl_simulation_s``) against the plan's 40 s, with the two DRC runs
below beside it; a first run of the same groups on the working build
(00:00 UTC, more load beside it) gave the same counts and 17.1 s. Later
commits change documents and run records only.

CI
--

``.ci/run`` in the clean clone of ``72da865``, 00:10 to 00:24 UTC:
``ci: 29 passed, 0 failed`` (13.6 min at 8 threads). The three new steps
are ``bist-distances``, ``check-bist-distances-rejects`` and
``check-worst-paths-rejects``.

DRC run time
------------

Run 023's ``drc`` took 11,178 s (186 min) on release 1.4, with one extra
set running 2 h 35 min on one core; run 020's took 4,994 s (83 min) on
release 1.3, on an earlier machine. To compare the two layouts under the
same conditions, ``signoff run signoff/meerkat_trr.toml -j 8 --only drc``
ran on the release layout (``--out build/signoff_drc``) and, at the same
time, in the rebuilt 1.3 tree with that tree's configuration, from 23:16
UTC. Both passed (3 of 3 items): 4,831 s for 1.4 and 4,856 s for 1.3.
The one-minute load average over the two runs had a median of 8 and a
peak of 19 on the 15 cores (the bench groups and the timing runs above ran
beside them in the first 30 minutes).

What the deck's logs give. The sign-off command runs the deck as nine
sets, four at a time: the main tables (``back``, ``front``, ``wells``) and
six sets of extra rules (``extra0`` to ``extra5``), each on one core. The
main tables' logs stamp every rule. The extra sets' logs hold only the
set's start and total and a list of the rules without times, so they give
no timing per rule. ``make drc-log-times`` reads them:

.. code-block:: text

   set     1.4 s  1.3 s  rules                                    peak memory 1.4
   extra0  4,519  4,537  194 front-end rules (NW, Act, Gat, pSD,    6.5 GB
                         Cnt, CntB, resistors, pads, seal ring)
   extra4  2,064  2,102  LU.c, LU.c1 (latch-up)                  4.2 GB
   extra2  1,628  1,568  LU.d                                    2.3 GB
   extra3  1,546  1,515  LU.d1                                   3.3 GB
   extra5    910    884  93 metal rules (M1.c to M5.d, fill, slots) 4.4 GB
   extra1    722    704  LU.a                                    1.7 GB
   back      693    687  542 stamped; slowest M1.b 49 s            3.8 GB
   front     665    641  41 stamped; slowest GFil.d 78 s           4.9 GB
   wells     423    436  9 stamped                               2.0 GB

``extra0`` is the whole critical path: it starts 5 minutes into the check,
after the layout is held to the database, and the check ends with it. Every set of 1.4 is within 4% of 1.3's.

Shapes. ``make gds-shape-counts`` counts each layer's shapes, flat, in the
two release GDS files and in the GDS the deck reads (the sign-off's
``drc/checked.gds``, with the SRAM macros as black boxes). In the checked
GDS, for the layers the slow sets read:

.. code-block:: text

   layer          1.4         1.3         1.4/1.3   of 1.4: filler cells / standard cells / top
   Activ          1,371,656   1,359,764   1.009     538,689 / 832,967 / 0
   GatPoly          927,746     910,279   1.019     179,563 / 748,183 / 0
   Cont           9,859,148   9,717,922   1.015     2,084,508 / 7,774,640 / 0
   pSD              645,967     647,381   0.998     359,126 / 286,841 / 0
   NWell            309,982     311,049   0.997     179,563 / 130,419 / 0
   Metal1         1,968,765   1,927,982   1.021     359,126 / 1,130,024 / 479,615
   Metal2         1,582,274   1,530,106   1.034     top only
   Metal3 to 5    1,212,662   1,215,629   0.998     top only

The deck's own polygon counts agree (NWell 309,982 against 311,049;
Cont 1.5% more). 1.4 has 130,185 standard cells and 179,563 filler
cells, 1.3 126,115 and 184,640, on the same core. In the release GDS, with
the macros' contents, every layer is within 3.7% of 1.3's.

Cause, in two lines:

- Not the block's geometry: side by side on one machine, 1.4's deck took
  80.5 min and 1.3's 80.9 min, set for set within 4%, on shape counts
  within 3.7%; the column-gap rows, the 654 new flip-flops and the
  implant change nothing that the deck's time shows.
- The 186 min of run 023 came from that machine and its load. CI
  overlapped at most its first quarter hour, and the same sign-off on that
  machine also took 67 min for the release bars against 24.5 min for 1.3's
  (run 020); the records cannot split its machine speed from its load.

What the chip's DRC of this block can expect: the same deck takes about
81 minutes here at ``-j 8``, of which 75 minutes are the one-core set
``extra0``. More cores do not shorten it; a busy or slower machine
lengthens it, as run 023 did (about 2.3 times). A chip that runs the
extra rules flat over this block adds its share of ``extra0``'s time.

Fix. The analysis justifies no layout change: the geometry costs what
1.3's did. The one lever found in the block is its filler cells, which
give 39% of the checked Activ shapes and 21% of Cont; but 96,169 of the
179,563 fillers are already the widest (``sg13g2_fill_8``), so fewer,
wider fillers would save a few percent at most, and none was tried. For
the project's own runs: run the whole sign-off with nothing else beside
its DRC (expected: about 81 min here, against 186 min in run 023).
