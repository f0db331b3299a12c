# Arakan-WDE: weight dot engine

The weight dot engine is the block of our LLM serving accelerator that multiplies quantized weights by a
broadcast INT8 activation vector. Each of its six lanes computes one output channel's dot product from a
stream of records, a BF16 group scale followed by 32 weights of 2, 3, 4 or 8 bits, and accumulates the
scaled group sums in FP32. It is a flat hard macro on ASAP7 at 1.0 GHz with eight SRAM macros, built from
SystemVerilog through OpenROAD-flow-scripts with the project's own floorplan, power-grid, clock-tree, ECO
and repair scripts.

![routed layout](runs/routed.png)

## Status

**Release 1.1** at commit 1b9cca8 is the signed-off release: `make signoff NUM_CORES=14` from a clean
checkout of that commit (run r24) gave `SIGNOFF PASS wde: 29 passed` with an empty `signoff/pending` and
every project check passing, and `signoff run signoff/wde.toml --release` at that commit on that build gave
`SIGNOFF PASS wde: 30 passed; not applicable: frozen, antenna, levels, faults`. It is the area and power
recovery of release 1.0 on the same RTL, and meets every goal of its job: standard-cell area 9,350.8 um2 (at
most 10,500), power 60.2 mW at SS on the workload (at most 61.0), die 29,994 um2 (at most 32,551), 3,807
hold buffers (at most 4,000) and 36.6 ps of clock skew at SS in func (at most 50). Its figures are in the
targets table below, and `doc/release.rst` lists its views, checksums and known limits. Run r24's layout is,
stage by stage, the same database as build f5 of run r22, from which the committed views were written, and
as run r23's clean build.

