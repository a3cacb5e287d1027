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

| Release | 1.3 (current) | 1.2 | 1.1 | 1.0 |
|---|---|---|---|---|
| Change | The 150 MHz speed grade: core clock signed off at 6.6 ns, with 1.2's function, registers, pins and outline and no RTL change; synthesis and repair at the new period, SRAM clock lead per macro class, reset and crossing bounds at one period ([runs/018](runs/018-speed-grade-analysis.rst), [runs/019](runs/019-speed-grade-attempts.rst)) | Power recovery on all layers: synthesis clock gates, dump registers fed only in their dump cycle, a clock tree planned for power | `STATUS.DROP` (bit 0) and `BUILD` version 2, as a metal-only ECO on the spare cells of 1.0 | first release |
| Core clock | 6.6 ns (150 MHz); also runs at 8.0 ns | 8.0 ns | 8.0 ns | 8.0 ns |
| Commit | `6ca3935` (RTL, constraints, flow, sign-off configuration and record; later commits change documents and run records only) | `38ad110` | `a41de3e` | `0e48d8e` |
| Clean sign-off | `make signoff` from a fresh clone of `6ca3935`, 1 h 38 min, rebuilt 1.0, 1.1 and 1.2 to their hashes and ended `SIGNOFF PASS meerkat_trr: 32 passed; not applicable: rebuilt, levels`, with `period_ns` 6.6 and `energy_pj_per_cycle` 722.77 within their goals; every own check passed ([runs/020](runs/020-clean-signoff-1.3.rst)). A first clean run of `2cae510` had failed `record` alone, for the energy figure missing from `runs/signoff.csv` | `SIGNOFF PASS meerkat_trr: 32 passed` ([runs/017](runs/017-clean-signoff-1.2.rst)) | `SIGNOFF PASS meerkat_trr_eco1: 32 passed` ([runs/014](runs/014-clean-signoff-1.1.rst)) | `SIGNOFF PASS meerkat_trr: 30 passed` ([runs/011](runs/011-clean-signoff.rst)) |
| Release bars | `signoff run signoff/meerkat_trr.toml --release` on the same build, 24.5 min: `SIGNOFF PASS meerkat_trr: 32 passed; not applicable: rebuilt, levels` ([runs/020](runs/020-clean-signoff-1.3.rst)) | `SIGNOFF PASS`, 25 min (run 017) | `SIGNOFF PASS`, 23 min (run 014) | `SIGNOFF PASS`, 31.5 min ([runs/012](runs/012-release.rst)) |
| Workload power, typical corner | 109.5 mW, 722.8 pJ a cycle (goal at most 800 pJ) | 91.3 mW, 730 pJ | 129.5 mW | 129.5 mW |
| Rebuilt from its commit | `make signoff` builds it | `make release-1.2`: routed DEF sha256 `ddbb2715c991fba2...` as recorded | `make release-1.1`: `b08ceea3a63e29c7...` | `make release-1.0`: `7d2daee600920c52...` |
| Hand-off views | `make handoff` into `build/handoff/` | that commit's own `make handoff` in `build/release_1.2/src` | the same in `build/release_1.1/src` | the same in `build/release_1.0/src` |
| Open | No sign-off item is open (`signoff/pending` does not exist). The weaknesses listed below stay open | | | |

The hand-off folder holds the GDS, LEF, Liberty at slow, typical and fast
(functional mode), the netlist with and without supply pins, SPEF, an SDC
for each mode (`func` at 6.6 ns, `shift`) read back with `check_setup`,
the model comparison, the sky130 reference netlist with its summary, and a
`MANIFEST` with the release, the commit and each file's sha256. See
[doc/integration.rst](doc/integration.rst) for what changed for the chip.

Release 1.3 is signed off at 6.6 ns. Its figures below come from run 020,
the clean `make signoff` of commit `6ca3935`, whose routed DEF (sha256
`607277221c6416fa...`) is byte-identical to the working build's.

### Earlier releases

Releases 1.0, 1.1 and 1.2 are rebuilt from their own commits. Each
`make release-1.x` exports its commit into `build/release_1.x/src`, runs
that tree's own make (`pnr-final` for 1.0 and 1.2, `eco-final` for 1.1,
which builds the 1.0 layout there and then the metal-only ECO) and
compares the sha256 of its routed DEF with the recorded value.
`make releases` runs all three, and `make signoff` runs it first, since
the 1.3 configuration's `frozen` check compares against the rebuilt 1.2
layout. Each prints a line such as
`release 1.2: routed DEF sha256 ddbb2715... as recorded`, and a different
DEF stops make with both hashes. A tree is exported again, with an empty
build folder, whenever its files differ from the commit. The DEF hashes
hold at `THREADS=8`, the count they were recorded at.

