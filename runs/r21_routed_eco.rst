r21: the routed ECO keeps the wires, recovers hold cells, and a lighter clock balance
=====================================================================================

Builds e1, e2 and e4 started from run r20's routed database (commit 9a48234, whose stages up to the
detailed route equal the commit of this record) and ran only the routed ECO and the final stages, 14
threads, in scratch worktrees. Build f1 ran from r20's placed database through the tree, routing, ECO and
final stages at 14 threads with every change below. Timing is sign-off's (``signoff run --only timing``,
its own extraction at each corner), cell counts are ``make cell-split``'s and power is sign-off's at SS on
the workload, split by ``make power-split``.

The ECO's second route
----------------------

Run r20 found that the router failed when the ECO kept old wires. The cause is the extraction in the same
session: ``extract_parasitics`` rewrites the routed wires of the session that runs it (as runs r09 to r11
found for the final layout). The ECO now extracts in a child session that writes only the SPEF
(``flow/scripts/eco_extract.tcl``), reads it, repairs, and destroys the wires of only those nets whose
cells are new, resized or moved, or whose pins changed. Build e1::

    ECO changes: 198 new cells, 76 resized, 0 moved, 576 nets to route again (6 by their pins alone),
    70089 nets keep their wires

The route started at 870 violations (12,000 when every wire was routed again) and ended at 0 after four
passes; the ECO took 19 minutes. Sign-off on e1:

==================================  ================  ================
Figure                              d1b (run r19)     e1
==================================  ================  ================
setup, SS func                      -1.5 ps           +12.2 ps
hold, worst (mode, corner)          -11.2 ps (SS)     -0.045 ps (FF)
hold misses                         2                 1
hold buffers                        3,995             4,012
==================================  ================  ================

The one miss was an SRAM write-data input (``u_act/u_bank_1`` ``wd_in[14]``). The SRAMs' clock buffers
are placed in the ECO itself, so their wires are estimates when hold is repaired; the ECO had left that
input at +6 ps. The flow's own final report read -5.1 ps there, more pessimistic than sign-off.

e1 also had one repair buffer named ``split`` with no number, which the cell classes did not know; the rule
now takes it.

SRAM inputs
-----------

Build e2 gives the SRAM clock pins 6 ps more hold uncertainty during the ECO's hold repair, the loss
measured on e1. A pin's uncertainty replaces its clock's in OpenSTA (checked: 14 ps on the pins moved the
worst SRAM slack by 6 ps, 6 ps moved it by -2 ps), so the ECO measures the clock's own uncertainty first
and fails if the slack does not move by the extra 6 ps. Sign-off on e2: setup +12.4 ps, hold +0.31 ps at
FF (a scan hop in lane 2), no miss; skew by ``make clock-report`` 46.4 ps at SS in func (limit 50 ps);
hold buffers 4,046, above the limit of 4,000.

Hold cell recovery
------------------

