# Arakan-WDE: weight dot engine

The weight dot engine is the block of our LLM serving accelerator that multiplies quantized weights by a
broadcast INT8 activation vector. Each of its six lanes computes one output channel's dot product from a
stream of records, a BF16 group scale followed by 32 weights of 2, 3, 4 or 8 bits, and accumulates the
scaled group sums in FP32. It is a flat hard macro on ASAP7 at 1.0 GHz with eight SRAM macros, built from
SystemVerilog through OpenROAD-flow-scripts with the project's own floorplan, power-grid, clock-tree, ECO
and repair scripts.

![routed layout](runs/routed.png)

## Status

The macro is routed to GDS at full size (6 lanes), and the whole sign-off has been run on it. The design is
**not signed off**. The RTL is frozen (see the specification's RTL freeze section).

Figures come from run r12 (commit e2cbff4, an ECO round on the layout of r10, whose netlist and
placement come from the clean-checkout `make signoff` run r09), read by `signoff run` and the project's
checks. With the pending list of this commit the command's verdict on r12 is SIGNOFF OPEN: every check
passes except the RTL pairing below. The run records are in `runs/`, and `runs/signoff.csv` holds the recorded figures.

Closed:

- Function: `signoff` bench, coverage (99% of lines and branches), mutants, gate-level simulation of the
  synthesized and the final netlist, and equivalence of the final netlist with the synthesized one pass.
  The sustained 4-bit workload measures 576 cycles between results with no stall.
- Timing: setup and hold are met in modes func and shift at SS, TT and FF with extracted parasitics
  (setup +6.2 ps, hold +3.5 ps). Slew and capacitance are met. Clock skew is 67.4 ps, port-register skew
  33.9 ps, clock slew 43.1 ps.
- Routing (0 rule violations), DRC (0 markers in judged rules), LVS (no short, no open, GDS complete),
  clock-domain crossings, constraints and exceptions, the power grid, static IR drop (1.32% on VDD),
  power (63.5 mW at SS on the workload run), placement and macros pass.
- Every project check passes under `make signoff`: floorplan (52.1% starting utilization, 1.499:1), supply,
  X after reset, scan shift through all sixteen chains, SLVT share (0.38%) and the clock report.
- `make ci` runs the function checks with coverage and mutants, and the flow through placement.

Open (each stands in `signoff/pending` with its figure):

- A clean-checkout `make signoff` at this commit has not been run. Its first run (r09) used an earlier
  form of the ECO, and r12's layout went through two ECO rounds where a clean build makes one.
- The RTL check against the final netlist leaves 206 registers unmatched behind 8 RTL registers that
  synthesis merged with equal ones (in the sequencer's window and need fields). They were paired before
  the ECO (r06). Removing the duplicated registers from the RTL is the likely fix.
- No bench run raises the activation-window stall source (`act_unready`); its logic is reached only by
  reasoning, and forcing it off passes every run.
- The lane count is 6, not the planned 8, and the block has about 98,000 cells against the planned
  50,000 (see the specification's Sizing section and run r01).
- SRAM power and the DRC of the SRAMs rest on the macros' abstract views (typical Liberty, LEF, a stated
  1.5 mW each), so those figures are estimates.

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| 4-bit pass at LENGTH 4,096 | 576 cycles, no stall lost | 576 cycles, no stall | `signoff` bench, r12 |
| Setup, both modes, SS/TT/FF | met | +6.2 ps | r12, sign-off |
| Hold, both modes, SS/TT/FF | met | +3.5 ps | r12, sign-off |
| Port budgets and port-register skew | sign-off `clocks` | 33.9 ps of 50 ps | r12, sign-off |
| Clock skew, insertion, slew | `make clock-report`, sign-off `clocks` | skew 74.5 ps, mean insertion 297 ps at SS; slew 43.1 ps | r12 |
| Gated against free branches | balanced | means 295.4 and 302.2 ps at SS | r12, `make clock-report` |
| SLVT share | at most 28% of cells | 0.38% (371 of 98,033) | r12, `make slvt-share` |
| Static IR drop per rail | at most 2% | VDD 1.32%, VSS 0.91% | r12, sign-off |
| Outline | 1.5:1, long side N-S, 52% start | 145.584 x 218.160 um, 52.1% | r09, `make check-floorplan` |
| Layers | signals M1-M7, supplies M8-M9 | met (sign-off `routing` top layers) | r12 |
| Routing, DRC, LVS | clean | 0 violations, 0 judged markers, GDS complete | r12, sign-off |
| Coverage | 90% of lines and branches | 99.4% and 98.9% | CI |
| Planned size | about 50,000 placed cells | about 98,000 cells, 6 lanes, 8 SRAMs | r12 |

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

A check that fails is open when `signoff/pending` has a row under its name, and fails the target otherwise.
Each check has a test of its own that must fail on a deliberate fault (`make test-placed-checks test-xcheck
test-scan-shift test-slvt-share test-views`). The stages alone are `make synth floorplan place cts route
final`, the bench alone is `make sim`, and `make views` writes the hand-off views (GDS, LEF, Liberty at SS
and FF, netlist, SPEF, SDC) and checks them. The LEF, Liberty and SDC views are committed in `views/`.

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its
ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog and KLayout. `build/` holds
every result and can be a link to a cache folder.

## Documents

- `doc/spec.rst`: the specification (function, arithmetic, micro-architecture, stall, clocking, reset,
  scan, floorplan, RTL freeze).
- `doc/interface.rst`: ports, registers and the outcome of each request that can meet another.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table, a record of each run that decided something, and `signoff.csv`, the figures of
  the recorded sign-off run.
