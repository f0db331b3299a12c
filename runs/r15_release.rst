r15: clean make signoff of the ECO with extracted slew repair, and release 1.0
==============================================================================

``make signoff NUM_CORES=14`` in a fresh clone of commit 7bfc128, with an empty build folder. It took
107 min: about 85 min to GDS and 22 min for the views, the command and the project checks. Placement, the
tree and the first route are identical to r14's (same database checksums at 14 threads as at 8), so the
ECO's two changes are the only difference.

The ECO::

    ECO before setup misses 11 hold misses 521
    ECO slew net g_lane[5].u_lane/u_aligner/net6111: 63 loads in 4 groups
    ECO slew net g_lane[0].u_lane/u_aligner/_1475_: 72 loads in 5 groups
    ECO slew violations left on extracted parasitics: 0
    [INFO RSZ-0046] Found 1822 endpoints with hold violations.        (20 ps margin)
    ECO changes: 1972 new cells, 6 resized, 0 moved, 3959 nets to route again

Its route from guides ended at 0 violations in about 20 min. ``runs/routed.png`` was drawn from this run's ``6_final.odb`` by ``make
picture``.

Verdicts
--------

The clean run::

    SIGNOFF FAIL wde (not signed off): 27 passed; failed: rebuilt
    PASS check-floorplan, check-supply, xcheck, scan-shift, slvt-share, clock-report, path-classes, views
    FAIL cell-split

``rebuilt`` failed because commit 7bfc128 held no committed views yet, and ``cell-split`` because the nine
new ECO slew buffers fit no class of the script. The views that this run built were committed in 3b47c2a,
and the cell split counts the slew buffers as ECO cells from a64679f, after which it passes on this build.
The release run, ``signoff run signoff/wde.toml --release`` at fe74e79 on this run's build, gave::

    SIGNOFF PASS wde: 30 passed; not applicable: frozen, antenna, levels, faults

with ``signoff/pending`` empty. This is the release 1.0 verdict.

The recorded figures in ``runs/signoff.csv`` are those of the clean run's ``--record``.

==============================  ==========================  ==========================
Figure                          r14                         r15
==============================  ==========================  ==========================
setup, both modes, SS to FF     +8.2 ps                     +8.9 ps
hold, both modes, SS to FF      -0.8 ps (one scan path)     +4.3 ps
pins over the slew limit        43 (SS), two nets           0
clock skew, port skew           97.1, 45.2 ps               97.1, 45.4 ps
clock slew (sign-off)           50.2 ps                     48.1 ps
static IR drop VDD              1.18%                       1.18%
power at SS                     63.5 mW                     63.5 mW
placed cells                    98,048                      98,986
SLVT share                      0.38%                       0.40%
==============================  ==========================  ==========================

Worst paths by class
--------------------

From ``make path-classes`` on sign-off's parasitics: setup at SS in func, hold at FF. Times in ps.

================  =======  ===============================================================================
Class             Slack    Worst path
================  =======  ===============================================================================
ingress           8.9      ``act_data[16]`` to ``u_act/data_q[16]``
broadcast         18.2     ``u_act/acts[51]`` to lane 0 ``u_mac/mu_pair_sum_q[63]``
aligner           594.9    lane 0 ``u_aligner/word_1_q[54]`` to ``slices[19]``
stall, gate       202.3    ``u_ctrl/stall_q`` to lane 1 ``u_aligner/u_buffer_gate/u_icg``
stall, enable     85.7     ``u_ctrl/stall_q`` to lane 1 ``u_aligner/word_0_q[6]``
FP loop           8.9      pair 1 ``f2_operand_q[30]`` to ``f3_sum_q[25]``
SRAM in           160.6    ``u_ctrl/stall_q`` to lane 1's ring SRAM (estimate: typical-only view)
SRAM out          507.5    ``u_act/u_bank_0/u_sram`` to ``u_act/read_q[104]`` (estimate)
weight ports      92.7     ``wt_valid[1]`` to lane 1 ``u_ring/wt_ready``
result ports      42.7     ``res_ready`` to ``u_fifo/g_slot[0].u_slot_gate/u_icg``
APB               5247.9   ``apb_penable`` to ``u_regs/copy_pass_count_q[31]``
hold, func, FF    4.3      lane 5 ``u_ring/queue_0_q[18]`` to its ring SRAM (estimate)
hold, shift, FF   4.3      the same path
================  =======  ===============================================================================

The stall register's path to its farthest clock-gate enable carries no exception and has 202 ps to spare.
The ingress path lost most of its margin (73.8 ps in r12) to the ECO's hold buffers, which the 20 ps margin
put on the port path::

    0.6500    0.9664 v input external delay
    0.0819    1.0515 v hold22345/Y (HB4xp67_ASAP7_75t_L)
    0.0310    1.0825 v hold7321/Y (BUFx2_ASAP7_75t_L)
    0.0838    1.1663 v hold22346/Y (HB4xp67_ASAP7_75t_L)
    0.0289    1.1953 v input75/Y (BUFx2_ASAP7_75t_L)
              8.9   slack (MET)

The worst hold path ends on an SRAM input, whose 50 ps hold time comes from the typical-only view, so the
margin is an estimate.

Where the cells go
------------------

From ``make cell-split`` (after commit a64679f):

==================  ==========  ============  ==========  ============
Class               Synthesis   Area (um2)    Routed      Area (um2)
==================  ==========  ============  ==========  ============
logic               72,879      7,104.6       69,363      6,803.2
flops, scan         0           0             8,247       3,006.0
flops, plain        8,261       2,408.9       0           0
clock gates         69          18.1          69          18.1
clock buffers       0           0             1,657       337.1
hold buffers        0           0             16,914      1,290.0
repair buffers      0           0             2,054       203.6
port buffers        0           0             642         47.0
ECO cells           0           0             17          3.2
ties                6           0.3           23          1.0
taps                0           0             5,464       159.3
macros              8           7,022.4       8           7,022.4
==================  ==========  ============  ==========  ============

Filler and decap cells (107,856, 10,825.6 um2) are left out. Hold buffers are the largest addition, about
15,000 from the repair after the tree (14,959 in r14's log) and the rest from the ECO. The tree's repair
had 11,791 endpoints below its 35 ps hold margin, so the clock tree's skew (97 ps) is where area recovery
should start.

Not run
-------

A second clean ``make signoff`` at the release commit was not run. Its design inputs equal 7bfc128's, and
the flow repeats its databases exactly at a fixed thread count (r14 and r15 share every database up to the
ECO), but the release verdict rests on r15's build with the views and the cell split added afterwards.
