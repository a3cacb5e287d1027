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

| Release | 1.1 (current) | 1.0 |
|---|---|---|
| Change | `STATUS.DROP` (bit 0) and `BUILD` version 2, as a metal-only ECO on the spare cells of 1.0 ([eco/README.rst](eco/README.rst)) | first release |
| Commit | `a41de3e` (patches, change list, ECO stage, make targets and sign-off configuration; later commits change documents, run records, tools/README.rst and a picture target only) | `0e48d8e` (RTL, constraints, flow and sign-off configuration) |
| Clean sign-off | `make signoff` from a fresh clone of `a41de3e` built 1.0 and the ECO and ran both configurations: `SIGNOFF PASS meerkat_trr_eco1: 32 passed; not applicable: rebuilt, levels` and `SIGNOFF PASS meerkat_trr: 30 passed; not applicable: frozen, rebuilt, levels, faults`, 2 h 42 min in all, every own check of both passed ([runs/014](runs/014-clean-signoff-1.1.rst)) | `make signoff` from a fresh clone, 1 h 28 min: `SIGNOFF PASS meerkat_trr: 30 passed; not applicable: frozen, rebuilt, levels, faults` ([runs/011](runs/011-clean-signoff.rst)) |
| Release bars | `signoff run signoff/meerkat_trr_eco1.toml --release` on the same build, 23 min: `SIGNOFF PASS meerkat_trr_eco1: 32 passed; not applicable: rebuilt, levels` ([runs/014](runs/014-clean-signoff-1.1.rst)) | `SIGNOFF PASS`, 31.5 min ([runs/012](runs/012-release.rst)) |
| Frozen against 1.0 | 0 cells added, removed, moved or resized; 31 nets rerouted; Metal1 to Metal5 and Via1 to Via4 changed, TopVia1, TopMetal1 and all base layers unchanged; 1.0 routed DEF byte-identical (sha256 `7d2daee600920c52...`) | |
| Hand-off views | `make handoff` into `build/handoff/` | `make handoff` into `build/handoff_1.0/` |
| Open | No sign-off item is open (`signoff/pending` does not exist). The weaknesses listed below stay open | |

Both hand-off folders hold the GDS, LEF, Liberty at slow, typical and fast
(functional mode), the netlist with and without supply pins, SPEF, an SDC
for each mode (`func`, `shift`) read back with `check_setup`, the model
comparison, the sky130 reference netlist with its summary, and a `MANIFEST`
with the release, the commit and each file's sha256. See
[doc/integration.rst](doc/integration.rst) for what changed for the chip.

Release 1.1 is signed off: its figures below come from run 014, in which
`make signoff` built both layouts from one commit and judged each with its
own configuration (`signoff/meerkat_trr.toml` and
`signoff/meerkat_trr_eco1.toml`). The figures of 1.0 (runs 011 and 012)
were the same except where the table names them.

## Targets and results

