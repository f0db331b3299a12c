r28: the block laid out anew from its repaired sources
======================================================

The stall cause counters moved from the release 1.2 patch into the RTL with four repairs (configuration
capture under presetn, STATUS at the start of a core reset, the read slot before a 3-bit pass end, the sign
of a zero product), so the block was laid out again from its sources. ``make final NUM_CORES=10`` ran in a
fresh clone of commit 801816a with an empty build folder outside the project's parent folder, from 16:15.
Synthesis gave 67,757 cells (release 1.1: 66,012), and the floorplan a core of 140.616 x 211.140 um and a
die of 142.776 x 213.300 um (30,454 um2, against 29,994).

Routed ECO
----------

The routed ECO stage (``5_3_fillcell``) stopped at 17:28 on its own guard::

    ECO hold: 14 delay cells added; worst hold 6.03 ps, worst setup -5.90 ps on the extraction
    Error: fillcell.tcl, 16 ECO: hold 6.03 ps or setup -5.90 ps missed after the hold rounds

The path, printed by a run with a report added ahead of the error, goes from ``scan_en`` to the SE pins of
the register file's copy registers, under the 1 ns bound of the clk to pclk crossing that the flow's SDC
applies with ``scan_en`` free::

    400.00  717.25 v input external delay
     31   63.40   26.48   32.49  858.00 v place7519/Y (BUFx24_ASAP7_75t_SL)
      8   10.94   24.62   98.13  956.13 v clone8146/Y (BUFx16f_ASAP7_75t_SL)
                 25.82    3.22  959.35 v u_regs/copy_stall_count_q[16]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_L)
                        -46.55  953.45   library setup time
                                 -5.90   slack (VIOLATED)

Its drivers are already SLVT and the 98 ps is the wire to the south strip. No sign-off mode has this path:
func holds ``scan_en`` at 0 and shift runs both clocks at 10 ns. Three changes to ``flow/scripts/eco.tcl``
followed, each run through the stage again:

* A setup repair after the hold rounds. It reported +15.0 ps, and the extraction read back gave -5.90 ps
  again on the same path.
* The extraction read back now gives a net whose pins changed the placement estimate, since the SPEF gives
  it the wires of its old pins (STA-1651 for each such pin). The path stayed at -5.90 ps: its nets had not
  changed.
* Setup after the hold rounds is judged in func with ``scan_en`` at 0. The guard passed with +4.75 ps in
  func, the route ended clean, and sign-off's timing checks on that build (A) passed with setup +2.5 ps at
  SS and hold +2.8 ps at FF: below the +8.9 ps that release 1.1's job asked. The worst path was the FP32
  accumulate loop of pair 1 (``f2_operand_q[25]`` to ``f3_sum_q[24]``), which the setup repair had taken to
  +15.0 ps and the hold repair, which may spend setup down to 0, back to +4.75 ps.

The fourth change repairs setup once more, on the extraction and in func, whenever it is under the 15 ps
margin after the hold rounds::

    ECO setup after hold: 4.75 ps on the extraction, repaired again
    ECO hold: 0 delay cells added; worst hold 6.03 ps, worst setup 15.04 ps in func (-5.90 ps with scan_en free) on the extraction
    ECO changes: 176 new cells, 143 resized, 0 moved, 869 nets to route again (163 by their pins alone), 70677 nets keep their wires
    ECO route: 0 violations after 1 attempts, on 0 nets

The flow's final report of that build (B) reads +11.69 ps in ``clk`` and +1.13 ps on the ``scan_en`` path.

Supply vias
-----------

