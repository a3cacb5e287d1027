# MEERKAT-TRR

MEERKAT-TRR is the telemetry-ranging PN receiver of the ground-station
baseband chip, one per downlink chain. It takes carrier-locked complex
samples at 150 MHz, cancels the telemetry subcarrier with a decision-directed
replica, tracks the CCSDS composite ranging code with a chip-timing loop,
and searches all 154 half-chip phases of the six component codes with 114
correlator lanes. It is one flat block on IHP SG13G2 with ten SRAM macros,
and the same RTL also synthesizes on sky130 as a reference netlist.

![Routed layout](runs/layout.png)

## Release

| Release | 1.4 (current) | 1.3 | 1.2 | 1.1 | 1.0 |
|---|---|---|---|---|---|
| Change | Memory self-test of the ten SRAM macros (March C-, all-zero and checkerboard backgrounds), started and read through the register ring at 0x30 to 0x34, with `STATUS.MBIST_DROP` and `BUILD` version 3; the composite code with the CCSDS signs (C3, C4 and C6 inverted); a report or dwell packet starts only when the result stream is free; 1.3's pins, outline and TopMetal1 straps unchanged ([runs/021](runs/021-first-layout-1.4.rst), [runs/025](runs/025-release-1.4-mends.rst)) | The 150 MHz speed grade: core clock signed off at 6.6 ns, with 1.2's function, registers, pins and outline and no RTL change ([runs/018](runs/018-speed-grade-analysis.rst), [runs/019](runs/019-speed-grade-attempts.rst)) | Power recovery on all layers: synthesis clock gates, dump registers fed only in their dump cycle, a clock tree planned for power | `STATUS.DROP` (bit 0) and `BUILD` version 2, as a metal-only ECO on the spare cells of 1.0 | first release |
| Core clock | 6.6 ns (150 MHz) | 6.6 ns (150 MHz); also runs at 8.0 ns | 8.0 ns | 8.0 ns | 8.0 ns |
| Commit | `417c19c` (RTL, constraints and flow of `b160f6b`, with the record of its figures; later commits change documents and run records only). It replaces the build of `ac41460`, whose composite code and packet choice were wrong (runs 022 to 024 are of that build) | `6ca3935` | `38ad110` | `a41de3e` | `0e48d8e` |
| Clean sign-off | `make signoff` from a fresh clone of `417c19c`: `SIGNOFF PASS meerkat_trr: 32 passed; not applicable: rebuilt, levels`, with every own check passed, 103 min ([runs/025](runs/025-release-1.4-mends.rst)) | `SIGNOFF PASS meerkat_trr: 32 passed` ([runs/020](runs/020-clean-signoff-1.3.rst)) | `SIGNOFF PASS meerkat_trr: 32 passed` ([runs/017](runs/017-clean-signoff-1.2.rst)) | `SIGNOFF PASS meerkat_trr_eco1: 32 passed` ([runs/014](runs/014-clean-signoff-1.1.rst)) | `SIGNOFF PASS meerkat_trr: 30 passed` ([runs/011](runs/011-clean-signoff.rst)) |
| Release bars | `make signoff-release` on the clean build of run 025 (commit `417c19c`), 35.7 min: `SIGNOFF PASS meerkat_trr: 32 passed; not applicable: rebuilt, levels` | `SIGNOFF PASS`, 24.5 min (run 020) | `SIGNOFF PASS`, 25 min (run 017) | `SIGNOFF PASS`, 23 min (run 014) | `SIGNOFF PASS`, 31.5 min ([runs/012](runs/012-release.rst)) |
| Workload power, typical corner | 109.8 mW, 724.8 pJ a cycle (goal at most 800 pJ) | 109.5 mW, 722.8 pJ a cycle | 91.3 mW, 730 pJ | 129.5 mW | 129.5 mW |
| Rebuilt from its commit | `make signoff` builds it | `make release-1.3`: routed DEF sha256 `607277221c6416fa...` as recorded | `make release-1.2`: `ddbb2715c991fba2...` | `make release-1.1`: `b08ceea3a63e29c7...` | `make release-1.0`: `7d2daee600920c52...` |
| Hand-off views | `make handoff` into `build/handoff/` (MANIFEST names release 1.4) | that commit's own `make handoff` in `build/release_1.3/src` | the same in `build/release_1.2/src` | the same in `build/release_1.1/src` | the same in `build/release_1.0/src` |
| Open | No `signoff/pending` row is open. The weaknesses below stay open | | | | |

