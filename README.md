# MEERKAT-TRR

MEERKAT-TRR is the telemetry-ranging PN receiver of the ground-station
baseband chip, one per downlink chain. It takes carrier-locked complex
samples at 125 MHz, cancels the telemetry subcarrier with a decision-directed
replica, tracks the CCSDS composite ranging code with a chip-timing loop,
and searches all 154 half-chip phases of the six component codes with 114
correlator lanes. It is one flat block on IHP SG13G2 with ten SRAM macros,
and the same RTL also synthesizes on sky130 as a reference netlist.

![Routed layout](runs/layout.png)

## Release

| Release | 1.2 (current) | 1.1 | 1.0 |
|---|---|---|---|
| Change | Power recovery on all layers, with 1.1's function, registers, pins and outline: synthesis clock gates for register enables, dump registers fed only in their dump cycle, a clock tree planned for power ([runs/015](runs/015-power-analysis.rst), [runs/016](runs/016-power-attempts.rst)) | `STATUS.DROP` (bit 0) and `BUILD` version 2, as a metal-only ECO on the spare cells of 1.0 | first release |
| Commit | `38ad110` (RTL, constraints, flow, sign-off configuration and record; later commits change documents, run records, pictures and the placement picture script only) | `a41de3e` | `0e48d8e` |
| Clean sign-off | `make signoff` from a fresh clone of `38ad110`, 1 h 36 min, rebuilt 1.0 and 1.1 to their hashes and ended `SIGNOFF PASS meerkat_trr: 32 passed; not applicable: rebuilt, levels`, every own check passed ([runs/017](runs/017-clean-signoff-1.2.rst)) | `SIGNOFF PASS meerkat_trr_eco1: 32 passed` ([runs/014](runs/014-clean-signoff-1.1.rst)) | `SIGNOFF PASS meerkat_trr: 30 passed` ([runs/011](runs/011-clean-signoff.rst)) |
| Release bars | `signoff run signoff/meerkat_trr.toml --release` on the same build, 25 min: `SIGNOFF PASS meerkat_trr: 32 passed; not applicable: rebuilt, levels` ([runs/017](runs/017-clean-signoff-1.2.rst)) | `SIGNOFF PASS`, 23 min (run 014) | `SIGNOFF PASS`, 31.5 min ([runs/012](runs/012-release.rst)) |
| Workload power, typical corner | 91.3 mW (goal at most 110) | 129.5 mW | 129.5 mW |
| Rebuilt from its commit | `make signoff` builds it | `make release-1.1`: routed DEF sha256 `b08ceea3a63e29c7...` as recorded | `make release-1.0`: routed DEF sha256 `7d2daee600920c52...` as recorded |
| Hand-off views | `make handoff` into `build/handoff/` | that commit's own `make handoff` in `build/release_1.1/src` | the same in `build/release_1.0/src` |
| Open | No sign-off item is open (`signoff/pending` does not exist). The weaknesses listed below stay open | | |

The hand-off folder holds the GDS, LEF, Liberty at slow, typical and fast
(functional mode), the netlist with and without supply pins, SPEF, an SDC
for each mode (`func`, `shift`) read back with `check_setup`, the model
comparison, the sky130 reference netlist with its summary, and a `MANIFEST`
with the release, the commit and each file's sha256. See
[doc/integration.rst](doc/integration.rst) for what changed for the chip.

Release 1.2 is signed off. Its figures below come from run 017, the clean
`make signoff` of commit `38ad110`, whose routed DEF (sha256
`ddbb2715c991fba2...`) is byte-identical to the working build's.

### Earlier releases

Releases 1.0 and 1.1 are rebuilt from their own commits. `make release-1.0`
exports commit `0e48d8e` into `build/release_1.0/src`, runs that tree's own
`make pnr-final` and compares the sha256 of its routed DEF with the recorded
value. `make release-1.1` exports `a41de3e` into `build/release_1.1/src` and
runs its `make eco-final`, which builds the 1.0 layout there and then the
metal-only ECO. `make releases` runs both, and `make signoff` runs it first,
since the 1.2 configuration's `frozen` check compares against the rebuilt
1.1 layout. Each prints a line such as
`release 1.0: routed DEF sha256 7d2daee6... as recorded`, and a different DEF
stops make with both hashes. A tree is exported again, with an empty build
folder, whenever its files differ from the commit.

