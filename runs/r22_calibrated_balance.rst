r22: the calibrated BUFx3 balance reaches a final layout
========================================================

Run r21 left build f2 (the BUFx3 clock balance calibrated by the routed delay per buffer, with the SRAM
clock buffers placed in the tree stage) without a final layout: its ECO stopped in the tools. This run
finds why, changes the ECO's route and hold repair, and builds f5, the flow at the commit of this record,
from f2's routed database (the stages up to the detailed route are those of this commit, at 7 threads up to
placement and 14 from the tree on, which give the same databases). Timing is sign-off's (``signoff run
--only timing,power``, its own extraction at each corner), DRC, LVS and routing sign-off's (``--only
routing,drc,lvs``), skew is ``scripts/clock_report.tcl`` as ``make clock-report`` runs it, and cells are
``make cell-split``'s.

Scan enable paths before the ECO
--------------------------------

f2 started its ECO 68 ps short of setup on 192 endpoints, against 12 ps on e4. The worst paths run from
``scan_en`` through the scan enable buffer tree that the placement repair built: on f2 a BUFx5 drives 50
loads with 81 ps of wire delay at SS (144 ps slew out, 263 ps at the far pin), and a BUFx10 behind it 55
loads with 78 ps; on e4 the same tree ends in a BUFx6f and a BUFx10 with the worst pin at +1.7 ps. The two
trees differ only through the repair after the tree, which chose other buffers on other estimates. The
ECO's setup repair mends them: on f2 it took setup from -68.0 to +15.6 ps with 3 buffers and 57 resized
cells, once buffer removal was left out of it (run r21). So the start is not a fault of the tree; the
route after the repair was.

The route after the ECO
-----------------------

The ECO routes again only the nets that it changed. On f2 the route stopped in its second pass on a pin
that it had not been asked to route, ``[ERROR DRT-1231] Pin u_act/read_q\[120\]$_DFF_P_/SI does not have
access point``. Taking the wires off the five nets of that cell and routing again in the same session (no
second global route, which stopped in run r21) passed that pin, but the route then ended after 64 passes
with 12 violations (shorts and end-of-line spacing on M2 and M3 beside new cells). Taking the wires off the
nine signal nets that those violations name and routing again in the same session gave the same 12
violations twice more (build f3): the router keeps its state from one call to the next in a session, and
repeats its result.

In a new session that loaded f2's written layout (filler cells in), took the wires off the nets named by
the violations and routed, the violations fell from 12 to 55, 7 and 0 in about ten minutes. Sign-off's
routing, DRC and LVS checks on that layout passed (``--only routing,drc,lvs``: 3 passed).

So the ECO now routes once, and again in the same session only after a DRT-1231, with the wires of the
pin's cell taken off. Violations that remain go to ``flow/scripts/eco_reroute.tcl``, sourced after the
filler cells are written (``POST_FILLCELL_TCL``), which routes the layout again in a child session for as
long as violations remain, three times at most, and fails the stage if any are left.

Hold after the repair
---------------------

Sign-off on f2's rerouted layout read setup +15.7 ps at SS, power 60.16 mW, and one hold miss of 5.0 ps
at FF (both modes): the scan hop ``g_lane[4].u_lane/u_aligner/slices[27]`` to ``read_valid_q`` ``SI``, a
direct QN-to-SI net with no cell between. It was -5.0 ps before the ECO, and the ECO's hold repair ended at
+6.0 ps everywhere, so the repair believed it mended.

A copy of the ECO with the slack of that endpoint printed after each step showed -5.0 ps until the hold
repair and +6.4 ps after it, with no cell added or changed on the path: the net's capacitance read 11.3 fF
after the repair against 6.8 fF extracted. The resizer times every net that it has touched on placement
estimates from then on, also where it undid its change, and for this short net the estimate is slower
than the extraction. Two more rounds of ``repair_timing -hold`` with the extraction read in between saw
the estimate again and did nothing (build f4, which stopped on the new check below).