The hand-off folder holds the GDS, LEF, Liberty at slow, typical and fast
(functional mode), the netlist with and without supply pins, SPEF, an SDC
for each mode (`func` at 6.6 ns, `shift`) read back with `check_setup`,
the model comparison, the sky130 reference netlist with its summary, and a
`MANIFEST` with the release, the commit and each file's sha256. See
[doc/integration.rst](doc/integration.rst) for what changed for the chip
and for the test program of the memory self-test.

Release 1.4's figures below come from run 025: the clean sign-off of
`417c19c` and the working build and CI clone of `b160f6b`, which made
the same routed DEF (sha256 `4790211c6eff656b...`).

### Earlier releases

Releases 1.0 to 1.3 are rebuilt from their own commits. Each
`make release-1.x` exports its commit into `build/release_1.x/src`, runs
that tree's own make (`pnr-final` for 1.0, 1.2 and 1.3, `eco-final` for 1.1,
which builds the 1.0 layout there and then the metal-only ECO) and
compares the sha256 of its routed DEF with the recorded value.
`make releases` runs all four, and `make signoff` runs it first, since
the 1.4 configuration's `frozen` check compares against the rebuilt 1.3
layout. Each prints a line such as
`release 1.3: routed DEF sha256 607277221c6416fa... as recorded`, and a different
DEF stops make with both hashes. A tree is exported again, with an empty
build folder, whenever its files differ from the commit. The DEF hashes
hold at `THREADS=8`, the count they were recorded at.

`make release-1.0-signoff` and `make release-1.1-signoff` build that
tree's sign-off inputs and run its own configuration there, and
`make release-1.2-signoff` and `make release-1.3-signoff` run that tree's
whole `make signoff`, about 1.5 hours each. None of them was run for
release 1.4. The lock check
compares nothing in such a tree and reports not applicable, because the
sign-off command looks for the locked files relative to the project root.
Each release passed the lock check when it was signed off (runs 011, 014,
017 and 020).

## Targets and results

