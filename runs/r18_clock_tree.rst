r18: clock tree without dummy loads, balanced after the build
=============================================================

The tree step was run in sessions of our own on release 1.0's placed database (``3_place.odb`` of r15),
at 4 threads, with the flow's libraries at both corners and the project's tree scripts. Skew is measured
as ``make clock-report`` measures it: the spread of clk's arrival over every register and SRAM clock pin
at SS, here on placement estimates.

Cause
-----

The builder treats the 69 clock-gate CLK pins as macro sinks::

    [INFO CTS-0011]  Clock net "clk" for macros has 69 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.

It clusters the gates four to a buffer over up to 168 um and then balances them with 38 delay buffers.
The gates' clock pins were reached between 208 and 357 ps, and the means of the gated branches lay between
326 and 442 ps. Inside one gated branch the arrivals spread by 18 ps at most, so almost all of the 122 ps
of estimated skew (104.1 ps on r15's routed layout) is one branch against another. The free registers'
own tree spread by 65 ps, with one far leaf fed 74 um from its branch point through a long-wire buffer,
and about 600 of the 1,625 clk buffers were dummy loads with nothing behind them.

Experiments
-----------

Each row tests one cause. Figures at SS on placement estimates.

=======================================  ==========  ===========
Change                                   Skew (ps)   clk buffers
=======================================  ==========  ===========
release 1.0's settings                   122.2       1,625
``-balance_levels``                      122.2       1,625
``-dont_use_dummy_load``                 84.6        1,026
and macro cluster diameter 25 um         124.9       1,026
and ``-clustering_unbalance_ratio 0.9``  116.0       1,015
and sink cluster diameter 25 um          82.4        1,014
and four buffer sizes                    81.0        1,208
no dummy loads, balanced after the tree  35.5        1,274
=======================================  ==========  ===========

Balancing the gate clusters differently made the spread worse, because the builder's estimate of each
gated branch is what is off. What worked was to measure the branches after the tree is built and to
correct them.

Fix
---

``cts.tcl`` builds the tree with ``-dont_use_dummy_load``. After the SRAMs are hung on their leaves and the
constraints are read again, ``post_cts.tcl`` groups the registers by clock gate, or by leaf buffer for
the free ones, and puts BUFx12f buffers (about 16 ps each at SS) ahead of every group whose middle arrival
lies more than 30 ps below the latest group, in two passes. Groups are found from the clk port and the ICG
cells, not by name. Each leaf now takes one SRAM at most, since both activation banks on one leaf gave
its registers 86 ps of clock slew at SS.

=============================================  ==================  ==================
Figure (SS, placement estimates)               release 1.0 tree    new tree
=============================================  ==================  ==================
clk skew                                       122.2 ps            35.5 ps
gated, free and SRAM spread                    122, 65, 79 ps      33, 31, 24 ps
clk buffers                                    1,625               1,274
clk buffer area                                331 um2             334 um2
worst register clock-pin slew                  66.9 ps             58.6 ps
skew at FF                                     71.0 ps             40.4 ps
hold endpoints at FF below 0, 10, 20, 35 ps    2091, 3794, 7897,   2292, 4192, 8718,
                                               11721               12494
=============================================  ==================  ==================

Per sink, r15's routed latencies at SS were 0.836 times those estimated at the tree (correlation 0.955,
residual 6.4 ps), which puts the new tree at about 30 ps on a routed layout.

The narrower tree alone did not cut the hold work. With the flow's 35 ps margin the tree step's repair
met 12,357 endpoints and inserted 15,210 buffers, against 11,791 and 14,959 with the old tree, because
nearly every endpoint below the margin is a short path that misses by the margin itself. At a 15 ps
margin the same tree took 10,516 buffers. The margin and the buffer cell are therefore the levers for
hold (run r16), and the tree's job is to keep the skew within the limit.

Not run
-------

Routing and sign-off of this tree on r15's netlist, shift mode, and the clock slew at TT. One balancing
buffer's input reaches 98.6 ps at SS, inside the tree and below its Liberty limit. The runs with the
flow's repair used the tree before the one-SRAM-per-leaf change, which was checked in a tree-only run.
