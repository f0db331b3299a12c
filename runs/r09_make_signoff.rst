r09: first make signoff from a clean checkout
=============================================

``make signoff NUM_CORES=7`` in a fresh clone of commit 4768b34, with ``flow/config.mk`` of commit c5fa0cd
(the 20% slew margin), taken in before the floorplan started. Synthesis to GDS took about 2 h 10 min, of
which the two detailed routes (the flow's and the ECO's) took 1 h 16 min. The command's run then took
16 min and the project checks 12 min. Its figures were recorded by ``--record`` in that clone.

Flow
----

Synthesis gave 81,236 cells. After the tree, repair reached setup -6.9 ps and hold -57.2 ps on estimates,
then the routed ECO found, with extracted parasitics::

    ECO before setup misses 14 hold misses 511
    worst slack max -3.47    worst slack min -34.90
    ECO changes: 1185 new cells, 4 resized, 0 moved, 2379 nets to route again
    ECO after setup misses 0 hold misses 0

Detailed-route violations by iteration were 13,375 to 0 for the first route and 6,406 to 0 for the ECO's.
The final design area is 18,803 um2 (59% of the core, with taps and the SRAMs).

Verdict
-------

::

    SIGNOFF FAIL wde (not signed off): 20 passed; failed: routing, drc, lvs, slack, clocks, electrical;
    open: rtl

====================  ==========================================================================
Check                 Result
====================  ==========================================================================
slack                 met in both modes at SS, TT and FF: setup +6.6 ps, hold +10.9 ps. Fails only
                      because the pending rows for setup and hold no longer match a miss.
electrical            met (slew, capacitance); fails only on the stale pending slew row
clocks                skew 72.5 ps, port skew 33.8 ps; clock slew 79.9 ps at TT on 2 pins of
                      ``u_ctrl/width_code`` against 60 ps
routing               25,333 rule violations (minimum area on M2: 19,073; corner spacing on M3: 4,288)
drc                   24,799 markers, mostly V1 enclosure by M2 (23,679), none of them in stock blocks;
                      10 database shapes on M2 missing from the GDS
lvs                   the same 10 missing shapes; no short, no open
rtl                   206 of 8,267 registers unmatched, all behind 8 RTL registers with no partner
                      (``u_act.window_start[1:0]``, ``u_act.window_held``, ``u_seq.next_q[24]``, lane 0's
                      ``take_need``)
equiv, gatesim        pass: the final netlist equals the synthesized one, and every bench run passes on both
ir, power             VDD drop 1.28%; 63.5 mW at SS on the workload run
====================  ==========================================================================

Every project check passed: floorplan (52.1% of the core, 1.499:1), supply, X after reset (385 cycles),
scan shift (16 chains, 605-bit pattern), SLVT share (0.38%) and the clock report::

    BRANCHES clk mode func corner slow gated_sinks 5677 ... gated_mean 295.9 ... free_sinks 2442 ... free_mean 304.0
    CLOCK clk mode func corner slow sinks 8119 ... insertion_mean 298.3 insertion_max 347.6 skew 84.2

Diagnosis
---------

Timing is met for the first time at sign-off, so the ECO does its job. Its second detailed route, however,
started from the first route's wires, and the layout that it wrote breaks rules that the router did not
report (it ended at 0 violations). The failures lie all over the die, on nets that the ECO did not touch,
so the ECO's route must start from guides alone: from commit afe80d4 every signal wire is removed before
it (run r10).

The ``rtl`` pairing failed on registers that it paired in r06 on the same synthesis. The names that it
misses are outputs of the sequencer that reach the activation buffer, on which the ECO put hold buffers,
so the cause is likely the names of their nets in the final netlist. It stays open. The clock slew on two
pins of ``u_ctrl/width_code`` is checked again on r10, whose clock wires are routed afresh.