On build B, ``make views`` passed once the pin table followed the new outline, and ``make signoff-config``
gave::

    FAIL  drc          3 of 4 items passed, 629 s
            fail rule/V8.AUX.1: 3 of 'V8 must be inside M8 and M9' at (50.00, 111.91) in wde, (50.00, 145.94) in wde, (50.00, 191.30) in wde; stock blocks have none
    SIGNOFF FAIL wde (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, antenna, levels, faults, record

with every other check and every project check passing. Each marked via lies where an M8 strap of VSS that
ends at lane 1's or lane 0's SRAM halo (x = 49.966 um) meets an M9 strap of VSS that ends at x = 50.000 um.
pdngen put its 40 nm wide V8 in that 34 nm overlap::

    VSS M8 49966 111865 71600 111965 STRIPE
    VSS M9 49360 1040 50000 212260 STRIPE
    VSS via:via8_9_28_100_1_1_114_114 49966 111865 50006 111965 STRIPE

The deck ran on 66 of 330 windows. The final report stage (``flow/scripts/final.tcl``) now removes every V8
via on an M8 strap that its two straps do not enclose, and leaves the SRAMs' via stacks, whose M8 is a fill
shape, alone::

    SUPPLY VIAS: 8 of 504 V8 vias on M8 straps removed

Only the final stage ran again (build C), and then ``make signoff-config NUM_CORES=10`` with the clone at
the content of commit d8817ef.

Sign-off
--------

``make signoff-config NUM_CORES=10`` on build C, from 20:01::

    VIEWS PASS
    SIGNOFF PASS wde: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    figures: bench_pass_cycles=576 bench_stall_cycles=0 synth_cells=67757 die_area_um2=30454 core_area_um2=29690 cell_area_um2=9544.9 wire_length_um=3.495e+05 power_mw=59.418 period_ns=1 setup_slack_ns=0.01169 hold_slack_ns=0.002779 timed_endpoints=35595 exceptions=10 excepted_endpoints=644 max_delays_ns=1.5

followed by PASS for every project check (check-floorplan, check-supply, xcheck, scan-shift, slvt-share,
clock-report, path-classes, cell-split, power-split, views). ``--record`` wrote ``runs/signoff.csv``, from
which the rows of the release 1.2 ECO's configuration were then removed. ``drc`` passed its three items,
``ir`` read 0.86% on VSS and 0.64% on VDD, and ``goals`` passed its five. ``lock`` was not applicable,
because the clone lay outside the project's parent folder; the function checks of the same sources in the
project's checkout (``signoff run signoff/wde.toml --only lock,design,bench,coverage,mutants``) compared the
lock and passed, with lines 99.5% and branches 99.2% covered and one control mutant (97, the running bit's
copy condition, ``u_regs.fresh_copy``) surviving, as before. The views of build C are byte for byte those
committed from build B, and ``make test-views`` on build B's views caught all 20 faults, the new
``held_scan_enable`` among them::

    FAIL sdc_clocks_ss: 5533 of 8377 registers have no clock in mode shift ...; 5694 of 8369 scan links are untimed

The layout picture ``runs/r28_routed.png`` is drawn from build C's ``6_final.odb`` (``make picture``).

Tests of the repairs
--------------------

Each new test fails on the sources before the repairs and passes after them, in the bench runs that carry
it (sign-off takes at most twelve runs, so they run behind resets, backpressure and decode):

* ``resets``: ``register reset 2.1 ns after rst_n rose: STATUS still reads 0x0 after 100 reads, with 56 act
  beats and 72 lane 0 beats taken`` (seed 6) and ``stopped core, reset 20.47 ns into the reads: STATUS reads
  0x4 once core_reset shows, expected 0xc``.
* ``backpressure``: ``3-bit job of length 96, pclk 0.10 ns after an even clk edge: STALL_COUNT and
  INPUT_WAIT_COUNT stepped 1 and 1`` (seeds 3 and 13).
* ``decode``: ``job 7 vector 0 pass 0 lane 0: result 00000000, model 80000000`` (seed 4).

Every run of ``make sim`` passes on the repaired sources, the wrap bench passes and fails on its fault, and
``make xcheck`` passes.

Before and after
----------------

Release 1.1 is run r24; r28 is build C. Sign-off's figures are its own; the rest come from the project's
checks on each build.

================================  ==================  ==================
Figure                            1.1 (r24)           r28
================================  ==================  ==================
synthesized cells                 66,012              67,757
die                               29,994 um2          30,454 um2
standard-cell area (sign-off)     9,350.8 um2         9,544.9 um2
placed cells                      69,474              70,512
power at SS, workload             60.16 mW            59.42 mW
setup at SS                       +15.7 ps            +11.7 ps
hold, worst (FF)                  +5.9 ps             +2.8 ps
clock skew at SS in func          36.6 ps             35.0 ps (sign-off 32.6 ps)
clock slew (sign-off)             41.9 ps             50.3 ps
hold buffers                      3,807               3,202
clock buffers                     1,643               1,505
SLVT share                        0.10%               0.31%
IR drop, VSS and VDD              1.04%, 0.61%        0.86%, 0.64%
================================  ==================  ==================

Path classes (``make path-classes``, worst setup at SS in func, ps): ingress 55.0, broadcast 11.7, aligner
587.4, stall_gate 140.0, stall_enable 16.6, fp_loop 17.0, sram_in 99.8, sram_out 540.5, weight_ports 138.6,
result_ports 121.0, apb 5,150.7, hold in func and shift 2.8. Against r24, sram_in lost 165 ps and
stall_gate 92 ps: a ring read now also depends on the next take's pops, and ``stall_q`` selects them.

CI
--

``.ci/run`` on a fresh clone of commit 2f410fc, with an empty HOME, ran ``make ci`` to its end in 16
minutes (20:29 to 20:45): the function checks (lock not applicable outside the parent folder), placement,
``make wrap test-wrap``, the placed checks and their faults, and ``signoff run --early`` (``SIGNOFF PARTIAL``,
4 passed).

Not run, or open
----------------

* No ``make signoff`` of one commit from a clean checkout was run for these sources, and no release was cut.
  The layout is that of 801816a's flow with d8817ef's ECO and final stages; every file that a stage reads is
  the same in both commits, but a clean run of d8817ef has not shown that it repeats the layout.
* The flow's own final report reads +1.1 ps on the ``scan_en`` path to the register file under the 1 ns
  crossing bound, which no sign-off mode has.
* ``make prove-unready`` was not run.
