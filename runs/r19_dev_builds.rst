r19: development builds of release 1.1
======================================

The new synthesis (run r17), the rebuilt tree (run r18) and the HB delay cells for hold repair were put
together at commit 05093ce and built to GDS in two scratch worktrees side by side, 7 threads each, that
differed only in their hold margins. Both repeat each other exactly up to the tree.

==============================  ==============================  ==============================
Figure                          d1a (tree 10 ps, ECO 15 ps)     d1b (tree 6 ps, ECO 6 ps)
==============================  ==============================  ==============================
synthesized cells               66,020                          66,020
core                            139.536 x 209.520 um            139.536 x 209.520 um
placed WNS, TNS (flow)          +11.5 ps, 0                     +11.5 ps, 0
clock balancing buffers         561                             561
tree's hold repair              4,818 endpoints, 4,377 cells    3,899 endpoints, 3,828 cells
WNS after the tree's repair     -22.1 ps                        -22.1 ps
global route                    no overflow                     no overflow, WNS -50.3 ps
ECO before repair (extracted)   15 setup, 63 hold misses        8 setup, 91 hold misses
ECO                             stopped, GRT-0703               4 hold cells, 38 resized
final (flow's report)                                           setup -1.5 ps, hold -11.2 ps (SS)
hold buffers (make cell-split)                                  3,995 of at most 4,000
standard-cell area                                              9,619 um2
==============================  ==============================  ==============================

The tree's repair now ends at its margin (``worst slack min 5.78``) instead of stalling, since an HB
cell gives an endpoint its missing delay in one step.

d1a's ECO stopped in the setup repair's incremental global route::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

d1a was already at 4,377 hold cells before its ECO, above the 4,000 that the cell split allows, so it
was not pursued.

d1b's ECO repaired setup to +5.0 ps and hold to +6.0 ps on extracted parasitics, with 4 hold cells, and
then routed every signal and clock net again from its guides. The flow's final report then read -1.5 ps
of setup and -11.2 ps of hold (``mode_8bit_q`` to an aligner slice register), 17 ps below what the ECO
had left. That route moves the clock wires too, and with them the arrivals that the repair had just
balanced the hold paths against. Its sign-off run stopped in the netlist reader::

    ERROR: Cannot add cell `\clkbalance7546' because a signal with the same name was already created

because the tree's balancing buffers and their nets took one name each.

Fixes (commit 9a48234): the ECO keeps the wires of every clock net that it did not change, and routes
the signal nets again as before; the ECO repairs setup to 15 ps, because the route after it took 6.5 ps;
the balancing buffers and their nets are named apart. A third build (d1c) with the 15 ps setup margin
alone was stopped after its repair, in favour of the build below.

r20: ECO that keeps the clock wires
-----------------------------------

Commit 9a48234 (scratch worktree, 14 threads), from r19's placed database of the same inputs. The tree
matched d1b's exactly (3,828 hold cells, ``worst slack min 5.78``). The ECO found::

    ECO before setup misses 10 hold misses 106
    [INFO RSZ-0051] Resized 78 instances: 6 up, 0 up match, 0 down, 72 VT
    [INFO RSZ-0046] Found 233 endpoints with hold violations.
    ECO changes: 198 new cells, 76 resized, 0 moved, 570 nets to route again, 1638 clock nets kept

Setup was repaired to +15.3 ps and hold to +6.0 ps on extracted parasitics. The route with the clock wires
kept began at 66,931 violations (about 12,000 when every wire is routed again), reached 0, and then
failed its connectivity check on a kept clock net::

    INSTTERM: (INST/CELL/TERM/NET) u_fifo/u_output_gate/u_icg ICGx1_ASAP7_75t_L GCLK u_fifo/output_clk
    [ERROR DRT-0206] checkConnectivity error.

So the router does not keep part of the old routing in this session, as run r07 found for all of it. The
ECO is back to routing every wire again (commit after 9a48234), and the hold that this route takes
remains open.

Counting note: the repair's own ``Inserted N hold buffers`` line counts insertions, not cells. d1b's ECO
reported 4 and added 167 HB4xp67 cells (3,828 in ``5_2_route.odb``, 3,995 in ``6_final.odb``).

Not run
-------

Sign-off on any release 1.1 layout: d1b's stopped in the netlist reader, and no build after it reached
GDS. Power, skew on the routed layout, DRC and LVS of release 1.1 are therefore not measured.