| Target (requirements) | Limit | Measured | From |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C | 8.0 ns, setup slack >= 0 | +1.017 ns (func; 1.0: +1.014), +3.312 ns (shift) | sign-off `slack` |
| Hold, every corner | slack >= 0 | +0.064 ns (fast corner, both modes), +0.297 ns slow | sign-off `slack` |
| Setup and hold uncertainty | 0.25 ns and 0.05 ns, 5% OCV | in both modes' SDC | sign-off `sdc` |
| Samples and strobe in | 3.0 ns after the mean clock | setup +3.137 / hold +0.535 ns slow, +4.173 / +0.155 ns fast (func) | `make port-timing` on sign-off parasitics |
| `res_ready` in | 4.0 ns | setup +1.018 / hold +0.830 ns slow, +2.715 / +0.230 ns fast (func) | `make port-timing` |
| Results out | 4.0 ns | setup +2.031 / hold +0.572 ns slow, +3.101 / +0.216 ns fast (func) | `make port-timing` |
| Ring in and out | 20 ns | in +29.107 / +0.343 ns, out +29.162 / +0.395 ns slow; holds +0.109 and +0.132 ns fast (func) | `make port-timing` |
| Scan in and out (shift, 40 ns) | 10 ns | in +27.977 / +0.136 ns, out +27.618 / +0.203 ns (worst of both corners) | `make port-timing` |
| Crossings `clk` / `ring_clk` | 8.0 ns bound | worst path 1.10 ns (slack +6.901 ns, slow) | `make port-timing`, sign-off `crossings` |
| Port skew at port registers | 2% of the period or 300 ps | 0.092 ns | sign-off `clocks` |
| Clock skew over flip-flops | at most 0.6 ns | 0.297 ns slow, 0.184 typical, 0.117 fast | `make eco-check-clock-tree` |
| Insertion delay | at most 3.0 ns | 2.261 ns slow, 1.459 typical, 0.990 fast (latest flip-flop) | `make eco-check-clock-tree` |
| Utilization at RTL freeze | 62% | 62.0% after the scan swap, 64.3% placed, 67.7% routed | `make check-floorplan`, sign-off `placement` |
| Outline (goal) | at most 5,951,200 um2 | 2,981.76 x 1,995.84 um = 5,951,116 um2 (1.49:1) | sign-off `goals` |
| Static IR drop per rail | 2.5% | 0.10% (VDD 1.17 mV, VSS 1.24 mV) | sign-off `ir` |
| Size | about 105,000 cells | 104,582 synthesized from the patched RTL at 114 lanes (1.0: 104,771), 129,219 placed (no cell added) | sign-off `size`, `placement` |
| Sustained workload (goal) | one sample per cycle | 100% (`bench_sample_rate_pct`) | sign-off `bench`, `goals` |
| Latency, arrival to cleaned output | at most L + 10 cycles | exactly L + 5 + w, w from 0 to 5, every sample | bench, every capture run |
| Latency, early/late dump to new rate | at most 8 cycles | 6 cycles | bench `test=tracking` |
| NCO step and epoch | one cycle | one cycle, epoch stamp predicted exactly | bench `test=tracking` |
| `STATUS.DROP` (release 1.1) | set by a finished dwell dropped at a stop, not by an unfinished or held one; clear by writing 1; event wins over a clear | as specified, and each of three planted faults caught | bench `test=drop`, `test=drop_clear`, sign-off `faults` |
| Metal-only change (goals) | no cell added or moved | 0 added, 0 removed, 0 moved, 0 resized; 31 nets rerouted | sign-off `frozen`, `goals` |
| sky130 netlist against IHP netlist | identical cycle for cycle | patched sky130 synthesis against the ECO netlist: 45,775 core cycles, 0 mismatches | `make eco-checks` |
| DRC, kit deck, no waiver | 0 violations | 0 (main and extra rules) | sign-off `drc` |
| LVS | every pin and port on its net | 304,582 instances, 0 opens, 0 shorts | sign-off `lvs` |
| Power on the workload | (no limit) | 129.5 mW at 125 MHz, typical corner, 41.4 mW of it in the clock tree (1.0: 41.3) | sign-off `power` |

## What is closed and what is open

Closed: every check of the sign-off command on both configurations (run
014 for 1.0 and 1.1, runs 011 and 012 for 1.0); the own checks of both
layouts in the same `make signoff` (scan shift through all 16 chains with
chain 5 at 1,483 flops in 1.1, four-state reset on RTL and netlist, sky130
against IHP netlists, floorplan and scan targets, insertion and skew at
three corners, router DRC and routed slack); the equivalence proof of the
ECO netlist against the patched RTL (`make eco-equiv`); the unit benches
with the clock-gate test-mode check and the code wrap check; the hand-off
views of both releases. CI (`make ci`) runs the sign-off command's lock,
design, bench, coverage and mutant checks, the unit benches, the flow
through detailed routing and the ECO stage, equivalence of the routed
netlist with the RTL, the early sign-off, the hand-off of both releases,
every own check with its failing companion, and for release 1.1 the
patched bench and ring unit bench, the metal-only ECO stage, the
equivalence proof of its netlist, and the sign-off command's lock, design
and bench checks on the ECO configuration.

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
- The rule that an event wins over a clear in the same cycle is tested for
  bits 1 to 5 in the ring unit bench only, since the ports cannot place a
  clear on a chosen cycle. For `DROP` the patched bench (`test=drop_clear`)
  lines the two up by calibrating idle cycles, and assumes that the flag's
  event falls in the cycle in which the dump ends, as the RTL does; the
  specification says only that the flag reads set from the next cycle.
