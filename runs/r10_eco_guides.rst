r10: ECO route from guides, in the session of the first route
==============================================================

``make final NUM_CORES=8`` at commit afe80d4 from the placed database of r09 (the same netlist and
placement), then ``make signoff NUM_CORES=15``. New against r09: repair_design after the tree's repair,
the ECO's slew repair on placement estimates, and every signal wire removed before the ECO's route.

Repair after the tree found and buffered the scan-enable nets that setup repair had merged::

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 3 nets.

The ECO::

    ECO before setup misses 1 hold misses 509
    ECO changes: 1160 new cells, 4 resized, 0 moved, 2334 nets to route again
    ECO after setup misses 0 hold misses 0     (worst slack max 7.20, min 7.90)

The ECO's route from guides alone went like a first route (13,775, 994, 394 ... 12, 0 violations).

Sign-off
--------

::

    SIGNOFF FAIL wde (not signed off): 21 passed; failed: routing, drc, lvs, slack, clocks, electrical;
    open: rtl

Setup (+7.2 ps) and hold (+7.2 ps) are met in both modes at every corner, and no pin is over the slew
or capacitance limit, so slack and electrical fail only on their stale pending rows. The layout failures
are those of r09, nearly to the count: 25,228 routing rule violations (minimum area on M2: 19,012), 25,123
DRC markers (V1 enclosure by M2: about 24,000) and the same 10 M2 shapes missing from the GDS. The clock
slew of 79.8 ps at TT on ``u_ctrl/width_code[0]`` is also unchanged. Every project check passed.

Diagnosis
---------

Removing the old wires did not change the layout failures, so they do not come from wires that the second
route kept; they come from running ``detailed_route`` twice in one session. r05, routed once, had none.
The ECO therefore moves to a session of its own, before the filler cells (``PRE_FILLCELL_TCL``), where
the route from guides starts as the flow's own route does (run r11).

The clock slew comes from the tree script's SRAM hookup: both activation banks hang on the leaf net of
``clkbuf_leaf_13_clk_regs``, together with five registers, and the banks' pins are up to 75 um from it::

    net clknet_leaf_13_clk_regs driver clkbuf_leaf_13_clk_regs BUFx12f_ASAP7_75t_L at 37.206 92.34 loads 7
      u_act/u_bank_1/u_sram fakeram_256x128 56.646 17.28
      u_act/u_bank_0/u_sram fakeram_256x128 18.36 17.28

The ECO now gives each SRAM a clock buffer of its own, fed from the input of that leaf buffer.