`make release-1.0-signoff` and `make release-1.1-signoff` build that
tree's sign-off inputs and run its own configuration there, and
`make release-1.2-signoff` runs that tree's whole `make signoff`, about
1.5 hours each. None of them was run for release 1.3. The lock check
compares nothing in such a tree and reports not applicable, because the
sign-off command looks for the locked files relative to the project root.
Each release passed the lock check when it was signed off (runs 011, 014
and 017).

## Targets and results

Release 1.3's figures come from run 020, the clean `make signoff` of commit `6ca3935` (the layout is byte-identical to the working build's, routed DEF sha256 `607277221c6416fa...`); 1.2's from run 017 (commit
`38ad110`, at 8.0 ns). Port and crossing slacks are from `make
port-timing` (the PDK's Liberty), the rest from the sign-off command.

| Target (requirements) | Limit | 1.2 | 1.3 | From |
|---|---|---|---|---|
| Core clock period (goal) | 1.3: at most 6.6 ns (150 MHz, 1% guard band) | 8.0 ns | 6.6 ns | sign-off `goals` |
| Setup, func, slow / typical / fast | slack >= 0 | +0.799 / +2.361 / +2.852 ns | +0.489 / +1.298 / +1.642 ns | sign-off `slack` |
| Setup, shift, slow / typical / fast | slack >= 0 | +1.515 / +3.235 / +4.189 ns | +0.786 / +2.065 / +2.810 ns (the resets' cross-clock bound, now 6.6 ns) | sign-off `slack` |
| Hold, func and shift, slow / typical / fast | slack >= 0 | +0.282 / +0.180 / +0.060 ns | +0.347 / +0.191 / +0.103 ns | sign-off `slack` |
| Recovery and removal of the resets in shift mode | slack >= 0 | timed at every flip-flop | the same, within the figures above | sign-off `slack` |
| Samples and strobe in | 3.0 ns after the mean clock | setup +3.446 / hold +0.363 ns slow, +4.182 / +0.120 ns fast | setup +1.703 / hold +0.458 ns slow, +2.670 / +0.140 ns fast | `make port-timing` |
| `res_ready` in | 4.0 ns | +1.614 / +0.580 slow, +2.828 / +0.214 fast | +0.650 / +0.421 slow, +1.600 / +0.140 fast | `make port-timing` |
| Results out | 4.0 ns | +1.786 / +0.812 slow, +2.984 / +0.270 fast | +0.961 / +0.720 slow, +1.809 / +0.264 fast | `make port-timing` |
| Ring in and out | 20 ns | in +29.006 / +0.336, out +29.164 / +0.395 slow; holds +0.107 and +0.134 fast | in +29.010 / +0.330, out +29.141 / +0.410 slow; holds +0.103 and +0.140 fast | `make port-timing` |
| Scan in and out (shift, 40 ns) | 10 ns | in +28.268 / +0.099, out +27.925 / +0.246 | in +28.227 / +0.148, out +27.812 / +0.238 (worst of both corners) | `make port-timing` |
| Crossings `clk` / `ring_clk` (func) | 1.2: 8.0 ns bound; 1.3: 6.6 ns | slack +6.861 ns slow | slack +5.481 ns slow | `make port-timing`, sign-off `crossings` |
| Timing exceptions | each with a written reason | 8, over 44,822 endpoints, longest bound 8.0 ns | 8, over 44,822 endpoints, longest bound 6.6 ns (one period) | sign-off `exceptions`, `record` |
| Port skew at port registers | 2% of the period or 300 ps | 0.206 ns | 0.153 ns | sign-off `clocks` |
| Clock skew over flip-flops | at most 0.6 ns | 0.412 slow, 0.255 typical, 0.150 fast | 0.316 slow, 0.227 typical, 0.174 fast | `make check-clock-tree` |
| Insertion delay | at most 3.0 ns | 2.491 slow, 1.607 typical, 1.086 fast | 2.590 slow, 1.728 typical, 1.233 fast | `make check-clock-tree` |
| SRAM clock lead ahead of the mean flop | read and input budgets (doc/plan.rst) | 0.61 to 0.70 ns slow, 0.27 to 0.29 ns fast, both classes | 2P 1.47 to 1.74 ns and 1P 0.73 ns slow; 2P 0.67 to 0.79 ns and 1P 0.28 ns fast | run 019 |
| Clock tree | | 6,085 buffers (4,422 `buf_4` at the leaves), 757 gates | 6,001 buffers (4,105 `buf_4`), 757 gates | `scripts/power_analysis.py` |
| Energy a cycle, workload, typical corner (goal) | 1.3: at most 800 pJ | 730 pJ (91.3 mW x 8.0 ns) | 722.8 pJ (109.5 mW x 6.6 ns) | sign-off `power`, `goals` |
| Power by class: clock tree and gates, registers, logic, SRAMs | | 25.0, 45.0, 17.5, 3.8 mW | 30.4, 53.3, 21.3, 4.5 mW | sign-off `power` |
| Outline, pins, pin order, TopMetal1 and above | as 1.2 | 2,981.76 x 1,995.84 um | unchanged | sign-off `frozen` (against the rebuilt 1.2 layout) |
| Static IR drop per rail | 2.5% | 0.16% (1.88 mV) | 0.15% (1.86 mV) | sign-off `ir` |
| Size | about 105,000 cells | 100,073 synthesized, 125,041 placed | 101,007 synthesized, 126,115 placed | sign-off `size`, `placement` |
| Utilization | 62% planned | 66.0% routed | 66.0% routed | `make check-floorplan`, sign-off `placement` |
| Sustained workload (goal) | one sample per cycle | 100% | 100% at 6.6 ns | sign-off `bench`, `goals` |
| Latency, arrival to cleaned output | at most L + 10 cycles | L + 5 + w, w from 0 to 5 | the same | bench, every capture run |
| Latency, early/late dump to new rate | at most 8 cycles | 6 cycles | the same | bench `test=tracking` |
| Function and registers | as 1.2 | | no RTL change; the locked bench passes at 6.6 ns; netlist proved equal to the RTL (`make equiv`) and to the 1.2 RTL (`make equiv-1.2`) | bench, equivalence checker |
| sky130 netlist against IHP netlist | identical cycle for cycle | 45,775 core cycles, 0 mismatches | 45,949 core cycles, 0 mismatches | `make checks` |
| DRC, kit deck, no waiver | 0 violations | 0 (main and extra rules) | 0 (main and extra rules, 86 min) | sign-off `drc` |
| LVS | every pin and port on its net | passed, 11 of 11 items | passed, 11 of 11 items | sign-off `lvs` |

## What is closed and what is open

Closed: every check of the sign-off command on release 1.3 (run 020),
with the period and energy goals. The own checks of the 1.3 layout ran in
the same `make signoff`: scan shift through all 16 chains, four-state
reset on RTL and netlist, sky130 against IHP netlists, floorplan and scan
targets with the frozen outline, insertion and skew at three corners,
router DRC and routed slack, port timing, and the equivalence proofs
against the 1.3 and the 1.2 RTL. Releases 1.0, 1.1 and 1.2 rebuilt to
their recorded DEF hashes. CI (`make ci`) runs the sign-off command's
lock, design, bench, coverage and mutant checks, the unit benches, the
flow through detailed routing, equivalence of the routed netlist with the
RTL, the early sign-off, the hand-off and every own check with its failing
companion: `.ci/run` on a clean clone of `2cae510`, whose build inputs are
those of `6ca3935`, ended `ci: 24 passed, 0 failed` in 987 s at 4 threads.

The floorplan and clock-tree checks run in the router; the port-timing
measurement stays in OpenROAD, whose figures sign-off shares
([tools/README.rst](tools/README.rst)).

Open, as weaknesses rather than failures:

- The sign-off mutant run, which reads the top-level bench alone, still
  lists three survivors: the delay RAM's clock-gate test enable and the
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
  spreads over 0.27 ns at the slow corner.
- `make equiv-1.1`, the proof against the 1.1 RTL, no longer ends within
  15 minutes on the 1.3 netlist and is not part of `make signoff`; the 1.2
  RTL it stood for is proved by `make equiv-1.2`, and 1.2's netlist was
  proved against the 1.1 RTL in run 017.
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
- The lock check in the exported trees of releases 1.0 to 1.2 reports not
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
| `make releases` | releases 1.0, 1.1 and 1.2 rebuilt from their commits, each routed DEF against its recorded hash |
| `make bench` | the top-level testbench, all twelve runs |
| `make unit` | the unit benches, with the clock-gate test-mode check and the code wrap check |
| `make port-timing` | worst setup and hold of each port group, the SRAM inputs and the crossings, per mode and corner |
| `make equiv`, `make equiv-1.2` | the routed netlist proved equal to the RTL, and to the RTL of release 1.2 (`make equiv-1.1`: release 1.1's, not run for 1.3) |
| `make report-endpoints STAGE=10_repair` | every endpoint below `SLACK_BOUND` at one stage, grouped by path class and unit, with a slack histogram |
| `make unit-picture`, `make pin-table` | the placement picture by unit and the pin table of the integration notes |
| `make checks` | scan shift, four-state reset and sky130 against IHP netlist checks |
| `make ci` | what CI runs (`.ci/run`, which installs its packages first) |
| `make signoff` | releases 1.0, 1.1 and 1.2 rebuilt, every level of 1.3 from a clean checkout to GDS and hand-off, the own checks, then the sign-off command |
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
