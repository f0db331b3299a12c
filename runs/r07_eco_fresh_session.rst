r07: routed ECO in a session of its own (failed)
================================================

The first form of ``flow/scripts/eco.tcl`` ran before the filler cells (``PRE_FILLCELL_TCL``), in a new
session that loaded the routed database of r05. 8 threads, on a copy of the r05 results.

Timing with extracted parasitics
--------------------------------

The script's own extraction agreed with sign-off on the r05 layout to within a few picoseconds::

    ECO before
    worst slack max -10.89      (flow SDC, scan_en free)
    worst slack min -39.39
    ECO before setup misses 4 hold misses 516

Sign-off had found 518 hold misses, worst -43.9 ps at FF. Repair then met hold with its 12 ps margin::

    [INFO RSZ-0046] Found 1210 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -39.391 | -7060.000 | g_lane[5].u_lane/u_ring/data_q[10]$_DFF_P_/D
        final |       0 |    1301 |            0 |    +0.7% |  12.007 |   0.000 | u_fifo/res_data[125]$_SDFF_PP0_/SI
    ECO changes: 1303 new cells, 12 resized, 0 moved, 2633 nets to route again

Setup repair resized 13 cells and reached +5.6 ps. ``repair_design`` found only 2 of the slew misses,
because it judges slew on its own estimates and the session had none (``EST-0027``, wire load models).

Detailed route
--------------

The detailed route of the 2,633 nets flagged the whole layout and then crashed::

    Completing 30% with 762248 violations.
    Completing 100% with 1926412 violations.
    Error: checkConnectivity break, net act_done\[1\]
    Command terminated by signal 11

Fix that followed
-----------------

The ECO now runs as ``POST_DETAIL_ROUTE_TCL``, in the session of the first detailed route, the way the
flow's own antenna repair routes again after adding diodes (run r08). Slew is handled upstream: repair
after placement keeps a 20% slew margin (``SLEW_MARGIN``), since the ECO's ``repair_design`` cannot see the
extracted slews.
