# Arakan-WDE: weight dot engine

The weight dot engine is the block of our LLM serving accelerator that multiplies quantized weights by a
broadcast INT8 activation vector. Each of its six lanes computes one output channel's dot product from a
stream of records, a BF16 group scale followed by 32 weights of 2, 3, 4 or 8 bits, and accumulates the
scaled group sums in FP32. It is a flat hard macro on ASAP7 at 1.0 GHz with eight SRAM macros, built from
SystemVerilog through OpenROAD-flow-scripts with the project's own floorplan, power-grid, clock-tree, ECO
and repair scripts.

![routed layout](runs/r28_routed.png)

## Status

**The current sources** carry the stall cause counters in the RTL, four repairs and shift-mode views that
time every scan link, laid out anew from their sources in run r28. `make final NUM_CORES=10` in a fresh
clone of commit 801816a built the layout. Its routed ECO stage stopped on its own setup guard, and the ECO
and final stages ran again with the `flow/scripts/eco.tcl` and `flow/scripts/final.tcl` of commit d8817ef
(run r28 gives each run and the supply-via fix). With the clone at the content of d8817ef, whose RTL,
constraints and flow scripts made every stage of the layout, `make signoff-config NUM_CORES=10` gave
`SIGNOFF PASS wde: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record` with `signoff
run signoff/wde.toml -j 10 --record`, which wrote its figures to `runs/signoff.csv`, and every project
check passed. `signoff/pending` is empty. No release has been cut from these sources, and no clean `make
signoff` of one commit has been run for them, so **release 1.1** at commit 1b9cca8 remains the signed-off
release.

The changes against release 1.1:

- The stall cause counters (INPUT_WAIT_COUNT and RESULT_WAIT_COUNT with their shadows), first made as a
  functional ECO on release 1.1's routed database, are part of the RTL and the bench.
- presetn clears the enable one pclk edge before it resets WIDTH, LENGTH and PASSES, and pass control loads
  the configuration only at the clk edge that starts a job, so a job that presetn meets runs the
  configuration that was written and stops, where it used to run the reset configuration and hang.
- STATUS reads stale from the first pclk edge at which core_reset is seen, and the core's status word has
  no reset, so a core reset never changes a word that the APB side is loading.
- A lane may read its ring into a full refill buffer when the next take pops as the word lands, and a
  refused landing is read again, so a 3-bit pass end loses no read slot and no input stall is counted with
  every source offering.
- A zero product is negative exactly when S and the scale differ in sign.
- The shift views hold the scan flops' SE pins and leave `scan_en` free, so a stock OpenSTA with the kit's
  Liberty clocks every register behind a clock gate, and the views check fails when it does not.
- The routed ECO gives a net whose pins it changed the placement estimate when it reads the extraction
  back, judges setup in func as sign-off does and repairs setup once more after the hold rounds.

The functional ECO of release 1.2 (`eco/`: RTL and testbench patches, `eco/eco.tcl`, its configuration
`eco/wde_eco.toml` and views) is no longer part of the build or CI. Its scripts run as they are at commit
5101c51, where the README gives its last figures (build g40 of run r27).

**Release 1.1** at commit 1b9cca8: `make signoff NUM_CORES=14` from a clean checkout of that commit (run
r24) gave `SIGNOFF PASS wde: 29 passed` with an empty `signoff/pending` and every project check passing,
and `signoff run signoff/wde.toml --release` at that commit gave `SIGNOFF PASS wde: 30 passed; not
applicable: frozen, antenna, levels, faults`. `doc/release.rst` lists its views, checksums and known
limits. **Release 1.0** at commit fe74e79 stays buildable from its commit, and its entry stays too.

