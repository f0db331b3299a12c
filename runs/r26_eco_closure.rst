r26: release 1.2 ECO, placement, scan enable, clock and fill
============================================================

Run r25 left the ECO of release 1.2 with four faults: the copied cause counts missed setup by 207 ps, the
new ``pclk`` flops' clock pins slewed 289 ps, and the rows that the script had refilled broke FIN.W.2,
WELL.W.1 and the n-well taps. This run found the cause of each, changed ``eco/eco.tcl``, and built the ECO
again (builds g22 and g25) in the same build folder as r25, whose base results are byte-equal to run r24's.
Build g25, with this record's commit's scripts, passes ``signoff run signoff/wde_eco.toml`` (SIGNOFF PASS,
30 passed); ``make clock-report`` fails on its clock skew, which stays open, and no clean build or release
run of release 1.2 was made.

Builds g10 to g21 ran the script with ``ECO_STOP = placement``, which ends it after legalization with the
database and the timing report (two to five minutes at three or four threads). Their figures are the
script's own: release 1.1's extraction on every net that kept its pins and, from g17 on, the placement
estimate on every new or changed net. They rank the ideas; the routed figures of g22 are below.

Why the counts missed setup
---------------------------

The copied incrementer is no slower than release 1.1's own stall count. Both are the same chain of 13 OR
gates, which synthesis gives to a 32-bit count whatever its delay target: ``ABC_CLOCK_PERIOD_IN_PS = 600``
for the patched copy (build g11) gave the same netlist, 763 ps from the count's flop to bit 31 with no wire.
Release 1.1's stall count meets its clock with 40 ps to spare because placement packed it. The ECO had
spread it: every new cell without a placed neighbour started in the middle of the die, twenty rounds of
averaging left the cause counts there, 50 um from the status logic that reads them and among bins full to
100%, and the bins then pushed 977 of 1,751 new cells out of their home bin one by one, widest first, each to
the centre of the nearest bin with room.

* g10: first places breadth first from the placed cells, 200 rounds of averaging, each cell at the point of
  its bin nearest its place. The counts then sat beside the status logic, -65.6 ps after legalization; the
  legalizer moved the new cells 4.0 um on average, since many shared one point.
* g12: the global placer moves the new cells alone from there, every original cell locked (target density
  0.8, 380 iterations). Legalization then moved them 1.5 um on average, and the count path met with
  +13.6 ps. This is now the default (``ECO_PLACER = global``).

The scan enable
---------------

With the counts met, the worst path was the scan enable's path delay to the new flops in the register file
(``set_max_delay`` of 1,000 ps from ``scan_en``), since each new flop hung on the enable net of an original
scan flop near it:

=====  ================================================================  ==================================
Build  Enable of a new flop                                              Worst enable slack, legalized
=====  ================================================================  ==================================
g12    the nearest original flop's net                                   -121.1 ps
g13    the net with the most slack within 5 um of the nearest, four      -90.4 ps (original BUFx2, 23 pins)
       new flops a net at most
g14    as g13, eight a net, behind one new buffer per net                -75.3 ps (behind an original delay
                                                                         cell)
g15    nets of the enable tree driven by a buffer of drive 3 or more     -69.7 ps (original BUFx3, 35 pins)
       with 100 ps of slack
g16    the same, drive 6 or more, 16 new flops a net                     -108.7 ps
g17    a branch of its own from the input buffer's net                   +26.7 ps on the new flops; the
                                                                         enable's critical path -7 ps
g21    a branch of its own from the net with the most slack behind the   +16.8 ps on the new flops; the
       input buffer (net7970, +17.6 ps before)                           critical path unchanged (+13.03)
=====  ================================================================  ==================================

Every tap on the original tree added load to nets whose slack was 50 to 110 ps, and the repair could not
mend an original net, since every original cell keeps its master. The branch of g21 leaves the original
tree one new pin on a net off the enable's critical path.

Parasitics of the repair
------------------------

Builds g13 to g16 gave each new net the wire capacitance of its half perimeter, and left a changed old net
with release 1.1's extraction of its old pins. That put 149 ps into a new buffer on an enable net in g16.
From g17 every net that is new or changed takes the placement estimate net by net
(``est::estimate_parasitic_net``), after a fresh ``estimate_parasitics -placement`` and the extraction, since
the repairs stop with EST-0104 when edits after an estimate have left nets invalid. A second repair on the
legalized places (g20, g21) took the counts from +2.84 ps after legalization to above the design's worst
path, which in g21 is the enable's own critical path at +13.03 ps, as in release 1.1's timing by the same
script.

Fill
----

The fill of g6 restored the fill cells that no new cell covers and filled the rest of the removed ones, but
not the sites of the 230 swept gates of the register file. A comparison of g6's rows with release 1.1's
found 41 rows with sites that a cell held before and none held after, all in the register file at x 84 to
106 um, y 1.6 to 12.4 um, which is where r25's n-wells without a tap and the FIN.W.2 and WELL.W.1 markers
lay. The script now fills every such site in the row's orientation. On g6's final database the same code
added 281 fill cells and left no row different from release 1.1's.

