r27: release 1.2 ECO, the core clock of the new flops
=====================================================

Run r26 left one target of release 1.2 open: ``make clock-report`` gave 72.9 ps of ``clk`` skew at SS
(at most 50) on build g25, whose 131 new flops of the core clock hang in groups on new buffers that are
sinks of the nearest leaves, one buffer after their leaf. Build g26 (leaves of earliest arrival) was the
second attempt. This run made three more, each routed and checked, with placement studies between them:
g33 and g38 missed the skew and broke other items that g25 passes; g40, which feeds the new flops from the
clock's root through a chain of buffers, meets it (36.0 ps), passes ``signoff run
signoff/wde_eco.toml`` (SIGNOFF PASS, 30 passed, ``--record``) and every project check, and misses the
job's setup target (+4.7 ps at SS, at least +8.9). ``eco/eco.tcl`` now has g40's form; the setup target and
the path classes that moved stay in ``signoff/pending``, and release 1.1 remains the signed-off release. No
clean ``make signoff`` and no ``--release`` run of release 1.2 was made.

Build folder
------------

The machine was new, so the base was built again: ``make final NUM_CORES=14`` at commit 1d19334 took 75
minutes (synthesis to the final report). The RTL, constraints and flow scripts are release 1.1's (``git diff
--stat 1b9cca8 -- rtl flow constraints`` is empty). ``make eco-stall``'s figure for release 1.1
(``stall_q`` drives 4 pins, worst setup slack from it 27.99 ps at SS) is run r26's. The ECO builds below
ran with ``ECO_STOP = placement`` (the script's own timing after legalization, three to five minutes) or in
full (``make -o final eco NUM_CORES=14``, 25 minutes, then the views, ``signoff run
signoff/wde_eco.toml -j 14`` and the project checks on the ECO variables). Their databases are in the
uncommitted build folder. g40's script is this record's ``eco/eco.tcl``, whose comments were then rewritten
and whose tap-choosing procedure, which g40 no longer called, was taken out; the other builds' scripts are
not committed.

``make eco-stall`` now also prints the path from ``stall_q`` with its clock expanded and ``stall_q``'s
clock arrival, which is how the causes below were found.

Attempts
--------

==========  ===============================================  =====================================================
Build       Clock of the 131 new ``clk`` flops               Result
==========  ===============================================  =====================================================
g25 (r26)   groups of 16 in 20 um squares, each on a new     routed: SIGNOFF PASS; skew 72.9 ps (new flops up to
            BUFx6f that is a sink of the nearest leaf        388.4 ps, originals 313.8 to 350.4 ps)
g26 (r26)   the same on the leaf of earliest arrival         routed: skew 65.4 ps; setup -20.5 ps, hold -8.0 ps
            within 20 um
g27         a buffer for each register on the tree net       placement: stopped; the placement estimate of a
            whose predicted arrival is nearest the           tapped upper net put its new flops 60 to 170 ps late
            originals' middle (330.8 ps)
g28         the leaves themselves, at most a quarter of      placement: stopped; median 125 um from the leaf's
            each leaf's sinks, leaves of registers under     sinks, clock slew 262.1 ps at SS
            30 ps of setup slack left alone
g29 to g32  as g27 with the extraction kept on tapped        placement: g32 +13.03 ps setup, +2.73 ps hold,
            nets; one, then two new pins a net; within 60    clock slew at the new flops 59.4 ps (SS, estimate)
            um
g33         g32's script, routed                             routed: SIGNOFF FAIL (slack, clocks); skew 64.5 ps
g34         a trunk buffer at each tap and a buffer for      placement: stopped; the few early nets near the
            each 16 flops; clock wires estimated on M5       control logic are weak, new flops 325 to 418 ps
g36, g37    one trunk (BUFx16f) for all 131 flops beside     placement (g37): +13.03 ps setup, +1.07 ps hold,
            the pin that it takes on the tree, a BUFx6f      clock slew 41.8 ps (SS), new flops 316.5 to 348.1 ps
            for each 16 flops in their middle                (estimate)
g38         g37's script, routed                             routed: SIGNOFF FAIL (slack); skew 62.9 ps
g39         g37's branch fed from the clock's root net       placement: +10.41 ps setup, +4.51 ps hold, clock
            through a chain of BUFx12f, its length set by    slew 37.5 ps (SS), new flops 350.1 to 364.0 ps
            timing (seven)                                   (estimate, aimed 20 ps late)
g40         g39's script, routed                             routed: SIGNOFF PASS; skew 36.0 ps; setup +4.7 ps
==========  ===============================================  =====================================================

Build g33: a buffer per register on the tree
--------------------------------------------

Each register of eight or more new flops (32 at most, a BUFx12f for more than 16) and each 20 um square of
the rest took a new buffer whose input took one pin on a net of the clk tree (a leaf or any net above the
leaves driven by a buffer, at most two new pins a net), the net whose predicted arrival at the new flops lay
nearest 330.8 ps, the middle of the original sinks' arrivals in the script's timing. The buffer stood beside
the tree net's pin nearest its group. ``make -o final eco NUM_CORES=14``: 1,807 new cells, 230 removed,
2,086 nets routed again, the route clean after its first attempt, 92,757 of 94,494 fill cells restored and
3,014 added. ``signoff run signoff/wde_eco.toml -j 14``::

    SIGNOFF FAIL wde_eco (not signed off): 28 passed; failed: slack, clocks; not applicable: antenna, levels,
    faults, record
    fail hold/func/FF: -0.068903 ns (at least 0), g_pair[0].u_scale_acc/result_b[31]$_DFF_P_/QN to
    u_ctrl/result_wait_count[12]$_SDFF_PP0_/SI; 23 of 17495 endpoints miss, by 0.5104 ns in all
    fail slew/func/TT: 86.641 ps (at most 60), u_ctrl/result_cause_q$_SDFF_PP0_/CLK; 48 of 8362 pins over
    figures: ... cell_area_um2=9561.7 ... power_mw=60.365 ... setup_slack_ns=0.011097 hold_slack_ns=-0.068903

``make clock-report``: 64.5 ps of skew (315.5 to 380.0 ps). The project checks check-floorplan,
check-supply, xcheck, scan-shift, slvt-share (0.11%), path-classes, cell-split (3,817 hold buffers) and
power-split passed.

Causes:

* The script's timing gives a new pin on an extracted net no wire, so each new buffer's input took its
  tree net's driver arrival, earlier than the routed arrival at the buffer's place. The hold repair saw the
  new flops' capture clock early and left the scan hop into ``result_wait_count[12]`` 68.9 ps short at FF.
* Each buffer stood beside its tap, up to 60 um from its flops, so each new leaf net ran the whole way: the
  new flops came at up to 380 ps and slewed 86.6 ps at TT.

Build g38: one branch for all new flops
---------------------------------------

The 131 new flops of ``clk`` were grouped as in g33, each 16 of a group on a BUFx6f in their middle, and all
eleven buffers on one new trunk net driven by a BUFx16f (``eco_clock_buffer_1``) beside the pin that it
takes on the tree, so that the tree net gains one pin and no wire. Tree nets that gain a pin take the
placement estimate with clock wires on M5, as ``make clock-report`` estimates them, instead of keeping their
extraction. The script first chose ``clknet_2_3_0_clk_regs``, timed the branch at 128.6 ps from the trunk's
input to the middle of its flops, and moved the trunk to ``clknet_1_1_0_clk_regs`` (predicted 324.8 ps,
timed 317.8 to 350.0 ps after the move). ``make -o final eco NUM_CORES=14``: 1,816 new cells, 230 removed,
2,091 nets routed again, the route clean after its first attempt.

``signoff run signoff/wde_eco.toml -j 14`` (without ``--record``, so that ``record`` compared this build
with g25's recorded figures and failed on them)::

    SIGNOFF FAIL wde_eco (not signed off): 29 passed; failed: slack, record; not applicable: antenna, levels,
    faults
    fail setup/func/SS: -0.005156 ns (at least 0), u_ctrl/input_wait_count[0]$_SDFF_PP0_/QN to
    u_ctrl/input_wait_count[30]$_SDFF_PP0_/D; 1 of 17499 endpoints miss, by 0.005156 ns in all
    fail hold/func/SS: -0.009652 ns (at least 0), u_status/status_word[99]$_SDFFE_PP0P_/QN to
    g_lane[3].u_lane/u_mac/group_sum[19]$_DFF_P_/SI; 3 of 17495 endpoints miss, by 0.01615 ns in all
    figures: ... cell_area_um2=9562.6 ... power_mw=60.373 ... setup_slack_ns=-0.005156 hold_slack_ns=-0.009652

``clocks`` passed (the clock slew stayed under its limit). ``make clock-report``: 62.9 ps of skew at SS,
from 296.0 to 359.0 ps. check-floorplan, check-supply, xcheck, scan-shift, slvt-share (0.11%),
path-classes, cell-split (3,821 hold buffers) and power-split passed. A timing session on the routed database put the new flops at 296.0 to 328.7 ps and the
originals at 315.5 to 359.0 ps (release 1.1: 313.8 to 350.4 ps). ``make eco-stall``::

    STALL before: ... worst setup slack from it 27.99 ps at SS, to u_ctrl/stall_count[30]$_SDFF_PP0_/D
    STALL before: stall_q clock arrival 334.5 ps at SS
    STALL after: ... worst setup slack from it 14.15 ps at SS, to u_ctrl/stall_count[30]$_SDFF_PP0_/D
    STALL after: stall_q clock arrival 347.3 ps at SS

Causes:

* ``clknet_1_1_0_clk_regs`` gained one pin, so the ECO took its wire away and routed it again. The new
  route reached ``clkbuf_2_2_0_clk_regs`` later: that stage went from 32.5 to 40.0 ps, the net from 12.8 to
  15.1 fF, and every sink below it, a quarter of the tree with ``stall_q``, came 7 to 13 ps later.
* The branch's routed delay was about 20 ps below the estimate on M5, so the new flops came early (296.0 ps).
* The bits of ``input_wait_count`` sat behind two of the branch's buffers at different distances from the
  trunk, so the count's own carry path missed setup by 5.2 ps; the scan hops out of the new status flops
  missed hold by up to 9.7 ps at SS, as the repair had seen the branch late.

Build g40: a branch from the clock's root
-----------------------------------------

g38 showed that a tree net that gains a pin is routed again and can reach its loads at other times. g39 and
g40 keep g37's branch (a BUFx16f trunk, now in the middle of the eleven BUFx6f, each in the middle of at most
16 new flops) and feed it from the clock's root: the deepest net of the tree that lies above every original
flop of ``clk`` and drives one buffer alone (``clk_regs``, into ``clkbuf_0_clk_regs``). That net gains one
pin and is routed again, but its one load moves every original sink alike. A chain of BUFx12f beside that
load makes up the delay: four at first, timed at 297.4 to 310.2 ps (17.1 ps a stage), then seven, aimed
20 ps after the target of 330.8 ps since g38's branch routed about 20 ps faster than its estimate on M5,
timed at 347.5 to 360.4 ps. ``make -o final eco NUM_CORES=14``: 1,817 new cells, 230 removed, 2,092 nets
routed again, the route clean after its first attempt (43 minutes in all, against 29 for g33).

``signoff run signoff/wde_eco.toml -j 14 --record``::

    SIGNOFF PASS wde_eco: 30 passed; not applicable: antenna, levels, faults, record
    figures: bench_pass_cycles=576 bench_stall_cycles=0 synth_cells=66893 die_area_um2=29994
    core_area_um2=29236 cell_area_um2=9563.8 wire_length_um=3.566e+05 power_mw=60.403 period_ns=1
    setup_slack_ns=0.004749 hold_slack_ns=0.004947 timed_endpoints=35498 exceptions=10
    excepted_endpoints=644 max_delays_ns=1.5

``[frozen]`` against release 1.1's routed database: 1,817 cells added, 230 removed, 0 resized, 0 moved,
2,590 nets rerouted, nothing outside the list. Sign-off's clock skew 41.4 ps, port-register skew at most
21.1 ps for ``clk`` (FF), clock slew 41.9 ps at TT, IR drop VSS 1.03% and VDD 0.61%. Hold: SS +8.2, TT
+4.9, FF +5.0 ps. The mutants check passed with survivor 96, as in run r26.

Every project check on the ECO variables passed: check-floorplan, check-supply, xcheck, scan-shift (16
chains), slvt-share (0.11%), clock-report (36.0 ps: 318.0 to 354.0 ps at SS), path-classes, cell-split
(3,815 hold buffers of at most 4,000, 1,672 clock buffers) and power-split (60.21 mW); ``make views`` gave
VIEWS PASS, and ``make update-views`` wrote ``eco/views/`` and the chain table of the integration notes.
``make eco-stall``::

    STALL after: ... worst setup slack from it 18.87 ps at SS, to u_ctrl/stall_count[30]$_SDFF_PP0_/D
    STALL after: stall_q clock arrival 341.1 ps at SS

Setup: the worst path is ``input_wait_count``'s own carry path, from bit 0 (behind ``eco_clock_buffer_5``)
to bit 30 (behind ``eco_clock_buffer_6``): the two BUFx6f, 38.1 ps late at launch and 31.7 ps early at
capture, lie below the common point of the clock paths, so the count loses those 6.4 ps, and slack is +4.7
ps at SS where the job asks +8.9. The grouping splits each 32-bit register into two halves of 16 on two
buffers; a count whole on one buffer (a BUFx12f in its middle, as g33 had, there beside its tap) is the next
build, which did not fit in this run.

The original flops came 3.6 to 4.2 ps later than in release 1.1 (313.8 to 350.4 ps before, 318.0 to 354.0
after), and ``stall_q`` 6.6 ps later.

The classes from ``stall_q``
----------------------------

The path from ``stall_q`` with its clock expanded shows what r26 could not: in g33, ``net7334`` (behind
``max_length7335``, a BUFx16f) gained one of the new buffers' pins, rose from 15.9 to 18.1 fF, and
``clock_balance_buffer7861`` on ``stall_q``'s branch went from 48.8 to 52.8 ps; ``clk``'s input net rose
from 12.9 to 13.3 fF and 37.5 to 38.3 ps. ``stall_q``'s clock came 5.5 ps later (334.5 to 340.0 ps), and the
classes that start at it lost 5.7 to 6.7 ps. Every tree net that gains a pin is routed again, and its
sinks move. In g25 the new buffer ``eco_clock_buffer_1`` was a sink of ``stall_q``'s own leaf
(``clknet_leaf_134_clk_regs``), which was routed again; r26 took g26, where that leaf kept the same new
buffer, to show that the buffer was not the cause, which it does not show. g25's database is no longer at
hand, so its launch clock was not read; the mechanism seen in g33 and g38 is the likely one.

Worst slack by path class (``make path-classes``), g33, g38 and g40 against run r24:

============  ========  ========  ========  ========
Class         r24 (ps)  g33 (ps)  g38 (ps)  g40 (ps)
============  ========  ========  ========  ========
ingress       50.8      49.8      51.8      51.3
broadcast     15.7      15.6      16.2      16.2
aligner       568.2     568.3     568.0     568.1
stall_gate    231.7     225.0     218.2     225.6
stall_enable  28.0      22.3      14.1      18.9
fp_loop       16.9      16.9      16.9      16.9
sram_in       264.6     258.1     251.1     261.2
sram_out      529.4     529.3     529.4     526.8
weight_ports  126.5     125.1     131.3     126.8
result_ports  118.2     117.3     119.3     117.0
apb           5296.9    5304.9    5313.8    5314.3
hold_func     5.9       -68.9     -0.9      5.0
hold_shift    5.9       -68.9     -0.9      5.0
============  ========  ========  ========  ========

The hold rows are the fast corner's; g38's worst hold at SS, -9.7 ps, is a scan hop out of a new status
flop.

What is left
------------

* Setup at SS (+4.7 ps against the job's +8.9): each count whole on one buffer.
* The classes outside 1 ps of r24 in g40: stall_gate, stall_enable, sram_in, sram_out and result_ports. The
  branch's root net and the scan enable's tree each gain a pin and are routed again; ``stall_q``'s clock
  came 6.6 ps later, the other original flops 3.6 to 4.2 ps later.
* A clean ``make signoff`` and the ``--release`` runs.

The committed script, views, sign-off figures (``runs/signoff.csv``), integration notes' chain table,
routed picture (``runs/eco_routed.png``) and README figures are g40's.

CI
--

``.ci/run`` on a fresh clone of commit 4ab05e3, with an empty build folder and HOME, ran ``make ci`` to its
end in 15 minutes: the function checks of both configurations (``SIGNOFF PARTIAL wde_eco: 4 passed``, design,
bench, coverage and mutants), ``WRAP PASS`` and the wrap check's fault, the placement and its checks, and the
early sign-off (``SIGNOFF PARTIAL wde: 4 passed``).