**Release 1.2** (stall cause counters, a functional ECO on release 1.1's routed database) is not
released, so release 1.1 remains the signed-off release. Its ECO build g40 of run r27 (this commit's
scripts, on a base rebuilt from release 1.1's RTL, constraints and flow scripts) gave `SIGNOFF PASS
wde_eco: 30 passed; not applicable: antenna, levels, faults, record` with `signoff run
signoff/wde_eco.toml -j 14 --record`, which wrote its figures to `runs/signoff.csv`, and every project
check passes on it, `make clock-report` with 36.0 ps of `clk` skew at SS. The new flops of the core clock
now hang on a branch of their own, fed from the clock's root through a chain of buffers, so that no other
net of the tree gains a pin. Two targets of the job stay open in `signoff/pending`, each with its figure and
cause:

- Setup at SS is +4.7 ps, where the job asks at least +8.9 ps: the bits of `input_wait_count` sit behind
  two of the branch's buffers, and the count's carry path from bit 0 to bit 30 gets 6.4 ps less clock than
  it would behind one. The skew took five builds (g25, g26, g33, g38 and g40, runs r26 and r27); the count
  on one buffer of its own is the next build.
- The path classes that start at `stall_q` lose slack against r24 (stall_enable 28.0 to 18.9 ps in g40),
  where the job asks every class that the ECO does not touch to stay within 1 ps. Every tree net that gains
  a pin is routed again, and `stall_q`'s clock comes later (334.5 to 341.1 ps in g40). `make path-classes`
  reports the classes but does not hold them to r24's.
- No `make signoff` from a clean checkout and no `--release` run of release 1.2 has been made, since no
  build met every target.

What stands: the specification (`doc/interface.rst`, Stall causes; `doc/spec.rst`, Release 1.2 ECO; review
rows E1 to E11), `eco/rtl.patch` and `eco/tb.patch` on a copy of the frozen sources (`make eco-sources`),
`make eco` from the routed release 1.1 database (`eco/eco.tcl`), release 1.2's views under `eco/views/`,
and `make eco-wrap` with its fault. The RTL, constraints and flow scripts of release 1.1 are byte-equal to
1b9cca8's (`git diff --stat 1b9cca8 -- rtl flow constraints` is empty). One control mutant of the ECO
configuration (96, the running bit's copy condition) survives as a listed miss (run r26).

**Release 1.0** at commit fe74e79 stays buildable from its commit, and its entry in `doc/release.rst`
stays.

What changed in release 1.1:

- Synthesis runs Yosys's own ABC pass and maps with the ABC delay script, except the three FP32 pair
  units, which keep release 1.0's mapping (run r17): 66,020 cells against 81,215.
- The outline follows the smaller netlist at 52% starting utilization: core 139.536 x 209.520 um, die
  29,994 um2 against 32,551 (review rows F1 to F3).
- The clock tree is built without dummy loads and balanced after the build (run r18).
- Hold repair uses the HB delay cells and a 6 ps margin derived from the measured estimate error (run r16),
  and the routed ECO repairs setup to 15 ps (run r19).
- The routed ECO extracts in a session of its own, routes again only the nets that it changed and keeps
  every other wire, and removes the tree's hold cells that extraction shows idle (run r21).
- The clock balance uses BUFx3, calibrated by the measured routed delay per balancing buffer, and the
  SRAMs' clock buffers go in with the tree (runs r21, r22): 60.2 mW against 62.4 mW with BUFx12f.
- The ECO reads the extraction again after its hold repair and puts a delay cell ahead of each endpoint
  still under the margin, and violations that its route leaves are routed again in new sessions (run r22).
- The SDC views are plain SDC per mode and corner, and `scripts/check_views` fails on a view that sources or
  calls anything outside SDC.
- `make cell-split` fails above 4,000 hold buffers, `make clock-report` above 50 ps of skew at SS in func,
  and `make power-split` splits the power by cell group.

Known limits, in both releases:

- `act_unready` cannot rise under the specification's rules, so no bench run raises it. `make
  prove-unready` proves it stays low at vector lengths 32 and 64 and finds no rise to depth 30 at any
  length. The whole target has not finished in one run, and the proofs at length 128 and unbounded did not
  finish in 30 minutes.
- The lane count is 6, not the planned 8, and the block has more placed cells than the planned 50,000 (see
  the specification's Sizing section).
- SRAM timing, power and the DRC of the SRAMs rest on the macros' abstract views (typical Liberty with a
  10% derate, LEF, a stated 1.5 mW each), so those figures are estimates.
- The kit has no antenna rules and the platform no metal fill rules, so neither is checked.

## Targets

Release 1.0's figures come from run r15 (`make signoff` from a clean checkout, the release run at fe74e79),
release 1.1's from run r24 (`make signoff` from a clean checkout of 1b9cca8, the release run at 1b9cca8).
The release 1.2 column is ECO build g40 of run r27 (this commit's scripts, `signoff run --record` and the
project's checks on that build); release 1.2 is not released. Sign-off's figures are its own; the rest come
from the project's checks on the same build.

| Target | Required | Release 1.0 (r15) | Release 1.1 (r24) | Release 1.2 build (r27, g40) |
|---|---|---|---|---|
| 4-bit pass at LENGTH 4,096 | 576 cycles, no stall lost | 576 cycles, no stall | 576 cycles, no stall (RTL unchanged) | 576 cycles, no stall |
| Setup, both modes, SS/TT/FF | met, 1.1 at least +8.9 ps | +8.9 ps | +15.7 ps at SS | **+4.7 ps at SS, open** (1.2 at least +8.9 ps) |
| Hold, both modes, SS/TT/FF | met | +4.3 ps | +5.9 ps at FF (SS +8.2, TT +6.0) | +5.0 ps at FF (SS +8.2, TT +4.9) |
| Port budgets and port-register skew | sign-off `clocks` | 45.4 ps of 50 ps | 19.2 ps of 50 ps (FF) | 21.1 ps of 50 ps (FF) |
| Clock skew at SS in func | `make clock-report`, 1.1 at most 50 ps | 104.1 ps (sign-off 97.1 ps) | 36.6 ps (sign-off 34.9 ps) | 36.0 ps (sign-off 41.4 ps) |
| Clock insertion, slew | sign-off `clocks` | mean 292 ps at SS, slew 48.1 ps | mean 309.5 ps at SS, slew 41.9 ps | mean 312.1 ps at SS, slew 41.9 ps |
| Clock buffers | 1.1 fewer than 1.0 | 1,657 | 1,643 (SRAM clock buffers included) | 1,672 (29 ECO clock buffers) |
| Hold buffers | 1.1 at most 4,000 (`make cell-split`) | 16,914 | 3,807 | 3,815 |
| Standard-cell area | 1.1 at most 10,500 um2 | 11,709.2 um2 | 9,350.8 um2 | 9,563.8 um2 |
| Power at SS, workload | 1.1 at most 61.0 mW | 63.5 mW (estimate) | 60.2 mW (estimate) | 60.40 mW (estimate) |
| Die | 1.1 at most 32,551 um2 | 32,551 um2 | 29,994 um2 | 29,994 um2 (unchanged) |
| SLVT share | at most 28% of cells | 0.40% | 0.10% | 0.11% |
| Static IR drop per rail | at most 2% | VDD 1.18% | VSS 1.04%, VDD 0.61% | VSS 1.03%, VDD 0.61% |
| Outline | 1.5:1, long side N-S, 52% start | core 145.584 x 218.160 um | core 139.536 x 209.520 um | unchanged |
| Layers | signals M1-M7, supplies M8-M9 | met | met | met |
| Routing, DRC, LVS | clean | clean | clean | clean |
| Coverage | 90% of lines and branches | 99.4% and 98.9% | 99.4% and 98.9% | 99.4% and 98.9% (patched copy) |
| Placed cells | about 50,000 planned | 98,986 | 69,474 | 71,061 |

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of `signoff` (lock, design, bench, coverage, mutants) for release 1.1 and, on
the patched copy that `make eco-sources` writes, for release 1.2 (`signoff/wde_eco.toml`, beside the
placement), the flow through placement, the wrap bench of the cause counters and its fault (`make eco-wrap
test-eco-wrap`), the placed design's floorplan, scan and supply checks, and `signoff run --early` on the
placed database.

`make signoff` rebuilds everything from a clean checkout to GDS (synthesis, floorplan, placement with the
scan stitch, clock tree, routing and the routed ECO), then the release 1.2 ECO on that database (`make eco`:
the patched copy's synthesis, `eco/eco.tcl`, the reroute, the final report and GDS), and judges each release
in turn: it builds that release's hand-off views, runs `signoff run signoff/wde.toml --record` or
`signoff run signoff/wde_eco.toml --record`, and then the project's own checks on that release's layout,
each of which must print its own PASS line with its figure:

| Target | Checks |
|---|---|
| `check-floorplan` | starting utilization (52%), aspect ratio (1.5:1), macros, pins, chains, layers |
| `check-supply` | every supply pin on its net, the grid reaching every macro |
| `xcheck` | four-state simulation (Icarus): no control output unknown after reset |
| `scan-shift` | a pattern flushed through all sixteen chains of the final netlist |
| `slvt-share` | SLVT cells at most 28% of the cells |
| `clock-report` | skew, insertion delay, gated against free branches and clock slew at each corner and mode; fails above 50 ps of skew at SS in func |
| `views` | hand-off views against the database, the port table and the port budgets (`VIEWS PASS`) |
| `path-classes` | worst setup path of each path class at SS and worst hold at FF, on sign-off's parasitics |
| `cell-split` | placed cells and area by class (logic, scan flops, clock, repair and hold buffers, taps); fails above 4,000 hold buffers |
| `power-split` | power at SS on the workload by cell group (clock tree, registers, logic, hold and repair buffers, SRAMs) |

A check that fails is open when `signoff/pending` has a row under its name, and fails the target otherwise.
Each check has a test of its own that must fail on a deliberate fault (`make test-placed-checks test-xcheck
test-scan-shift test-slvt-share test-views test-report-scripts`). The stages alone are `make synth floorplan place cts route
final`, the bench alone is `make sim`, and `make views` writes the hand-off views (GDS, LEF, Liberty at SS
and FF, netlist, SPEF, plain SDC per mode and corner) and checks them. The LEF, Liberty and SDC views are
committed in `views/` for release 1.1 and in `eco/views/` for release 1.2.

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its
ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, patch and rsync, and
SBY with ABC for
`make prove-unready`, which runs outside CI. `build/` holds
every result and can be a link to a cache folder.

## Documents

- `doc/spec.rst`: the specification (function, arithmetic, micro-architecture, stall, clocking, reset,
  scan, floorplan, RTL freeze).
- `doc/interface.rst`: ports, registers and the outcome of each request that can meet another.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration.
- `doc/release.rst`: the releases, their views, checksums and known limits.
- `eco/`: the release 1.2 ECO (RTL and testbench patches, the ECO script, its committed views).
- `runs/`: the run table, a record of each run that decided something, and `signoff.csv`, the figures of
  the recorded sign-off run.
