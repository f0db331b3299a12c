r17: ABC back in synthesis
==========================

Release 1.0 synthesized with ``SYNTH_ARGS = -noabc`` and the ABC area script, because the generic ABC
pass had left the FP32 accumulate 87 ps short at the floorplan. We synthesized the RTL of release 1.0
with four settings and placed the best one, each in a scratch build at 4 threads. Timing below is setup
at SS in the flow SDC, from ``find_timing_paths`` on ``1_synth.odb`` (no wires) and on ``3_place.odb``
(placement parasitics).

Figures
-------

=========================================  ===========  ===========  ===========  ===========
Figure                                     release 1.0  pass, area   pass, delay  no pass,
                                           (no pass,    script       script       delay
                                           area script)                           script
=========================================  ===========  ===========  ===========  ===========
synthesized cells                          81,215       72,040       63,773       65,729
logic area (um2)                           7,123.0      6,111.2      5,677.3      5,917.7
flip-flops                                 8,261        8,114        8,114        8,261
FP loop slack, synthesis (ps)              +193.4       -67.5        +51.7        +31.7
broadcast slack, synthesis (ps)            +174.5       +222.1       +129.3       +88.6
ingress slack, synthesis (ps)              +230.8       +238.8       +239.2       +239.3
placed standard cells                      85,791                    67,256
placed WNS / TNS (ps)                      +19.0 / 0                 -72.8 / -653
placed FP loop / broadcast / ingress (ps)  +19.0 / +47.2 / +146.7    -72.8 / +40.9 / +130.3
core (um)                                  145.584 x 218.160         138.888 x 208.440
die (um)                                   147.744 x 220.320         141.048 x 210.600
=========================================  ===========  ===========  ===========  ===========

The generic pass merges 147 registers that hold equal values: 24 sign copies of ``mu_pair_sum_q`` in each
lane and ``f0_carry_q[27]`` in each pair unit.

Cause
-----

With the generic pass and the area script, the worst F2 to F3 path has 39 cell levels against 23 in
release 1.0. After the exponent compare and the operand select it runs through 28 alternating AOI21 and
OAI21 stages into ``f3_sum_q[25]``, a ripple carry. The pass restructures the module's logic for area
before the liberty mapping, and the area script's mapper then keeps the serial form of the prefix adder.
The delay script rebuilds depth (22 levels), but with wide non-inverting cells (OA211, OR5, AO222, MAJ),
so the loop still ends 140 ps behind release 1.0's mapping before placement. Note that ``-D 1000`` only
acts where a script names it, and neither of the flow's scripts does.

Fix
---

``SYNTH_ARGS`` is empty and ``ABC_AREA`` is 0. Logic area falls by 1,450 um2 and the core by 8.9%. The
floorplan, pin and grid scripts followed without edits: ``make check-floorplan check-supply`` passed on
the placed database (52.0% utilization, 1.501 aspect, 16 chains over 8,100 scan flops).

The placed FP loop misses by 72.8 ps, outside the 5% of the period that placement may leave, and the
stall counter's path fell from +117.8 to +8.5 ps. Repair after the tree must take both.

Not run
-------

The tree, routing and sign-off were not run on this netlist. The wrapped operators
(``SYNTH_WRAPPED_OPERATORS``, ``SWAP_ARITH_OPERATORS``) stopped at the odb step, because they need
``OPENROAD_HIERARCHICAL``; Yosys alone mapped 58,971 cells there, untimed.

A trial netlist that takes the three ``wde_scale_acc`` modules from release 1.0's netlist and the rest
from this one (read through ``SYNTH_NETLIST_FILES``) placed with no setup miss: FP loop +17.0 ps,
broadcast +18.3 ps, ingress +125.9 ps, 69,315 placed cells, 5,834 um2 of logic, core 139.536 x
209.520 um. Mapping the pair units without the generic pass is therefore the fix for the loop. The flow
has no setting for a per-module script, so this needs a synthesis script of our own, which was not
written here.

Pair units
----------

``flow/scripts/synth.tcl`` now runs the flow's synthesis script unchanged, with its ``synth`` and ``abc``
commands passed to Yosys through procedures that split the selection: the three ``wde_scale_acc`` modules
skip the generic pass and take the area script, everything else takes the generic pass and the delay
script. The full synthesis at commit 05093ce (scratch build, 4 threads) gave::

    CELLS std 66012 area 8190.4 flops 8117 flop_area 2366.9 logic 57895 logic_area 5823.5
    CLASS fp_loop       193.4 ps  g_pair[1].u_scale_acc/f2_operand_q[25] -> g_pair[1].u_scale_acc/f3_sum_q[15]
    CLASS broadcast     129.3 ps  u_act/acts[29] -> g_lane[0].u_lane/u_mac/mu_pair_sum_q[31]
    CLASS ingress       239.2 ps  act_valid -> u_act/act_ready

The FP loop is back at release 1.0's figure, with 15,200 fewer cells and 1,300 um2 less logic. The
144 merged sign registers remain. Placement of this netlist is part of runs r19.
