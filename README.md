# MEERKAT-TRR

MEERKAT-TRR is the telemetry-ranging PN receiver of the ground-station
baseband chip, one per downlink chain. It takes carrier-locked complex
samples at 125 MHz, cancels the telemetry subcarrier with a decision-directed
replica, tracks the CCSDS composite ranging code with a chip-timing loop,
and searches all 154 half-chip phases of the six component codes with 114
correlator lanes. It is one flat block on IHP SG13G2 with ten SRAM macros,
and the same RTL also synthesizes on sky130 as a reference netlist.

![Routed layout](runs/layout.png)

## Targets and results

Figures come from the layout built from commit `a72289c` (RTL, constraints
and flow unchanged since), judged by `signoff run` on that layout (runs 007
and 008 in [runs/](runs/runs.rst)) and by the project's own checks. A clean
checkout of that commit, built by `make ci`, gave a byte-identical DEF and
netlist.

| Target (requirements) | Limit | Measured | From |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C | 8.0 ns, setup slack >= 0 | setup slack +1.012 ns (func), +3.312 ns (shift) | sign-off `slack` |
| Hold, every corner | slack >= 0 | +0.063 ns (fast corner) | sign-off `slack` |
| Setup and hold uncertainty | 0.25 ns and 0.05 ns, 5% OCV | in both modes' SDC | sign-off `sdc` |
| Ring clock | 50.0 ns, asynchronous | crossings bounded at 8.0 ns, all listed | sign-off `crossings`, `constrained` |
| Scan shift | 25 MHz on both clocks | setup +3.31 ns, hold +0.063 ns in `shift` | sign-off `slack` |
| Input delay | samples 3.0 ns, ring 20 ns | as constrained, against the mean clock arrival | sign-off `sdc` |
| Output delay | results 4.0 ns, ring 20 ns | as constrained; port skew 0.093 ns | sign-off `sdc`, `clocks` |
| Clock skew over flip-flops | at most 0.6 ns | 0.296 ns slow, 0.183 typical, 0.117 fast | `make check-clock-tree` |
| Insertion delay | at most 3.0 ns | 2.263 ns slow, 1.459 typical, 0.991 fast | `make check-clock-tree` |
| Utilization at RTL freeze | 62% | 62.0% after the scan swap, 64.3% placed, 67.7% routed | `make check-floorplan`, sign-off `placement` |
| Static IR drop per rail | 2.5% | 0.10% (VDD 1.17 mV, VSS 1.24 mV) | sign-off `ir` |
| Outline | about 1.5:1, long side east-west | 2,981.76 x 1,995.84 um (1.49:1) | `make check-floorplan` |
| Size | about 105,000 cells | 104,771 synthesized at 114 lanes | sign-off `size` |
| Sustained workload | one sample per cycle | 100% (`bench_sample_rate_pct`) | sign-off `bench` |
| Latency, arrival to cleaned output | at most L + 10 cycles | exactly L + 5 + w, w from 0 to 5, every sample | bench, every capture run |
| Latency, early/late dump to new rate | at most 8 cycles | 6 cycles | bench `test=tracking` |
| NCO step and epoch | one cycle | one cycle, epoch stamp predicted exactly | bench `test=tracking` |
| sky130 netlist against IHP netlist | identical cycle for cycle | 45,775 cycles, 0 mismatches | `make check-netlist-match` |
| DRC, kit deck, no waiver | 0 violations | 0 | sign-off `drc` |
| LVS | every pin and port on its net | clean | sign-off `lvs` |
| Power on the workload | (no limit) | 129.5 mW at 125 MHz, typical corner | sign-off `power` |

## What is closed and what is open

The RTL is frozen at 114 lanes (see doc/plan.rst, RTL freeze). The whole
flow runs from RTL to GDS and the hand-off views, and CI (`make ci`) runs
the sign-off command's lock, design, bench, coverage and mutant checks, the
flow through detailed routing and the ECO stage, equivalence of the routed
netlist with the RTL, the early sign-off on the placed design, and every
own check with its failing companion.

Whole sign-off run on the routed layout (run 007): 29 checks passed,
DRC with the kit's full deck among them (0 violations, 95 minutes), and
the verdict was SIGNOFF FAIL on one item alone: `record`, because
`runs/signoff.csv` lacked five figures of the exception, constraint and
routing checks. Those figures were then recorded from the same layout
(run 008). The design is therefore not signed off yet: no single run has
ended in SIGNOFF PASS, and `make signoff` has not been run as one command
from a clean checkout.

Closed: every functional, timing, layout, power and IR check of the
sign-off command; the own checks (scan shift through all 16 chains,
four-state reset, sky130 against IHP netlists, floorplan and scan targets,
insertion and skew, router DRC and routed slack).

Open, as weaknesses rather than failures:

- Three mutants survive with a reason and no test: the delay RAM's
  clock-gate test enable (not observable in functional mode), the wrap of
  the 21-bit half-chip count (about 2 million cycles, beyond the bench's
  40 s), and a missing reset on the accumulator's read-modify-write
  pipeline (its one stale word is rewritten before it can be read). See
  runs/005-mutants.rst.
- The rule that an event wins over a clear in the same cycle is tested in
  the ring unit bench only, since the ports cannot place a clear on a
  chosen cycle.
- The CCSDS component code tables are typed from the recommendation and
  checked for balance and two-valued autocorrelation, not against a
  published sequence file.
- The DRC deck did not check metal density, and no fill beyond the fill
  cells is drawn.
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
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make bench` | the top-level testbench, every run |
| `make checks` | scan shift, four-state reset and sky130 against IHP netlist checks |
| `make ci` | what CI runs (`.ci/run`, which installs its packages first) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |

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
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run
  that decided something
- `signoff/pending` would list every open sign-off item with its figure.
  It does not exist, since no item is open.