Release 1.4's figures come from run 025 (the clean sign-off of `417c19c`,
RTL, constraints and flow of `b160f6b`); 1.3's from run 020 (commit
`6ca3935`). Port and
crossing slacks are from `make port-timing` (the PDK's Liberty), the rest
from the sign-off command.

| Target (requirements) | Limit | 1.3 | 1.4 | From |
|---|---|---|---|---|
| Core clock period (goal) | at most 6.6 ns (150 MHz, 1% guard band) | 6.6 ns | 6.6 ns | sign-off `goals` |
| Setup, func, slow / typical / fast | slack >= 0 | +0.489 / +1.298 / +1.642 ns | +0.228 / +0.997 / +1.437 ns | sign-off `slack` |
| Setup, shift, slow / typical / fast | slack >= 0 | +0.786 / +2.065 / +2.810 ns | +0.414 / +1.835 / +2.660 ns (the resets' cross-clock bound) | sign-off `slack` |
| Hold, func and shift, slow / typical / fast | slack >= 0 | +0.347 / +0.191 / +0.103 ns | +0.339 / +0.187 / +0.095 ns | sign-off `slack` |
| Samples and strobe in | 3.0 ns after the mean clock | setup +1.703 / hold +0.458 ns slow, +2.670 / +0.140 ns fast | setup +1.237 / hold +0.825 ns slow, +2.531 / +0.201 ns fast | `make port-timing` |
| `res_ready` in | 4.0 ns | +0.650 / +0.421 slow, +1.600 / +0.140 fast | +0.129 / +0.694 slow, +1.440 / +0.204 fast (`res_ready` now reaches the accumulator's readout and clock-gate enables in its cycle) | `make port-timing` |
| Results out | 4.0 ns | +0.961 / +0.720 slow, +1.809 / +0.264 fast | +0.938 / +0.713 slow, +1.740 / +0.303 fast | `make port-timing` |
| Ring in and out | 20 ns | in +29.010 / +0.330, out +29.141 / +0.410 slow; holds +0.103 and +0.140 fast | in +29.018 / +0.322, out +29.206 / +0.404 slow; holds +0.102 and +0.136 fast | `make port-timing` |
| Scan in and out (shift, 40 ns) | 10 ns | in +28.227 / +0.148, out +27.812 / +0.238 (worst of both corners) | in +27.653 / +0.139, out +28.070 / +0.219 (worst of both corners) | `make port-timing` |
| SRAM inputs, functional pins (func) | slack >= 0 | | setup +0.433 / hold +0.562 ns slow, +3.821 / +0.216 ns fast | `make port-timing` |
| SRAM BIST inputs (func) | slack >= 0 | tied | setup +1.065 / hold +0.363 ns slow, +4.176 / +0.134 ns fast; every driven BIST pin timed but `*_BIST_EN`, which has no Liberty arc | `make port-timing` |
| Crossings `clk` / `ring_clk` (func) | 6.6 ns bound | slack +5.481 ns slow | slack +5.424 ns slow | `make port-timing`, sign-off `crossings` |
| Timing exceptions | each with a written reason, none added or widened | 8, over 44,822 endpoints | the same 8, over 46,130 endpoints (the reset inputs' bound and hold exclusion reach the 654 new flip-flops' resets) | sign-off `exceptions`, `record` |
| Clock skew over flip-flops | at most 0.6 ns | 0.316 slow, 0.227 typical, 0.174 fast | 0.313 slow, 0.226 typical, 0.178 fast | `make check-clock-tree` |
| Insertion delay | at most 3.0 ns | 2.590 slow, 1.728 typical, 1.233 fast | 2.956 slow, 1.956 typical, 1.372 fast | `make check-clock-tree` |
| SRAM clock lead ahead of the mean flop, every clock pin | read and input budgets (doc/plan.rst) | 2P 1.47 to 1.74 ns and 1P 0.73 ns slow; 2P 0.67 to 0.79 ns and 1P 0.28 ns fast | 2P 1.28 to 1.37 ns (delay-line macros 0 to 4) and 1.80 to 1.81 ns (5 to 7), 1P 0.81 and 0.87 ns slow; 2P 0.52 to 0.75 ns and 1P 0.36 to 0.38 ns fast; the four clock pins of each macro on one net, within 1 ps | `make check-macro-clocks`, `make sram-clock-leads` |
| Energy a cycle, workload, typical corner (goal) | at most 800 pJ | 722.8 pJ (109.5 mW x 6.6 ns) | 724.8 pJ (109.8 mW x 6.6 ns) | sign-off `power`, `goals` |
| Power by class: clock tree and gates, registers, logic, SRAMs | | 30.4, 53.3, 21.3, 4.5 mW | 30.1, 53.7, 21.6, 4.5 mW | sign-off `power` |
| Memory self-test power, all ten macros active (estimate) | | | 184 mW for the first 5,130 cycles, 162 mW after, at 150 MHz typical (datasheet figures for the macros, the 1.3 workload for the rest; doc/plan.rst) | estimate |
| Outline, pins, pin order, TopMetal1 and above | as 1.3 | 2,981.76 x 1,995.84 um | unchanged | sign-off `frozen` (against the rebuilt 1.3 layout) |
| Static IR drop per rail | 2.5% | 0.15% (1.86 mV) | 0.08% (0.95 mV, VSS; VDD 0.87 mV) on the workload, half of the 1.87 mV of the build of `ac41460` on the same grid (cause not looked into); about 0.26% (3.1 mV) estimated for the self-test, scaled by its power | sign-off `ir` |
| Size | about 105,000 cells | 101,007 synthesized, 126,115 placed | 105,456 synthesized (23,040 flip-flops), 133,513 placed | synthesis report, sign-off `size`, `placement` |
| Utilization | 62% planned | 66.0% routed | 67.7% routed | `make check-floorplan`, sign-off `placement` |
| Sustained workload (goal) | one sample per cycle | 100% at 6.6 ns | 100% at 6.6 ns | sign-off `bench`, `goals` |
| Latency, arrival to cleaned output | at most L + 10 cycles | L + 5 + w, w from 0 to 5 | the same | bench, every capture run |
| Function and registers | doc/interface.rst | no RTL change | the locked bench of 1.4 (CCSDS composite signs) passes all twelve runs; the result stream's packet choice by `make unit-result-arbiter`; netlist proved equal to the RTL (`make equiv`) | bench, equivalence checker |
| Memory self-test run time | | | 10,250 cycles for all ten macros, 5,130 for the banks alone (68.3 us and 34.2 us at 150 MHz) | bench `short_symbols`, from `MBIST_STAMP` |
| sky130 netlist against IHP netlist | identical cycle for cycle | 45,949 core cycles, 0 mismatches | 109,745 core cycles with a self-test pass and an injected miss, 0 mismatches | `make checks` |
| DRC, kit deck, no waiver | 0 violations | 0 (main and extra rules, 86 min; 80.9 min in run 024) | 0 in the main and extra rules (run 025, 83.6 min) | sign-off `drc` |
| LVS | every pin and port on its net | passed, 11 of 11 items | passed, 11 of 11 items | sign-off `lvs` |

## What is closed and what is open

Closed on release 1.4 (run 025): the composite code takes the CCSDS
signs, a report or dwell packet starts only when the result stream is
free, and CI's router DRC gate reads the check of the finished layout.
`make signoff THREADS=8` from a fresh clone of `417c19c` with an empty
build, beside the locked files, ended
`SIGNOFF PASS meerkat_trr: 32 passed; not applicable: rebuilt, levels`
in 103 min (the sign-off command 86 min, its DRC deck 83.6 min of that). It rebuilt
releases 1.0 to 1.3 to their hashes, and every own check passed (clock
tree at three corners, floorplan, router DRC after routing and of the
finished layout and routed slack, the macro clock pins on one early net,
scan shift through 16 chains, four-state reset on RTL and netlist, sky130
against IHP netlists over 109,745 core cycles with a self-test pass and an
injected miss, port timing, and `make equiv`, which proved the routed
netlist equal to the RTL). The routed DEF (sha256 `4790211c6eff656b...`)
is the same file as in the working build and in CI on a clean clone of
`b160f6b`, which ended `ci: 29 passed, 0 failed` in 13.5 min.

The build of `ac41460` (runs 022 to 024) is replaced. Its worst paths and
DRC run time, recorded in [runs/024](runs/024-release-1.4-records.rst),
are of that layout. The bench work of run 024 (a self-test miss at each of
the ten macros, the planted fault `mbist_line3_miss_dropped`) carries
over unchanged. In the clean sign-off the bench passed 16 of 16 items
(13.6 s of simulation), coverage lines 98.8% and branches 96.8%, mutants
29 of 30 and 20 of 20 (survivor 26, the half-chip wrap below), gatesim 24
of 24 and faults 7 of 7.

The doc/interface.rst statements on the output registers, the release it
describes, the lag rule with gaps, NOT_READY around a core reset,
`DWELL`, `ACQ_EN` within one dump, `STATUS.DROP` and extension,
`MBIST_INJECT`'s out-of-range values, RC counters and the dump stamp are
corrected (commit `89ff890`). No RTL or test changed for them.

The release bars (`make signoff-release`) on the same clean build ended
`SIGNOFF PASS meerkat_trr: 32 passed; not applicable: rebuilt, levels` in
35.7 min. CI on a clean clone of `32fbdc6` (the run record) ended
`ci: 29 passed, 0 failed` in 15 min with the same routed DEF.

The floorplan and clock-tree checks run in the router; the port-timing
measurement stays in OpenROAD, whose figures sign-off shares
([tools/README.rst](tools/README.rst)).

Open, as weaknesses rather than failures (carried over from 1.3 unless
marked as new in 1.4):

- New in 1.4: the top-level bench sees the injected inversion at a bit
  only where it injects one. Since `d563829` it makes 11 misses at all ten
  macros (bits 0 to 63, both halves and backgrounds), but a macro's second
  miss in a test changes no register, so one bit a macro and test is
  observed. The same fault as mutant 20 at a bit without an injection
  would be seen by the compare unit bench alone (`make unit`), which the
  sign-off mutant run does not read. Only the misses that come first by
  step (bank 9 and delay-line macros 6 and 3 here, bank 9 in the drop run)
  are checked through the record. Survivor 26 of run 025's draw is the
  half-chip wrap below.
- New in 1.4: the twelve bench runs took 13.6 s of simulation in run 025's
  bench check (36.7 s in run 023 with CI beside it on an earlier
  machine), against the plan's 40 s.
- New in 1.4: the worst functional setup path at slow is the read enable
  of delay-line macro 7 (+0.228 ns), whose clock leads its launch register
  by 2.18 ns because the macro hangs on the root net's trunk. Next come
  `res_ready` to clock-gate enables and the accumulator's readout
  (+0.257 to +0.262 ns): since the packet-choice mend, `res_ready` decides
  in its own cycle whether a report or dwell packet starts. Every macro
  read keeps at least +0.286 ns (run 025).
- New in 1.4: the insertion delay keeps 44 ps to its 3.0 ns limit at the
  slow corner (2.956 ns). The level below the root net has room for five
  2P macros' clock buffers, and the other three load the root net's trunk,
  which delays every flip-flop by about 0.33 ns against the build of
  `ac41460` (run 025).
- New in 1.4: the kit's DRC deck takes 81 to 84 min on this block (83.6
  min in run 025), 75 of them in one single-core set of extra rules
  (`extra0`, 194 front-end rules), whose log gives no time per rule; run
  023 took 186 min on a busier or slower machine. More cores do not
  shorten it. No layout fix is justified: the fillers, mostly
  `sg13g2_fill_8` already, give 39% of the checked Activ shapes and could
  save a few percent at most (run 024).
- The sign-off mutant run, which reads the top-level bench alone, listed
  three survivors in 1.3: the delay RAM's clock-gate test enable and the
  wrap of the half-chip count are caught by unit benches in CI
  (`make unit`), and a missing reset on the accumulator's
  read-modify-write pipeline leaves one stale word that is rewritten
  before it can be read. See runs/005-mutants.rst.
- The clock gates that synthesis infers are proved as enables by the
  equivalence checker and exercised in shift by the scan check, and no
  bench run sees a gate that stays open. The dump registers' input gating
  is now checked by the lane unit bench, which sees every lane's dump
  register inputs held at zero behind its shut gate and fails on a lane
  without the gating (`make unit-lane-array-rejects`).
- The workload power comes from a simulation without cell delays, so glitch
  power is left out, in 1.2's figure as in 1.3's.
- The synthesis mode (`constraints/synth.sdc`) times `test_mode`, `scan_en`
  and `rst_n` on `clk`, which no other mode does: synthesis gates no
  register whose clear an untimed input reaches. Layout and sign-off time
  the block in the real modes.
- Shift mode gives `rst_n` and `ring_rst_n` a budget of 2 ns after the shift
  clock, a fifth of the scan pins', since each of `rst_n`'s delays also
  meets the 6.6 ns bound between the clocks, where 1.3 keeps 0.79 ns at the
  slow corner. The chip must drive the resets that closely in test.
- The 2P macros' clock buffers hang on the root buffer's net and the level
  below it, so their clock runs on the trunk from the southwest corner.
  The lead each macro gets depends on the tree net nearest its target, and
  spreads from 1.28 to 1.81 ns at the slow corner against the 1.45 ns
  planned.
- Release 1.4 drops the proof of its netlist against the previous
  release's RTL (1.3 had `make equiv-1.2`, and `make equiv-1.1` had
  stopped ending in time). It cannot pass, because `BUILD` reads version 3
  and addresses 0x30 to 0x34 answer with the self-test's registers where
  1.3 answers BAD_ADDRESS, and 1.4 also changes the composite code and the
  packet choice. The locked bench stands for the function
  ([tools/README.rst](tools/README.rst)).
- New in 1.4: `*_BIST_EN` has no timing arc in the macros' Liberty, so no
  timer checks it. The design changes it only with an idle cycle on each
  side, which a wrapper assertion holds in RTL simulation (not in netlist
  simulation, where it is compiled out).
- New in 1.4: the self-test's power and its IR drop are estimates from the
  datasheets and the workload analysis, not from a simulated test.
- The rule that an event wins over a clear in the same cycle is tested for
  bits 1 to 5 in the ring unit bench only. For `DROP` the bench
  (`test=drop_clear`) lines the two up by calibrating idle cycles, and
  assumes that the flag's event falls in the cycle in which the dump ends.
- The sign-off `rtl` check leaves 12 of 70,292 points (squarer bits
  `middle[7..12]` of the power discriminator) to 20,000 random cycles. The
  equivalence checker's own proof covers them through the outputs and SRAM
  pins they reach rather than register by register, and two faults planted
  in that cone ended undecided rather than with a counterexample
  ([tools/README.rst](tools/README.rst)).
- The reference model holds no registers or dwell sequencing, so `DROP` is
  checked by the bench alone.
- The CCSDS component code tables are typed from the recommendation and
  checked for balance and two-valued autocorrelation, not against a
  published sequence file.
- The DRC deck did not check metal density, and the block carries no
  metal fill: the chip's fill and density check must cover it.
- The flow times with the PDK's cell Liberty and the sign-off command with
  the open flow's platform copy, which differ slightly.
- The hand-off SDCs count port budgets from a register clock pin inside
  the block (`-reference_pin`), as the block's own constraints do.
- The accumulator banks' read-data registers sit up to 1.15 mm from the
  bank pins. The read meets timing with the 1P lead (+0.556 ns at the slow
  corner), so the banks and their registers were not moved.
- The lock check in the exported trees of releases 1.0 to 1.3 reports not
  applicable (see Earlier releases).

## Building

Every result is rebuilt from this checkout and the installed tools:

| Command | What it does |
|---|---|
| `make synth` | IHP synthesis, `build/synth/meerkat_trr.v` |
| `make sky130` | sky130 reference synthesis, synthesis only |
| `make pnr-place` | floorplan, scan swap, power grid, placement, scan stitch |
| `make pnr-final` | clock tree, routing, repair, fill and GDS |
| `make handoff` | the hand-off folder `build/handoff/` with its manifest |
| `make releases` | releases 1.0 to 1.3 rebuilt from their commits, each routed DEF against its recorded hash |
| `make bench` | the top-level testbench, all twelve runs |
| `make unit` | the unit benches, with the clock-gate test-mode check, the code wrap check, the self-test compare at every bit and the result stream's packet choice under stalls |
| `make bist-distances` | the self-test's register centres and wiring distances of doc/plan.rst from the placed DEF; in CI since run 024, with `check-bist-distances-rejects` |
| `make signoff-timing`, `make worst-paths` | the sign-off command's timing group alone, then its worst path by mode, corner and side, the worst functional setup paths at slow with cell and wire delay and skew, and each SRAM macro's read slack |
| `make gds-shape-counts`, `make drc-log-times` | flat shape counts of each layer in the release and rebuilt 1.3 GDS, and the DRC deck's set and rule times from sign-off folders |
| `make port-timing` | worst setup and hold of each port group, the SRAM inputs and the crossings, per mode and corner |
| `make equiv` | the routed netlist proved equal to the RTL |
| `make check-macro-clocks`, `make sram-clock-leads` | every clock pin of each SRAM macro on one early net from `clk`, and each pin's arrival and lead at slow and fast |
| `make report-endpoints STAGE=10_repair` | every endpoint below `SLACK_BOUND` at one stage, grouped by path class and unit, with a slack histogram |
| `make unit-picture`, `make pin-table` | the placement picture by unit and the pin table of the integration notes |
| `make checks` | scan shift, four-state reset and sky130 against IHP netlist checks |
| `make ci` | what CI runs (`.ci/run`, which installs its packages first) |
| `make signoff` | releases 1.0 to 1.3 rebuilt, every level of 1.4 from a clean checkout to GDS and hand-off, the own checks, then the sign-off command |
| `make signoff-release` | the sign-off command's release bars on the same build |

`build/` holds every output. Stages are redone when the contents of their
inputs change. `scripts/power_analysis.py` gives the power tables of runs
015 and 019 from a sign-off folder, and `scripts/macro_budget.py` the SRAM
clock lead budgets of doc/plan.rst from the kit's Liberty.

The test command is `make ci`, run by `.ci/run`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. Synthesis, the router, the simulator and
the equivalence checker are described in [tools/README.rst](tools/README.rst),
the only place that names them. KLayout and OpenROAD draw the pictures and
merge the GDS, Verilator runs the bench as sign-off does, and Python 3 with
NumPy and pytest runs the reference model.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking
  and the main margins
- [doc/interface.rst](doc/interface.rst): ports, registers, result words,
  resets and every case where requests meet
- [doc/integration.rst](doc/integration.rst): views, pins, power and clocks
  for the chip
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  tests that cover them
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run
  that decided something
- `signoff/pending` would list every open sign-off item with its figure.
  It does not exist, since no item is open.
