r08: routed ECO in the detailed-route session
=============================================

``flow/scripts/eco.tcl`` as ``POST_DETAIL_ROUTE_TCL`` (commit 4768b34), on a copy of the r05 results from
the global-routed database onward, 8 threads. Not taken to GDS: the run stopped after the route stage,
since the full run r09 follows with the same script.

The first detailed route repeated r05 exactly (14,404, 886, 442, 16, 1, 1, 0 violations by iteration,
2,058 s). The ECO then saw the same misses as r07 and made the same repairs::

    ECO before setup misses 4 hold misses 516
    ECO changes: 1303 new cells, 12 resized, 0 moved, 2633 nets to route again

In this session the router kept every other net's guide and wire, and the second route converged
(7,082, 210, 76, 4, 4, 0 violations). The ECO took 2,016 s, about as long as the first route, because the
router goes over the whole layout again.

=====================================  =================  =================
Figure (flow SDC, extracted)           Before the ECO     After the ECO
=====================================  =================  =================
setup WNS                              -10.9 ps           +5.6 ps
hold WNS, both corners                 -39.4 ps           +10.4 ps
setup / hold endpoints missed          4 / 516            0 / 0
detailed-route violations              0                  0
design area (with taps)                18,738 um2 (59%)   18,871 um2 (59%)
=====================================  =================  =================

Hold slack after the ECO is 1.7 ps under the 12 ps aimed at, from the new buffers' own wires. Not checked
here: slew (this form of the ECO still judged it on estimates that it did not have), and sign-off itself.