- The sign-off `rtl` check leaves 12 of 70,292 points (squarer bits
  `middle[7..12]` of the power discriminator) to 20,000 random cycles. The
  equivalence checker's own proof (`make equiv`, `make eco-equiv`) covers
  them, through the outputs and SRAM pins they reach rather than register
  by register, and two faults planted in that cone ended undecided rather
  than with a counterexample, which the make targets count as failures
  ([tools/README.rst](tools/README.rst)).
- The reference model holds no registers or dwell sequencing, so `DROP` is
  checked by the bench alone; the model follows release 1.1 only in its
  version. The mid-traffic reset of `test=drop` hits while capture words
  flow, not while a dwell packet is open.
- The ECO's detailed routing moved one untouched neighbour, `_000043_`, on
  Metal2, so 31 nets differ from 1.0, not the 30 whose pins changed.
- `make bench` runs the ten 1.0 runs; the patched bench with `drop` and
  `drop_clear` runs under `make eco-bench` and in the ECO's sign-off.
- The CCSDS component code tables are typed from the recommendation and
  checked for balance and two-valued autocorrelation, not against a
  published sequence file.
- The DRC deck did not check metal density, and the block carries no
  metal fill: the chip's fill and density check must cover it.
- The flow times with the PDK's cell Liberty and the sign-off command with
  the open flow's platform copy, which differ slightly (the worst SRAM
  input hold at the fast corner reads 0.047 ns on the first and 0.076 ns
  on the second).
- In shift mode the reset bypass joins `rst_n` to the first stage of the
  ring's core-up synchronizer, an endpoint bounded only by its 8 ns
  `set_max_delay`; the hand-off SDC check accepts it by name.
- The hand-off SDCs count port budgets from a register clock pin inside
  the block (`-reference_pin`), as the block's own constraints do.
- The accumulator banks' read-data registers sit up to 1.15 mm from the
  bank pins; the path meets timing.
- The plan's trunk and H-tree were built and dropped for the tree
  builder's own tree below a root buffer at the pin (run 006).

## Building

Every result is rebuilt from this checkout and the installed tools:

| Command | What it does |
|---|---|
| `make synth` | IHP synthesis, `build/synth/meerkat_trr.v` |
| `make sky130` | sky130 reference synthesis, synthesis only |
| `make pnr-place` | floorplan, scan swap, power grid, placement, scan stitch |
| `make pnr-final` | clock tree, routing, ECO, fill and GDS |
| `make handoff` | the hand-off folders of 1.1 (`build/handoff/`) and 1.0 (`build/handoff_1.0/`), each with its manifest |
| `make eco-src`, `make eco-final` | release 1.1: the patched copy of the sources, then the metal-only ECO on the 1.0 database and its views ([eco/README.rst](eco/README.rst)) |
| `make eco-bench`, `make eco-equiv`, `make eco-checks` | release 1.1: the patched bench, the equivalence proof of the ECO netlist, and the own checks on the ECO layout |
| `make bench` | the top-level testbench, every run |
| `make unit` | the unit benches, with the clock-gate test-mode check and the code wrap check |
| `make port-timing` | worst setup and hold of each port group, the SRAM inputs and the crossings, per mode and corner |
| `make unit-picture`, `make pin-table` | the placement picture by unit and the pin table of the integration notes |
| `make checks` | scan shift, four-state reset and sky130 against IHP netlist checks |
| `make ci` | what CI runs (`.ci/run`, which installs its packages first) |
| `make signoff` | every level from a clean checkout to GDS, the ECO and both hand-offs, then the own checks of both layouts and the sign-off command on both configurations, one after the other |
| `make signoff-release` | the sign-off command's release bars on the same build, 1.0 and then 1.1 (`make eco-signoff-release` for 1.1 alone) |

`build/` holds every output. Stages are redone when the contents of their
inputs change.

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
- [eco/README.rst](eco/README.rst): release 1.1, the metal-only ECO and
  each reconnection it makes
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run
  that decided something
- `signoff/pending` would list every open sign-off item with its figure.
  It does not exist, since no item is open.
