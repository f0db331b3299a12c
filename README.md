# Arakan-WDE: weight dot engine

The weight dot engine is the block of our LLM serving accelerator that multiplies quantized weights by a
broadcast INT8 activation vector. Each of its six lanes computes one output channel's dot product from a
stream of records, a BF16 group scale followed by 32 weights of 2, 3, 4 or 8 bits, and accumulates the
scaled group sums in FP32. It is a flat hard macro on ASAP7 at 1.0 GHz with eight SRAM macros, built from
SystemVerilog through OpenROAD-flow-scripts with the project's own floorplan, power-grid, clock-tree, ECO
and repair scripts.

![routed layout](runs/routed.png)

## Status

**Release 1.0** at commit fe74e79. The routed macro (6 lanes, 8 SRAMs) is signed off:
`signoff run signoff/wde.toml --release` gives SIGNOFF PASS with an empty `signoff/pending`, and every
project check passes. The RTL is frozen (see the specification's RTL freeze section), and `doc/release.rst`
lists the views, their checksums and the known limits.

Figures come from run r15, a `make signoff` from a clean checkout of commit 7bfc128 with an empty build
folder, read by `signoff run` and the project's checks. That run's own verdict failed only `rebuilt`,
because its commit held no committed views yet, and the project's cell split, which lacked a class for the
ECO's slew buffers. The
views it built were then committed, the split was given that class, and the release run at fe74e79 on the
same build gave `SIGNOFF PASS wde: 30 passed` (run r15). The run records are in `runs/`, and
`runs/signoff.csv` holds the recorded figures.

Closed:

- Function: the `signoff` bench, coverage (99.4% of lines, 98.9% of branches), mutants, gate-level
  simulation of the synthesized and the final netlist, equivalence of the final netlist with the
  synthesized one, and the RTL check with every register paired. The sustained 4-bit workload measures 576
  cycles between results with no stall.
- Timing: setup and hold in modes func and shift at SS, TT and FF with extracted parasitics (setup
  +8.9 ps, hold +4.3 ps), slew and capacitance, clock skew 97.1 ps, port-register skew 45.4 ps,
  clock slew 48.1 ps.
- Routing (0 rule violations), DRC, LVS, clock-domain crossings, constraints and exceptions, the power
  grid, static IR drop (1.18% on VDD), power (63.5 mW at SS on the workload run, an estimate for the SRAMs' share), placement and macros.
- Every project check under `make signoff`: floorplan, supply, X after reset, scan shift through all
  sixteen chains, SLVT share (0.40%), the clock report, the hand-off views and the path classes, and the
  cell split from commit a64679f on the same build.

Open and known limits:

- A second clean `make signoff` at the release commit was not run. Its design inputs are those of 7bfc128,
  and r14 and r15 show the flow repeating its databases exactly up to the ECO.
- `act_unready` cannot rise under the specification's rules, so no bench run raises it. `make
  prove-unready` proves it stays low at vector lengths 32 and 64 and finds no rise to depth 30 at any
  length. Each task has ended as it should on its own, but the whole target has not finished in one run
  (length 64 took 7 minutes once and was stopped after 21 minutes another time). The proof at length 128
  and the unbounded one did not finish in 30 minutes.
- The lane count is 6, not the planned 8, and the block has about 98,000 placed cells against the planned
  50,000 (see the specification's Sizing section and run r01). About 16,000 of them are hold buffers
  (`make cell-split`).
- SRAM timing, power and the DRC of the SRAMs rest on the macros' abstract views (typical Liberty with a
  10% derate, LEF, a stated 1.5 mW each), so those figures are estimates.
- The kit has no antenna rules and the platform no metal fill rules, so neither is checked.

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| 4-bit pass at LENGTH 4,096 | 576 cycles, no stall lost | 576 cycles, no stall | `signoff` bench, r15 |
| Setup, both modes, SS/TT/FF | met | +8.9 ps | r15, sign-off |
| Hold, both modes, SS/TT/FF | met | +4.3 ps | r15, sign-off |
| Port budgets and port-register skew | sign-off `clocks` | 45.4 ps of 50 ps | r15, sign-off |
| Clock skew, insertion, slew | sign-off `clocks`, `make clock-report` | skew 97.1 ps, mean insertion 292 ps at SS, slew 48.1 ps | r15 |
| SLVT share | at most 28% of cells | 0.40% | r15, `make slvt-share` |
| Static IR drop per rail | at most 2% | VDD 1.18% | r15, sign-off (estimate: SRAMs at 1.5 mW) |
| Outline | 1.5:1, long side N-S, 52% start | 145.584 x 218.160 um core, die 32,551 um2 of at most 32,600 | r15, `make check-floorplan` |
| Layers | signals M1-M7, supplies M8-M9 | met | r15, sign-off `routing` |
| Routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS clean | r15, sign-off |
| Coverage | 90% of lines and branches | 99.4% and 98.9% | r15 |
| Planned size | about 50,000 placed cells | 98,986 cells, 6 lanes, 8 SRAMs | r15 |

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of `signoff` (lock, design, bench, coverage, mutants), the flow through
placement, the placed design's floorplan, scan and supply checks, and `signoff run --early` on the placed
database.

`make signoff` rebuilds everything from a clean checkout to GDS (synthesis, floorplan, placement with the
scan stitch, clock tree, routing and the routed ECO), builds the hand-off views, runs `signoff run
signoff/wde.toml --record`, and then the project's own checks, each of which must print its own PASS line
with its figure:

| Target | Checks |
|---|---|
| `check-floorplan` | starting utilization (52%), aspect ratio (1.5:1), macros, pins, chains, layers |
| `check-supply` | every supply pin on its net, the grid reaching every macro |
| `xcheck` | four-state simulation (Icarus): no control output unknown after reset |
| `scan-shift` | a pattern flushed through all sixteen chains of the final netlist |
| `slvt-share` | SLVT cells at most 28% of the cells |
| `clock-report` | skew, insertion delay, gated against free branches and clock slew at each corner and mode |
| `views` | hand-off views against the database, the port table and the port budgets (`VIEWS PASS`) |
| `path-classes` | worst setup path of each path class at SS and worst hold at FF, on sign-off's parasitics |
| `cell-split` | placed cells and area by class (logic, scan flops, clock, repair and hold buffers, taps) |

A check that fails is open when `signoff/pending` has a row under its name, and fails the target otherwise.
Each check has a test of its own that must fail on a deliberate fault (`make test-placed-checks test-xcheck
test-scan-shift test-slvt-share test-views test-report-scripts`). The stages alone are `make synth floorplan place cts route
final`, the bench alone is `make sim`, and `make views` writes the hand-off views (GDS, LEF, Liberty at SS
and FF, netlist, SPEF, SDC) and checks them. The LEF, Liberty and SDC views are committed in `views/`.

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its
ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, and SBY with ABC for
`make prove-unready`, which runs outside CI. `build/` holds
every result and can be a link to a cache folder.

## Documents

- `doc/spec.rst`: the specification (function, arithmetic, micro-architecture, stall, clocking, reset,
  scan, floorplan, RTL freeze).
- `doc/interface.rst`: ports, registers and the outcome of each request that can meet another.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration.
- `doc/release.rst`: the release, its views, checksums and known limits.
- `runs/`: the run table, a record of each run that decided something, and `signoff.csv`, the figures of
  the recorded sign-off run.
