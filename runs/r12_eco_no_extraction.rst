r12: ECO without the final extraction
=====================================

The ECO of commit e2cbff4, which ends with its route, on the same routed database as r11 (r10's), then
``make finish`` and ``make signoff NUM_CORES=15``. The ECO made the same changes as in r11 (8 SRAM clock
buffers, 41 hold buffers, 3 slew buffers; 103 nets), and its route from guides ended at 0 violations
(13,542, 948, 471, 17, 2, 1, 1, 0) in 20 min. ``runs/routed.png`` was drawn from this run's
``6_final.odb``.

Sign-off
--------

::

    SIGNOFF FAIL wde (not signed off): 24 passed; failed: routing, drc, lvs; open: rtl

Routing, DRC and LVS fail only because their pending rows from r11 no longer match a miss: the routing
check finds 0 rule violations, the DRC deck 0 markers in judged rules (29,156 in rules that stock blocks
break too), and no database shape is missing from the GDS. With those rows removed, the one item left is
the RTL pairing, which is on the pending list, so the verdict at this commit is SIGNOFF OPEN.

=====================================  ==================  ==================
Figure                                 r11                 r12
=====================================  ==================  ==================
routing rule violations                25,234              0
DRC markers in judged rules            25,141              0
database shapes missing from the GDS   8                   0
setup / hold, both modes, SS to FF     +6.2 / +3.5 ps      +6.2 / +3.5 ps
clock slew, skew, port skew            43.1, 67.4, 33.9    43.1, 67.4, 33.9
static IR drop VDD / VSS               1.32% / 0.91%       1.32% / 0.91%
=====================================  ==================  ==================

Every project check passed, with the figures of r11 (the clock tree and cells are the same).

This confirms the diagnosis of r11: extracting the final routed layout in the session that wrote it had
damaged the wires. The layout of r12 has been through r10's and r12's ECO rounds, which a clean ``make
signoff`` at this commit replaces with a single one (the flow's route, then the ECO before the fillers).
That clean run has not been made yet.