Build g22 and the clock leaves
------------------------------

``make -o final eco NUM_CORES=14`` with the script of g21 (build g22) took 25 minutes; its route fell from
2,548 violations after the first pass to none, and the fill restored 92,746 of 94,494 fill cells and added
3,020. ``signoff run signoff/wde_eco.toml -j 14`` then gave::

    SIGNOFF FAIL wde_eco (not signed off): 22 passed; failed: crossings, frozen, drc, lvs, slack, electrical,
    rebuilt; open: clocks, record; not applicable: antenna, levels, faults

Every failure but one was the command's rule that a pending row under which nothing fails must go: slack
(setup +16.2 ps, hold +0.3 ps), electrical, crossings, frozen, drc and lvs now pass on g22, and the
committed views of ``eco/views/`` matched. The one left was the clock slew: 67.03 ps at TT (limit 60) at
``u_ctrl/result_wait_count[24]``, 22 pins over. Each of the ten ``clk`` leaves and sixteen ``pclk`` leaves
near the new flops had taken as many new flops as it had sinks, and their spans had grown from 5 to 30 um to
20 to 56 um. Every project check passed on g22.

* g23: each group of at most 16 new flops in a 10 um square took a copy of the nearest leaf's buffer on that
  leaf's parent net. It put 13 new loads on the ``pclk`` root net and missed hold by 238 ps before repair
  (606 endpoints), -198.5 ps after, and was stopped.
* g24: each group of at most 16 in a 20 um square takes a new BUFx6f that is a sink of the nearest leaf
  (21 buffers, each leaf gaining one to five pins). Before repair -8.8 ps of setup and -58.5 ps of hold;
  after the second repair +13.03 ps and +4.60 ps, and a worst clock slew at the new flops of 37.6 ps at the
  slow corner.

Build g25
---------

``make -o final eco NUM_CORES=14`` with g24's script took 25 minutes: 21 new clock buffers, a route from
2,702 violations after the first pass to none, then the release's reroute step (nothing to do), final report
and GDS. ``make eco-stall``::

    STALL before: stall_q drives 4 pins (...), worst setup slack from it 27.99 ps at SS, to u_ctrl/stall_count[30]$_SDFF_PP0_/D
    STALL after: stall_q drives 4 pins (...), worst setup slack from it 15.16 ps at SS, to u_ctrl/stall_count[30]$_SDFF_PP0_/D

``stall_q`` keeps its four loads (review row E3), but the classes from ``stall_q`` lost 8.5 to 12.8 ps
(table below). ``eco_clock_buffer_1`` (one new flop) is a sink of ``stall_q``'s leaf,
``clknet_leaf_134_clk_regs``; build g26 moved no buffer off that leaf and kept the same loss, and the cause
was not found in this run.

``make views`` (ECO variables) gave ``VIEWS PASS``, and ``make update-views`` wrote ``eco/views/``; the pin
table of the integration notes did not change. With every pending row of the ECO removed and a row for the
clock report, ``signoff run signoff/wde_eco.toml -j 14 --record`` gave::

    SIGNOFF PASS wde_eco: 30 passed; not applicable: antenna, levels, faults, record
    figures: bench_pass_cycles=576 bench_stall_cycles=0 synth_cells=66893 die_area_um2=29994 core_area_um2=29236
    cell_area_um2=9564.2 wire_length_um=3.5668e+05 power_mw=60.353 period_ns=1 setup_slack_ns=0.015164
    hold_slack_ns=0.005067 timed_endpoints=35498 exceptions=10 excepted_endpoints=644 max_delays_ns=1.5

``[frozen]`` against release 1.1's routed database: ports, pins, pin order, outline, placement and clock
tree 0 changes outside the list; 1,834 cells added, 230 removed, 0 resized, 0 moved, 2,609 nets rerouted.
The project checks on g25 (the ECO variables of the Makefile, run one by one so that no base stage was
remade): check-floorplan, check-supply, xcheck, scan-shift, slvt-share (0.11%), path-classes, cell-split
(3,840 hold buffers of at most 4,000) and power-split passed; clock-report failed with 72.9 ps of ``clk``
skew at SS (insertion 315.5 to 388.4 ps, against 360.4 ps at most in g22). ``git diff --stat 1b9cca8 --
rtl flow constraints`` is empty.

Against run r24 (release 1.1):

==========================  ================  ================
Figure                      r24 (1.1)         g25 (1.2 build)
==========================  ================  ================
setup at SS (sign-off)      +15.7 ps          +15.2 ps
hold at FF / SS / TT        +5.9 / +8.2 /     +5.1 / +11.2 /
                            +6.0 ps           +8.6 ps
