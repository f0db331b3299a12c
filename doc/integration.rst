Weight dot engine: integration notes
====================================

These notes are for the chip team that places the 64 copies of the weight dot engine. The ports and
registers are in *Weight dot engine: interface*.

Placement and pins
------------------

The macro is 145.6 x 218.2 um of core (run r09), long side north-south. Its pins follow the data flow:

* activation ingress (``act_*``) on the west edge, next to the activation banks;
* weight fill (``wt_*``) on the north edge, each lane's 34 pins above its own ring column, lane 0 west;
* results (``res_*``) on the east edge;
* APB, scan, both clocks and both resets on the south edge, ``clk`` in the middle.

The activation bus has no flops between the normalization unit and our port registers at the top level,
so the macro should sit with its west edge towards that unit. Its budget is 650 ps outside the macro.

Supplies
--------

VDD and VSS are M9 straps across the whole macro, 0.64 um wide, one of each net every 7.2 um. They are the
supply pins and the feed points. The top level connects them from its own M9 or above. Nothing of ours uses
M8 or M9 for signals, and signals stay on M1 to M7. The sign-off's static IR limit is 2% per rail for the
macro alone, so the top's own drop must be budgeted on top of it.

Clocks and resets
-----------------

* ``clk`` is 1.0 GHz in functional use and 100 MHz during scan shift. ``pclk`` is 100 MHz and
  asynchronous to ``clk``. The macro contains every crossing between them.
* ``rst_n`` and ``presetn`` are asynchronous at the pins and must stay low for at least 40 ns with both
  clocks running. Either may be asserted alone.
* Port budgets count from the mean arrival of ``clk`` at the macro's port registers, so the top's tree
  should deliver ``clk`` with the insertion delay that the macro's timing views state.

Scan
----

There are sixteen chains, ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 14 on ``clk`` and chain 15 on
``pclk``. Each stage inverts, because the ASAP7 scan flop has only QN, so a chain's output polarity is the
parity of its length. The chain lengths are in the flow's ``scan_chains.tsv``. ``scan_en`` also opens every
clock gate while it is 1.

Hand-off views
--------------

``make views`` collects the GDS, the abstract LEF, a Liberty view at SS and one at FF (each written in a
session of its own corner), the final netlist, the SPEF and the SDC in the build folder. They are estimates
until the routed macro passes sign-off; the README says which run they come from.
