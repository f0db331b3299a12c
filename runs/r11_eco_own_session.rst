r11: ECO in a session of its own, SRAM clock buffers
====================================================

The ECO of commit 8550783 (``PRE_FILLCELL_TCL``, its own session, a clock buffer for each SRAM, every signal
wire removed before the route) on the routed database of r10, then ``make finish`` and ``make signoff
NUM_CORES=15``. The layout has therefore been through two ECO rounds: r10's and this one.

Two attempts stopped early: the first locked the new SRAM clock buffers before legalization
(``DPL-0006 Site aligned check failed``), and the second began incremental global routing only after the
buffers were made. Both were fixed in the script before this run.

::

    SRAM u_act/u_bank_0/u_sram clock on its own buffer, fed from clknet_4_1__leaf_clk_regs
    ECO before setup misses 0 hold misses 0
    [INFO RSZ-0046] Found 47 endpoints with hold violations.        (12 ps margin)
    ECO changes: 52 new cells, 0 resized, 0 moved, 103 nets to route again

The route from guides went like a first route (13,542 to 0 violations), 23 min on 15 threads.

Sign-off
--------

::

    SIGNOFF FAIL wde (not signed off): 22 passed; failed: routing, drc, lvs, slack, electrical; open: rtl

``clocks`` now passes: the worst clock slew is 43.1 ps at TT (79.8 ps in r10), skew 67.4 ps, port skew
33.9 ps. Setup (+6.2 ps) and hold (+3.5 ps) are met in both modes at every corner, and slack and
electrical fail only on stale pending rows. Every project check passed (SLVT 0.38%; clock skew 74.5 ps at
SS, gated mean 295.4 ps against free 302.2 ps).

The layout failures did not move: 25,234 routing rule violations, 25,141 DRC markers (V1 enclosure by M2:
24,089) and 8 M2 shapes missing from the GDS, at the same places as in r09 and r10.

Diagnosis
---------

A route from guides in a fresh session, like the flow's own, still left the same violations, so they are
not the router's. What r09, r10 and r11 share, and r05 lacks, is an extraction (``extract_parasitics``)
of the final routed layout in the session that then writes the database: the ECO's timing after the route.
OpenRCX rewrites the order of the wires in the database, and r07's router, which read wires after an
extraction, printed ``Error2: bp.y() >= ep.y()`` for them and flagged 1.9 million violations. The ECO now
ends with its route, and the timing after it comes from the final report (run r12).