`make release-1.0-signoff` and `make release-1.1-signoff` build that tree's
sign-off inputs and run its own configuration there
(`signoff/meerkat_trr.toml` and `signoff/meerkat_trr_eco1.toml`), about 1.5
hours each. Note that the lock check compares nothing in such a tree and
reports not applicable, because the sign-off command looks for the locked
files relative to the project root, and the locked bench has since changed.
Each release passed the lock check when it was signed off (runs 011 and
014).

## Targets and results

Release 1.2's figures come from run 017 (commit `38ad110`); 1.1's from run 014.

| Target (requirements) | Limit | 1.1 | 1.2 | From |
|---|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C | 8.0 ns, setup slack >= 0 | +1.017 ns (func), +3.312 ns (shift) | +0.799 ns (func), +1.515 ns (shift, the resets' cross-clock bound) | sign-off `slack` |
| Hold, every corner | slack >= 0 | +0.064 ns fast, +0.297 ns slow | +0.060 ns fast, +0.282 ns slow | sign-off `slack` |
| Recovery and removal of the resets in shift mode | slack >= 0 | not timed (bound only) | timed at every flip-flop, within the figures above | sign-off `slack` |
| Samples and strobe in | 3.0 ns after the mean clock | setup +3.137 / hold +0.535 ns slow, +4.173 / +0.155 ns fast | setup +3.446 / hold +0.363 ns slow, +4.182 / +0.120 ns fast | `make port-timing` |
| `res_ready` in | 4.0 ns | +1.018 / +0.830 slow, +2.715 / +0.230 fast | +1.614 / +0.580 slow, +2.828 / +0.214 fast | `make port-timing` |
| Results out | 4.0 ns | +2.031 / +0.572 slow, +3.101 / +0.216 fast | +1.786 / +0.812 slow, +2.984 / +0.270 fast | `make port-timing` |
| Ring in and out | 20 ns | in +29.107 / +0.343, out +29.162 / +0.395 slow; holds +0.109 and +0.132 fast | in +29.006 / +0.336, out +29.164 / +0.395 slow; holds +0.107 and +0.134 fast | `make port-timing` |
| Scan in and out (shift, 40 ns) | 10 ns | in +27.977 / +0.136, out +27.618 / +0.203 (worst of both corners) | in +28.268 / +0.099, out +27.925 / +0.246 | `make port-timing` |
| Crossings `clk` / `ring_clk` (func) | 8.0 ns bound | slack +6.901 ns slow | slack +6.861 ns slow | `make port-timing`, sign-off `crossings` |
| Port skew at port registers | 2% of the period or 300 ps | 0.092 ns | 0.206 ns | sign-off `clocks` |
| Clock skew over flip-flops | at most 0.6 ns | 0.297 slow, 0.184 typical, 0.117 fast | 0.412 slow, 0.255 typical, 0.150 fast | `make check-clock-tree` |
| Insertion delay | at most 3.0 ns | 2.261 slow, 1.459 typical, 0.990 fast | 2.491 slow, 1.607 typical, 1.086 fast | `make check-clock-tree` |
| Clock tree | | 7,471 buffers (`buf_8`, `buf_16`), 374 gates | 6,085 buffers (4,422 `buf_4` at the leaves), 757 gates | runs 015 and 017, `scripts/power_analysis.py` |
| Workload power, typical corner (goal) | at most 110 mW | 129.5 mW | 91.3 mW | sign-off `power`, `goals` |
| Power by class: clock tree and gates, registers, logic, SRAMs | | 41.4, 64.2, 20.1, 3.8 mW | 25.0, 45.0, 17.5, 3.8 mW | sign-off `power` |
| Outline (goal) | at most 5,951,200 um2 | 2,981.76 x 1,995.84 um | the same, held by `frozen` against 1.1 | sign-off `goals`, `frozen` |
| Pins, pin order, TopMetal1 and above | as 1.1 | | unchanged | sign-off `frozen` |
| Static IR drop per rail | 2.5% | 0.10% | 0.16% (1.88 mV) | sign-off `ir` |
| Size | about 105,000 cells | 104,582 synthesized, 129,219 placed | 100,073 synthesized, 125,041 placed | sign-off `size`, `placement` |
| Utilization | 62% planned | 67.7% routed | 66.0% routed | `make check-floorplan`, sign-off `placement` |
| Sustained workload (goal) | one sample per cycle | 100% | 100% | sign-off `bench`, `goals` |
| Latency, arrival to cleaned output | at most L + 10 cycles | L + 5 + w, w from 0 to 5 | the same | bench, every capture run |
| Latency, early/late dump to new rate | at most 8 cycles | 6 cycles | the same | bench `test=tracking` |
| Function and registers | as 1.1 | | the locked 1.1 bench passes; netlist proved equal to the 1.1 RTL (`make equiv-1.1`) and the 1.2 RTL (`make equiv`) | bench, equivalence checker |
| sky130 netlist against IHP netlist | identical cycle for cycle | 45,775 core cycles, 0 mismatches | 45,775 core cycles, 0 mismatches | `make checks` |
| DRC, kit deck, no waiver | 0 violations | 0 | 0 (main and extra rules, 80 min) | sign-off `drc` |
| LVS | every pin and port on its net | 0 opens, 0 shorts | passed, 11 of 11 items | sign-off `lvs` |

## What is closed and what is open

Closed: every check of the sign-off command on release 1.2 (run 017). The own checks of the 1.2 layout ran in the same
`make signoff`: scan shift through all 16 chains, four-state reset on RTL
and netlist, sky130 against IHP netlists, floorplan and scan targets with
the frozen outline, insertion and skew at three corners, router DRC and
routed slack, port timing, and the equivalence proofs against the 1.2 and
the 1.1 RTL. Releases 1.0 and 1.1 rebuilt to their recorded DEF hashes. CI
(`make ci`) runs the sign-off command's lock, design, bench, coverage and
mutant checks, the unit benches, the flow through detailed routing,
equivalence of the routed netlist with the RTL, the early sign-off, the
hand-off and every own check with its failing companion: `.ci/run` on a
clean clone of `38ad110` ended `ci: 24 passed, 0 failed` in 13 min 21 s at
4 threads.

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
- The dump register's input gating (`& dump` in `rtl/correlator_lane.sv`)
  changes no register's value in any cycle its gate opens, so no test can
  see it removed; only power shows it. The clock gates that synthesis
  infers are proved as enables by the equivalence checker and exercised in
  shift by the scan check, and no bench run sees a gate that stays open.
- The workload power comes from a simulation without cell delays, so glitch
  power is left out, in 1.1's figure as in 1.2's.
- The synthesis mode (`constraints/synth.sdc`) times `test_mode`, `scan_en`
  and `rst_n` on `clk`, which no other mode does: synthesis gates no
  register whose clear an untimed input reaches. Layout and sign-off time
  the block in the real modes.
- Shift mode gives `rst_n` and `ring_rst_n` a budget of 2 ns after the shift
  clock, a fifth of the scan pins', since each of `rst_n`'s delays also
  meets the 8 ns bound between the clocks. The chip must drive the resets
  that closely in test.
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
  bank pins. The path meets timing, and their runs switch 0.03 mW, so they
  were not moved for power (run 015).
- The lock check in the exported trees of releases 1.0 and 1.1 reports not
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
| `make releases` | releases 1.0 and 1.1 rebuilt from their commits, each routed DEF against its recorded hash |
| `make bench` | the top-level testbench, all twelve runs |
| `make unit` | the unit benches, with the clock-gate test-mode check and the code wrap check |
| `make port-timing` | worst setup and hold of each port group, the SRAM inputs and the crossings, per mode and corner |
| `make equiv`, `make equiv-1.1` | the routed netlist proved equal to the RTL, and to the RTL of release 1.1 |
| `make unit-picture`, `make pin-table` | the placement picture by unit and the pin table of the integration notes |
| `make checks` | scan shift, four-state reset and sky130 against IHP netlist checks |
| `make ci` | what CI runs (`.ci/run`, which installs its packages first) |
| `make signoff` | releases 1.0 and 1.1 rebuilt, every level of 1.2 from a clean checkout to GDS and hand-off, the own checks, then the sign-off command |
| `make signoff-release` | the sign-off command's release bars on the same build |

`build/` holds every output. Stages are redone when the contents of their
inputs change. `scripts/power_analysis.py` gives the power tables of run
015 from a sign-off folder.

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