clock skew (clock-report)   36.6 ps           72.9 ps
skew (sign-off clocks)      34.9 ps           65.5 ps
port register skew          19.2 ps           46.2 ps
clock slew (TT)             41.9 ps           41.9 ps
mean clk arrival (SS)       309.5 ps          311.9 ps
clock buffers               1,643             1,664
hold buffers                3,807             3,840
standard-cell area          9,350.8 um2       9,564.2 um2
ECO logic (cell-split)      none              1,516 cells, 133.95 um2
power (sign-off)            60.16 mW          60.35 mW
power: clock tree           6.19 mW           6.27 mW
power: registers            7.60 mW           7.73 mW
power: logic                9.01 mW           9.01 mW
power: hold buffers         0.22 mW           0.22 mW
power: repair buffers       2.31 mW           2.31 mW
power: SRAMs                34.62 mW          34.62 mW
IR drop VSS / VDD           1.04 / 0.61%      1.03 / 0.61%
placed cells (no fill/tap)  69,474            71,086
==========================  ================  ================

Worst slack by path class (``make path-classes``):

============  ========  ========  ==================================================
Class         r24 (ps)  g25 (ps)  Note
============  ========  ========  ==================================================
ingress       50.8      51.9
broadcast     15.7      16.2
aligner       568.2     568.1
stall_gate    231.7     222.9     from ``stall_q``, cause not found
stall_enable  28.0      15.2      the same
fp_loop       16.9      16.9
sram_in       264.6     256.1     the same
sram_out      529.4     529.3
weight_ports  126.5     127.3
result_ports  118.2     119.4
apb           5296.9    5315.6    the new registers
hold_func     5.9       5.1
hold_shift    5.9       5.1
============  ========  ========  ==================================================

The job asks each class that the ECO does not touch to stay within 1 ps of r24's. The classes from
``stall_q`` miss that by 7.5 to 11.8 ps, and ingress and result_ports moved by 1.1 and 1.2 ps the other
way. The cause is not yet known (build g26 below rules out the new buffer on ``stall_q``'s leaf).

The routed picture of g25 is ``runs/eco_routed.png``.

Build g26 (not committed)
-------------------------

g26 chose each group's leaf among those within 20 um of the nearest by the rising clock's arrival at the
leaf, the earliest first, counting 1 ps a micron, and skipped leaves whose flops had less than 40 ps of setup
slack at D or QN (the group beside ``stall_q`` found none, and took the leaf with the most slack,
``stall_q``'s own). Routed and run through the same steps, it gave ``SIGNOFF FAIL wde_eco (not signed off):
29 passed; failed: slack``: setup -20.5 ps at SS from ``u_ctrl/input_wait_count[0]`` to
``input_wait_count[30]``, whose bits now sat on leaves of different latency, and hold -8.0 ps at FF on the
scan hop from ``u_act/read_q[22]`` into ``u_status/status_word[76]``. Its clock report gave 65.4 ps of skew
(sign-off 58.1 ps), still over 50, and ``stall_q``'s worst slack was 15.32 ps, as in g25, so the loss in the
classes from ``stall_q`` does not come from the new buffer on its leaf. The script went back to g25's form;
the attempt counts as the second of the three that a missed target needs.

A surviving mutant
------------------

The mutants check of g22 passed (30 of 30, and 19 of 20 in control logic), with one survivor (96): the
condition under which the register file loads its copy of the status word (``fresh_copy``) inverted in the
logic of ``copy_running_q``, so that the running bit follows the status word whenever no fresh answer
arrives. The interface says that while STATUS.stale is 1
the counters keep their last values, and no test read a counter twice within a stale window. The
backpressure test now writes CTRL (enable kept at 1) twelve times during a full result hold, in which
STALL_COUNT moves every cycle, reads STALL_COUNT twice and then STATUS, and requires the two reads to agree
whenever STATUS still reads stale; it fails when no pair was read inside a stale window. On the patched RTL
both backpressure seeds (3 and 13) pass; with the condition inverted for the whole copy (a hand-made
mutant, line 248 of the patched register file), both fail at their first trial (``STALL_COUNT read
00003398 then 000033b6 while STATUS was stale``).

The command's own mutant 96 survived this test too (build g25), since it inverts the condition for the
running bit alone. By reasoning, not by proof, it gives no other value at the ports: the core's enable level
changes only at a CTRL write, every CTRL write and every core reset sets STATUS.stale, STATUS reads running as
0 while stale, and the answer that clears stale carries the new level to both forms. The survivor is a
listed miss: no test tells it apart, and no equivalence proof was run.

Other changes
-------------

* The ECO runs a copy of ``eco/eco.tcl`` (``$(ECO_RESULTS)/eco.tcl``): OpenROAD reads a script as it runs
  it, and an edit made during build g18 broke that run (``can't read "report_dirn"``).
* The cell classes name the new enable buffers (``eco_enable_buffer_root``, ``eco_enable_buffer_N``) as ECO
  logic.

CI
--

``.ci/run`` on a fresh clone of commit 9c483f7, with an empty build folder and HOME, ran ``make ci`` to its
end in 12 min 40 s: the function checks of both configurations (``wde_eco``: design, bench 16 of 16,
coverage, mutants passed, with the new stale-window check), ``WRAP PASS`` and the wrap check's fault, the
placement and its checks, and the early sign-off (``SIGNOFF PARTIAL wde: 4 passed``).
