r25: release 1.2 ECO, development builds
=========================================

The stall cause counters of release 1.2 were built as a functional ECO on the routed database of release
1.1, in the build folder of run r24 (the clean build of commit 1b9cca8, whose flow results were copied, so
``6_final.odb`` is release 1.1's own). The patched copy was synthesized by the release's script into the
flow variant ``eco``, and ``eco/eco.tcl`` was run on both databases. Builds g1 to g5 ran the script by hand
on the same synthesized netlist while it was written; g6 is ``make eco NUM_CORES=14`` at commit 1ced465.

Synthesis and the copy
----------------------

The first synthesis of the patch had a keep attribute on the stall register's copy. Yosys merged the copy
with ``stall_q`` all the same and hung the kept wire on ``stall_q`` through a buffer, the hazard of review
row E3. The copy now sits in a module of its own (``wde_stall_copy``), which hierarchical synthesis keeps,
and the patched netlist has 8,376 flops against 8,117, 259 more.

The script found 273 registers without a counterpart in the routed design. Fourteen of them were dead in
the patched netlist too (the pass-end and valid flops of the odd lanes' multiply stage and the valid flags
of pairs 1 and 2, which the flow removes because they reach no output), so the script now takes a register
as new only where it reaches an output. The copy then counts::

    ECO: 259 new registers, 33 changed
    ECO: 230 gates swept
    ECO: 1507 gates copied

The 33 changed registers are the register file's 32 read data flops and its error flop, whose next state
decodes the new offsets. The 230 swept cells are 227 of the register file's gates and three repair buffers
that drove only their old inputs. The cones stop at anchors, so the copy's D input is the net that already
feeds ``stall_q``'s D pin, and no copied gate reads ``stall_q``.

Two faults of the script showed on the way. Destroying gates while walking a list of nets crashed the
session (``malloc_consolidate(): unaligned fastbin chunk``), because one net could come up twice after it
had been destroyed; nets are now looked up by name. And the resizer refused to buffer a net whose load was a
``dont_touch`` original flop (RSZ-3006), so the originals are no longer held by ``dont_touch``; instead every
original cell that a repair resizes is put back to its master afterwards (one repair buffer in g6).

Placement and route
-------------------

In g1 the new cells were legalized at the mean place of the cells that they connect to. The route of the
2,142 changed nets fell from 8,073 violations after the first pass to 132 after the tenth, and 444 of the
590 in the report of the fifth pass lay in one 10 um square (x 70 to 80 um, y 100 to 110 um) beside pass
control in the middle of the die, where the counters and the cause logic had been packed against their
fan-in::

    [INFO DRT-0199]   Number of violations = 10.      (passes 13 to 16)
    [INFO DRT-0195] Start 19th stubborn tiles iteration.

g1 was stopped there after about two hours, with 2 violations left and each pass taking four minutes. The
placement then gained a density limit: each new cell takes the nearest bin of 20 rows square whose cells
stay under the limit, and keeps one free site on either side. At 70% (g3), 1,212 of the 1,766 new cells left
their home bin and the estimated setup slack after repair was -25.6 ps (114 endpoints), because the
counters' carry chains were spread out. At 85% (g4, g5, g6), 984 cells left their home bin, and repair met
setup and hold on the estimates as in release 1.1 (+15.70 ps and +5.86 ps). The route of g6 (14 threads)
converged in nine passes::

    [INFO DRT-0199]   Number of violations = 7647.    (first pass)
    [INFO DRT-0199]   Number of violations = 187.     (fifth)
    [INFO DRT-0199]   Number of violations = 0.       (ninth)

The route is capped at 14 passes (the flow's route takes up to 64) and leaves any remainder to the
release's reroute in new sessions. g6's first attempt stopped after its route at the fill: the script
restored the fill cells that no new cell covers and then called ``filler_placement``, which took the
restored cells for free sites and placed 95,242 fill cells over them (DPL-0033). The database is now written
before the fill, and the sites that new cells leave free in the removed fill cells are filled by the
script itself.

Results
-------

@RESULTS@