The ECO now reads the extraction again after the hold repair, and each endpoint still under the 6 ps margin
gets an HB1xp67 delay cell of its own ahead of its pin, one a round, three rounds at most; it fails if hold
or setup is then missed on the extraction. On f5::

    ECO hold round 1: delay cell ahead of g_lane[4].u_lane/u_aligner/read_valid_q$_SDFF_PP0_/SI at -5.01 ps
    ECO hold round 1: delay cell ahead of u_act/fill_write$_SDFF_PP0_/D at -0.26 ps
    ECO hold round 1: delay cell ahead of u_act/data_q[64]$_DFF_P_/D at 5.28 ps
    ECO hold round 1: delay cell ahead of u_act/data_q[59]$_DFF_P_/D at 5.65 ps
    ECO hold round 1: delay cell ahead of u_act/data_q[60]$_DFF_P_/D at 5.67 ps
    ECO hold round 2: 0 endpoints under the margin with the extraction read again
    ECO hold: 5 delay cells added; worst hold 6.00 ps, worst setup 9.92 ps on the extraction

Clock tree
----------

``clock_report.tcl`` on f2's rerouted layout, SS in func: skew 36.3 ps (insertion 314.1 to 350.4 ps, mean
334.8 ps), worst clock slew 140.9 ps with 179.1 ps to its limit; pclk 8.4 ps.

The route after this ECO ended at 0 violations in its first pass sequence (no DRT-1231), so f5 needed no
route in a new session. ``eco_reroute.tcl`` was run alone on a copy of f5's layout with a report that
named one violation on the 38-pin scan enable net ``net7233``: its child session took that net's wires
off, routed it again (13 violations after the first pass, then 0) and wrote the layout. A first version
of the script stopped there on a ``return`` outside a procedure, which the session counts as a failure;
the script now ends its child branch without it, and the same test then passed: the child routed the net
(13 violations after the first pass, then 0), and the parent found 0 violations before a second round.

Build f5
--------

f5 is the flow at the commit of this record, run from f2's routed database at 14 threads. Its ECO::

    ECO before setup misses 116 hold misses 108
    ECO hold cell recovery: 115 of 115 listed hold cells removed, 0 refused, 115 nets joined
    ECO hold: 5 delay cells added; worst hold 6.00 ps, worst setup 9.92 ps on the extraction
    ECO changes: 319 new cells, 32 resized, 0 moved, 810 nets to route again (83 by their pins alone),
    69696 nets keep their wires
    ECO route: 0 violations after 1 attempts, on 0 nets

``make views`` and ``make update-views`` on f5 wrote the committed views and the pin table, and
``signoff run signoff/wde.toml --record`` on f5, with ``signoff/pending`` empty, gave::

    SIGNOFF PASS wde: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the goals passed (cell area 9,350.8 um2, power 60.163 mW, die 29,994 um2, 576 cycles). Every project
check of ``make signoff`` passed on f5 (check-floorplan, check-supply, xcheck, scan-shift, slvt-share,
clock-report, path-classes, cell-split, power-split, and views before the update: only its pin table
differed, as expected).

==================================  ====================  ====================  ====================
Figure                              release 1.0 (r15)     e4 (run r21)          f5
==================================  ====================  ====================  ====================
setup, SS func                      +8.9 ps               +14.5 ps              +15.7 ps
hold, worst                         +4.3 ps (FF)          +0.31 ps (FF)         +5.86 ps (FF)
hold, SS and TT                                                                 +8.2 ps, +6.0 ps
power at SS, workload               63.5 mW               62.4 mW               60.16 mW
clock tree power (power-split)      6.01 mW (r16)         8.31 mW (e2)          6.19 mW
skew at SS func (clock-report)      104.1 ps              46.4 ps (e2)          36.6 ps
skew, sign-off ``clocks``           97.1 ps                                     34.9 ps
port register skew (sign-off)       45.4 ps                                     19.2 ps (FF)
clock insertion mean at SS          292 ps                                      309.5 ps
clock slew, sign-off (TT)           48.1 ps                                     41.9 ps
clock buffers (cell-split)          1,657                 1,580                 1,643
hold buffers (cell-split)           16,914                3,923                 3,807
standard-cell area (sign-off)       11,709.2 um2                                9,350.8 um2
static IR drop                      VDD 1.18%                                   VSS 1.04%, VDD 0.61%
SLVT share                          0.40%                                       0.10%
==================================  ====================  ====================  ====================

Clock buffers count the eight SRAM clock buffers, which ``scripts/cell_classes.tcl`` now puts with the
tree since they are placed there (before, as ECO cells, e4's 1,580 left them out). ``make power-split``
on f5: clock tree 6.19 mW, registers 7.60, logic 9.01, hold buffers 0.22, repair buffers 2.31, SRAMs
34.62, sum 59.97 mW.

Not run on f5: a clean ``make signoff`` of the commit of this record (f5 reused f2's stages up to the
detailed route, made at 7 threads to placement and 14 after), and ``signoff run --release``.
