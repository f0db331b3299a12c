r06: full sign-off of the r05 layout
====================================

``signoff run signoff/wde.toml -j 8 --record`` on the routed macro of r05 (commits acec891 and 182607c),
every check, both modes, corners SS, TT and FF. Its figures are the first rows of ``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF FAIL wde (not signed off): 25 passed; failed: rtl; open: slack, electrical

=============  ========  ==============================================================================
Check          Result    Figure
=============  ========  ==============================================================================
bench          pass      12 runs; pass_cycles 576, stall cycles 0
coverage       pass      lines 99.4%, branches 98.9%
mutants        pass      30 of 30 caught
gatesim        pass      every bench run on the synthesized and the final netlist
equiv          pass      8,247 registers of the final netlist equal to the synthesized netlist
rtl            fail      210 of 8,398 registers not paired with the RTL (below)
crossings      pass      every crossing listed, none unlisted
drc            pass      0 violations in judged rules (69 of 345 windows drawn)
lvs            pass      0 shorts, 0 of 97,800 nets open (metal traced to cell pins)
ir             pass      VDD 1.35%, VSS 0.89% (at most 2%)
power          pass      63.6 mW at SS on the workload run (SRAM power is the stated 1.5 mW each)
clocks         pass      skew 83.8 ps, port skew 43.9 ps (at most 50), clock slew 54.7 ps
slack          open      setup -4.4 ps (3 endpoints); hold -43.9 ps at FF (518 endpoints)
electrical     open      50 pins over the 320 ps slew limit at FF, worst 360.5 ps
=============  ========  ==============================================================================

The slack and electrical rows were already in ``signoff/pending``. The DRC and IR-drop figures rest on
the SRAMs' abstract views (LEF pins, Liberty and the stated 1.5 mW), so they are estimates for the macros.

Equivalence with the RTL
------------------------

The check against the RTL matches registers by name. In every lane it found::

    fail registers 210 of 8398 registers' next states differ from the RTL:
        g_lane[0].u_lane.u_mac.mu_pair_sum_q[1][0], ...
    note: 102 registers of the final netlist have no partner:
        g_lane[0].u_lane.u_mac.mu_pair_sum_q[0][17], ...

The multiply stage declared its eight 17-bit pair sums as an unpacked array. Synthesis turned that array
into two 68-bit words (``mu_pair_sum_q[0][0]`` to ``mu_pair_sum_q[1][67]`` in the netlist), so the names no
longer told which RTL bit each flop holds, and the cycle-sum stage behind it could not be paired either.
The final netlist itself equals the synthesized one (``equiv`` passed), and the bench passes on both
netlists, so this is a naming fault, not a logic fault.

The RTL now declares the pair sums as a packed array, and the sum tree sign-extends each element
explicitly. The bench passes on the changed RTL (12 runs). This is the RTL change that this run called for,
and the next full run (r09) checks it.

Timing misses, read again
-------------------------

The r05 record blamed the hold misses on gated branches that arrive 200 ps before the free ones. That
figure was the arrival at a clock gate's own clock pin. ``make clock-report`` on the r05 layout, which now
splits the sinks by branch, shows the two kinds balanced to 17 ps at SS::

    CLOCK clk mode func corner slow sinks 8119 ... insertion_mean 306.1 insertion_max 354.0 skew 89.9
    BRANCHES clk mode func corner slow gated_sinks 5677 ... gated_mean 300.9 ... free_sinks 2442 ... free_mean 318.0

The skew of 90 ps comes from leaf buffers that sit up to 94 um from the tree node that drives them. The
518 hold misses at FF are 192 weight-port registers (``wt_data`` into each lane's ring write register, 44 ps
short), 6 scan inputs and 191 scan hops (``SI`` pins), and one data pin. The flow had repaired them with a
35 ps margin on placement estimates, and the routed clock wires moved the capture clocks later than
estimated. A routed ECO with extracted parasitics (runs r07 and r08) takes these endpoints.