The figures of run r28 in the targets table meet every target that release 1.1 met. `lock` is not applicable
in r28's clone, which lay outside the project's parent folder; the function checks of the same sources
(`signoff run --only lock,design,bench,coverage,mutants`) compared the lock and passed. One control mutant
(the running bit's copy condition, `u_regs.fresh_copy`) survives, as in release 1.1's bench and the ECO's, and
stays a listed miss.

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

Known limits:

- `act_unready` cannot rise under the specification's rules, so no bench run raises it. `make
  prove-unready` proves it stays low at vector lengths 32 and 64 and finds no rise to depth 30 at any
  length. The whole target has not finished in one run, and the proofs at length 128 and unbounded did not
  finish in 30 minutes.
- The lane count is 6, not the planned 8, and the block has more placed cells than the planned 50,000 (see
  the specification's Sizing section).
- SRAM timing, power and the DRC of the SRAMs rest on the macros' abstract views (typical Liberty with a
  10% derate, LEF, a stated 1.5 mW each), so those figures are estimates.
- The kit has no antenna rules and the platform no metal fill rules, so neither is checked.
- The flow's own final report reads +1.1 ps on `scan_en`'s path to the register file's SE pins under the
  1 ns clock crossing bound. No sign-off mode has that path, and the routed ECO judges setup in func with
  `scan_en` at 0 (run r28).
- Run r28 is not a clean `make signoff` of one commit: its flow ran at 801816a and its ECO and final stages
  at d8817ef, whose stage inputs are the same files.

## Targets

Release 1.0's figures come from run r15 (`make signoff` from a clean checkout, the release run at fe74e79),
release 1.1's from run r24 (`make signoff` from a clean checkout of 1b9cca8, the release run at 1b9cca8),
and the current sources' from run r28 (the layout of commit d8817ef, `signoff run --record` and the
project's checks on it). Sign-off's figures are its own; the rest come from the project's checks on the
same build.

| Target | Required | Release 1.0 (r15) | Release 1.1 (r24) | Current sources (r28) |
|---|---|---|---|---|
| 4-bit pass at LENGTH 4,096 | 576 cycles, no stall lost | 576 cycles, no stall | 576 cycles, no stall | 576 cycles, no stall |
| Setup, both modes, SS/TT/FF | met, 1.1 at least +8.9 ps | +8.9 ps | +15.7 ps at SS | +11.7 ps at SS |
| Hold, both modes, SS/TT/FF | met | +4.3 ps | +5.9 ps at FF (SS +8.2, TT +6.0) | +2.8 ps at FF (SS +6.7, TT +9.1) |
| Port budgets and port-register skew | sign-off `clocks` | 45.4 ps of 50 ps | 19.2 ps of 50 ps (FF) | 15.4 ps of 50 ps |
| Clock skew at SS in func | `make clock-report`, 1.1 at most 50 ps | 104.1 ps (sign-off 97.1 ps) | 36.6 ps (sign-off 34.9 ps) | 35.0 ps (sign-off 32.6 ps) |
| Clock insertion, slew | sign-off `clocks` | mean 292 ps at SS, slew 48.1 ps | mean 309.5 ps at SS, slew 41.9 ps | mean 297.5 ps at SS, slew 50.3 ps |
| Clock buffers | 1.1 fewer than 1.0 | 1,657 | 1,643 (SRAM clock buffers included) | 1,505 |
| Hold buffers | 1.1 at most 4,000 (`make cell-split`) | 16,914 | 3,807 | 3,202 |
| Standard-cell area | 1.1 at most 10,500 um2 | 11,709.2 um2 | 9,350.8 um2 | 9,544.9 um2 |
| Power at SS, workload | 1.1 at most 61.0 mW | 63.5 mW (estimate) | 60.2 mW (estimate) | 59.4 mW (estimate) |
| Die | 1.1 at most 32,551 um2 | 32,551 um2 | 29,994 um2 | 30,454 um2 |
| SLVT share | at most 28% of cells | 0.40% | 0.10% | 0.31% |
| Static IR drop per rail | at most 2% | VDD 1.18% | VSS 1.04%, VDD 0.61% | 0.86% on the worse rail |
| Outline | 1.5:1, long side N-S, 52% start | core 145.584 x 218.160 um | core 139.536 x 209.520 um | core 140.616 x 211.140 um |
| Layers | signals M1-M7, supplies M8-M9 | met | met | met |
| Routing, DRC, LVS | clean | clean | clean | clean |
| Coverage | 90% of lines and branches | 99.4% and 98.9% | 99.4% and 98.9% | 99.5% and 99.2% |
| Placed cells | about 50,000 planned | 98,986 | 69,474 | 70,512 |

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of `signoff` (lock, design, bench, coverage, mutants) beside the flow through
placement, the wrap bench of the cause counters and its fault (`make wrap test-wrap`), the placed design's
floorplan, scan and supply checks, and `signoff run --early` on the placed database.

`make signoff` rebuilds everything from a clean checkout to GDS (synthesis, floorplan, placement with the
scan stitch, clock tree, routing, the routed ECO and the final stage), builds the hand-off views, runs
`signoff run signoff/wde.toml --record`, and then the project's own checks on the layout, each of which
must print its own PASS line with its figure:

| Target | Checks |
|---|---|
| `check-floorplan` | starting utilization (52%), aspect ratio (1.5:1), macros, pins, chains, layers |
| `check-supply` | every supply pin on its net, the grid reaching every macro |
| `xcheck` | four-state simulation (Icarus): no control output unknown after reset |
| `scan-shift` | a pattern flushed through all sixteen chains of the final netlist |
| `slvt-share` | SLVT cells at most 28% of the cells |
| `clock-report` | skew, insertion delay, gated against free branches and clock slew at each corner and mode; fails above 50 ps of skew at SS in func |
| `views` | hand-off views against the database, the port table and the port budgets, and every register clocked and every scan link timed with the plain views in a stock OpenSTA (`VIEWS PASS`) |
| `path-classes` | worst setup path of each path class at SS and worst hold at FF, on sign-off's parasitics |
| `cell-split` | placed cells and area by class (logic, scan flops, clock, repair and hold buffers, taps); fails above 4,000 hold buffers |
| `power-split` | power at SS on the workload by cell group (clock tree, registers, logic, hold and repair buffers, SRAMs) |

A check that fails is open when `signoff/pending` has a row under its name, and fails the target otherwise.
Each check has a test of its own that must fail on a deliberate fault (`make test-placed-checks test-xcheck
test-scan-shift test-slvt-share test-views test-report-scripts`). The stages alone are `make synth floorplan place cts route
final`, the bench alone is `make sim`, and `make views` writes the hand-off views (GDS, LEF, Liberty at SS
and FF, netlist, SPEF, plain SDC per mode and corner) and checks them. The LEF, Liberty and SDC views of
run r28's layout are committed in `views/`; release 1.1's are at its commit.

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its
ASAP7 platform, Yosys with read_slang, OpenROAD and its OpenSTA (`sta`), Verilator 5, Icarus Verilog,
KLayout, patch and rsync, and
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
- `eco/`: the functional ECO that first added the stall cause counters to release 1.1 (RTL and testbench
  patches, the ECO script, its configuration and views), outside the build and CI; it runs at 5101c51.
- `runs/`: the run table, a record of each run that decided something, and `signoff.csv`, the figures of
  the recorded sign-off run.
