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
their home bin and the repair reported -25.6 ps of setup (114 endpoints). At 85% (g4, g5, g6), 984 cells
left their home bin, and the repair reported +15.70 ps and +5.86 ps. Both figures came from timing that, as
g6's sign-off showed below, left the new nets without wire, so they only rank the two limits. g4 and g5 were
stopped in their routes. The route of g6 (14 threads) converged in nine passes::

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

``make eco`` ended with the reroute step finding nothing to do, the final report and the GDS::

    ECO route: 0 violations after 1 attempts
    ECO fill: 92485 of 94494 fill cells restored, 3352 added in the gaps
    ECO route: 0 violations in the layout before round 1 of routing in a new session

The views of g6 passed ``make views`` (``VIEWS PASS``). ``signoff run signoff/wde_eco.toml --record`` gave::

    SIGNOFF FAIL wde_eco (not signed off): 23 passed; failed: crossings, frozen, drc, lvs, slack, clocks,
    electrical; not applicable: antenna, levels, faults, record

Passed, among others: equiv (the ECO netlist against the synthesized patched RTL), rtl (against the patched
sources), gatesim (the patched bench on both netlists), structure, placement, routing, grid, ir, power and
goals (cell area 9,560.1 um2 against 10,500, power 60.52 mW against 61.0, die 29,994 um2, cells_moved 0).
The failures and what follows from each:

* slack: setup -206.8 ps at SS from ``input_wait_count[3]`` to ``input_wait_count[31]``, through fourteen
  OR gates of the copied incrementer, 15 endpoints in all. The repair had reported +15.7 ps, because the
  script read release 1.1's SPEF after the placement estimates, and the new nets, which the SPEF does not
  name, were then timed with no wire. Hold -42.8 ps at FF on new scan hops (``status_word[117]/SI``, 25
  endpoints). Build g8 timed every net on placement estimates instead and was stopped after its repair:
  the estimates put 434 endpoints of release 1.1's own paths under the margin, down to -391.4 ps, and
  740 under hold, to -87.1 ps, none of which the repair may touch, and setup ended at -134.0 ps. Build g9
  kept the extraction for old nets and gave each of the 1,751 new nets the wire capacitance of its half
  perimeter. Its timing before repair, -214.6 ps, now agrees with g6's routed -206.8 ps, but the repair
  only reached -71.6 ps (123 endpoints), and -57.5 ps once the one resized original went back to its
  master, so g9 was stopped before its route. The copied 32-bit incrementers are fourteen gates deep and
  spread over several bins, and sizing cannot close them at 1 GHz. They need a faster form in the RTL patch
  (a registered carry between the two halves of each count, say) or a placement that keeps each count
  together, and this is the next step of the ECO.
* electrical: SE slew 1.67 ns on the new pclk flops, all 128 of which took the scan enable net of the one
  flop that their run followed. Each new flop now takes the enable net of its nearest original scan flop.
* clocks: clock slew 289.4 ps at TT (limit 60) on the new pclk flops' CLK pins, 196 pins over. The rule
  that a leaf may take as many new sinks as it had is too loose for ``pclk``, whose 136 flops sit on few
  leaves. Not yet changed.
* crossings: the cause shadows were listed as receivers of the status word, and the command rejects a
  listed register that no crossing reaches, since they load from the copy inside the pclk domain. The list
  now names the two copies alone.
* frozen: ``FILLER_*`` was excused but matches no change, since the command does not count fill cells. The
  entry is gone.
* drc and lvs: FIN.W.2 (20) and WELL.W.1 (2) at x 104.9, y 5.2 um, and 18 n-wells without a tap near x 86
  to 93, y 4.6 to 9.5 um, in the rows where the script refilled sites by itself. Not yet understood.

``make eco-stall`` showed the copy of the stall register still tapping ``stall_q`` in g6::

    STALL before: stall_q drives 4 pins (...), worst setup slack from it 27.99 ps at SS
    STALL after: stall_q drives 7 pins (..., u_ctrl/eco_gate_231/B, u_ctrl/eco_gate_239/A,
    u_ctrl/eco_gate_240/A, ...), worst setup slack from it -23.74 ps at SS, to u_ctrl/stall_count[30]$_SDFF_PP0_/D

So the stall_enable class lost 51.7 ps, the hazard of review row E3 exactly.

The copy's module applies rst to its input on its own, so the patched netlist builds that input apart from
``stall_q``'s D net, and the anchor on ``stall_q``'s D net did not catch it: the cone of ``stall_any``, with
the multiplexer that ``stall_q`` selects, was copied. The script now gives the copy ``stall_q``'s own D net
(both are ``stall_any`` cleared by rst, and equiv proves the pair); build g7 copied 1,492 gates instead of
1,507, and was stopped in its route when g6's sign-off showed the other faults. g8 (the scan enable and
the copy's input fixed, all nets estimated) and g9 (wire loads on the new nets) ran to their repair.

``.ci/run`` on a fresh clone of c91ee86, with an empty build folder and HOME, passed in 12 min 20 s: the
function checks of both configurations (``SIGNOFF PARTIAL wde_eco (not signed off): 5 passed``, bench 576
cycles per pass with no stall), the placement and its checks, ``WRAP PASS`` and the wrap check's fault.

Not run: the project checks of g6 (stopped after the command's verdict, because their prerequisites started
to rebuild release 1.1's floorplan in this reused build folder; the base results were checked afterwards and
are byte-equal to run r24's), a route of the fixed script, and the release run. Release 1.1 stays the
signed-off release.