The tree's repair inserts hold cells against placement estimates with a 6 ps margin. On extracted
parasitics some carry slack well beyond their own delay. The ECO's extraction session now lists every
hold cell whose worst hold slack, less its own delay, stays at least 12 ps (twice the ECO's hold margin)
at both corners, one cell per chain, and the ECO removes them before it repairs setup and hold.

Two tool traps on the way:

- ``find_timing_paths -through`` a cell's pin leaves that pin marked as constrained, and ``remove_buffers``
  then refuses the cell (RSZ-0097: "not a buffer, functions as a feedthrough port buffer, or is
  constrained"). In e4's first attempt all 204 listed cells were refused. So the census runs in the
  extraction session and the removal in the ECO's own.
- Removed inside an incremental global route, some buffers stop the router's net merge (GRT-0703, "No
  segment was found in the routing that connects to the pin position"). They are now removed before
  ``global_route -start_incremental``, and the joined nets are then handed to it by
  ``grt::add_net_to_route``.

Build e4::

    ECO HOLD CENSUS: 171 of 3828 hold cells listed, 172 with an excess of at least 12.0 ps at both
    corners, 1 left out beside a listed one
    ECO hold cell recovery: 171 of 171 listed hold cells removed, 0 refused, 171 nets joined

Sign-off on e4: setup +14.5 ps at SS, hold +0.31 ps at FF, no miss; 3,923 hold buffers (PASS);
74,862 standard cells of 9,612 um2 without fill (taps included); power 62.4 mW. The flow at the commit of
this record builds e4's layout.

Power and the clock balance
---------------------------

Sign-off's power on e2 was 62.4 mW against the goal of 61.0 mW. ``make power-split`` on e2:

================  =======  ==========  =======================
Group             Cells    e2 (mW)     release 1.0, r16 (mW)
================  =======  ==========  =======================
clock tree        1,649    8.31        6.01
registers         8,103    7.60        7.59
logic             152,208  9.01        11.01
hold buffers      4,046    0.24        1.84
repair buffers    2,793    2.43        2.22
SRAMs             8        34.62       34.62
sum                        62.22       63.29
================  =======  ==========  =======================

The logic cell count includes filler and tap cells, which draw leakage only. By cell name, the 561
balancing buffers of run r18 drew 3.19 mW (2.62 mW of it internal), more than the leaf buffers (1.44 mW).
Each balancing buffer drives one pin, the next buffer's or its group's root, and they were BUFx12f. At
such loads BUFx3 has the same delay (16.9 ps against 16.5 ps at SS, Liberty table) for 28% of the
internal energy and 27% of the input capacitance.

Build f1 balanced with BUFx3 and was built from r20's placement through the final stages. Sign-off on f1:

==================================  ================  ================
Figure                              e4 (BUFx12f)      f1 (BUFx3)
==================================  ================  ================
power at SS, workload               62.4 mW           60.1 mW
setup, SS func                      +14.5 ps          +15.5 ps
hold, worst                         +0.31 ps (FF)     -4.9 ps (FF), 2 misses
skew at SS func (clock-report)      46.4 ps (e2)      64.8 ps
hold buffers                        3,923             3,897
clock buffers                       1,580             1,599 (318 um2 against 415)
==================================  ================  ================

So BUFx3 meets the power goal but not the skew limit, and f1 is not adopted; the flow keeps BUFx12f.

Skew. The arrival of each register group, traced back to its balancing chain, rises with the number of
balancing buffers ahead of it: by 5.2 ps a buffer with BUFx12f (e4) and 7.3 ps with BUFx3 (f1), in a
linear fit over 190 groups (residuals within -10 to +13 ps on f1). The balancing reads placement
estimates, in which the short nets between stacked buffers cost nothing; routed, each adds that much. The
latest groups (five buffers, the FIFO slots) end near 360 ps at SS, the earliest unbalanced group (the
activation ingress registers, whose leaf also drives other cells) at 299 ps.

Hold. f1's two misses are scan hops into lane 1's aligner launched from the register tree's leaf that also
feeds an activation bank's SRAM clock buffer. The ECO places that buffer on the leaf's feeding net and
times it on estimates with the platform's clock wire RC (51 ohm/um), so it saw the launch later than
routed, by about 10 ps here.

Build f2: calibrated balance, SRAM clock buffers with the tree
---------------------------------------------------------------

Build f2 (scratch, from r20's placement, 14 threads) made three changes, none of which is in the flow at
the commit of this record:

- The balance uses BUFx3 and counts 7.3 ps more for each balancing buffer than the estimate gives, both
  when it counts the buffers a group needs and when it re-times a group that already has some, with a
  window of 20 ps: ``balance_clock BUFx3_ASAP7_75t_L 16 7.3 20 2``.
- The SRAM clock buffers go in after the tree and before the balance (moved from the ECO), so that the
  balance sees the leaves as they stay and the ECO's extraction sees their wires; the ECO's extra SRAM hold
  uncertainty goes with them.
- The ECO's setup repair runs with ``-skip_buffer_removal`` (below).

The balance added 526 and then 90 buffers (616 against f1's 580); the second pass raised its target from
409.9 to 420.0 ps, so the estimate gives a BUFx3 stage somewhat more than the 16 ps step. ``clock_report.tcl``
on f2's routed database before the ECO, with the ECO's extraction, read 36.4 ps of skew at SS in func
(insertion 314.0 to 350.4 ps, worst clock slew 140.9 ps), against 64.8 ps on f1 and 46.4 ps on e2. The
ECO does not touch clock nets in f2, so this is the skew that it would hand on.

f2's routed database started the ECO 68 ps short of setup on 192 endpoints (f1: 39 ps, e1: 12 ps), worst
on scan enable pins behind a 38-pin repair buffer net, and the ECO stopped four times in the tools:

- With the global router started before the repairs, the setup repair's buffer removal estimated slews on
  that net from its global route and stopped: ``[ERROR RSZ-0074] Failed to build tree from global routes
  for pin 'place7233/Y' and net 'net7232' ...: found route to 1 pins, expected 38``. Routing the joined
  nets of the hold cell recovery globally first did not change it.
- With the router started only after the repairs, the same move crashed (signal 11 in
  ``grt::GlobalRouter::getPinGridPositions`` under ``rsz::UnbufferMove::doMove``).
- With buffer removal left out of the setup repair, the ECO repaired setup to +15.6 ps and hold to +6.0 ps
  on extracted parasitics (115 hold cells recovered, 314 new cells), and the route then stopped on a pin
  that it had not been asked to route: ``[ERROR DRT-1231] Pin u_act/read_q\[120\]$_DFF_P_/SI does not
  have access point``. The pin's own net was not among those routed again.
- A fourth run removed the wires of that cell's five nets after the DRT-1231 and started the global route
  again for them, which stopped at once: ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum
  allowed. (203, 292) usage=65535 limit=3300``.

So f2 reached no final layout, and its power, hold and setup after the ECO are not measured. Next: find
why f2's scan enable paths start 68 ps short, which drove the setup repair into these moves, and route
the pin of a DRT-1231 again without a second incremental global route in the same session.
