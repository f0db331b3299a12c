r14: clean make signoff of the one-register sequencer
=====================================================

``make signoff NUM_CORES=8`` in a fresh clone of commit c41ef79, with an empty build folder. It took
111 min: about 90 min to GDS (detailed route 32 min, the routed ECO with its route about 30 min) and
21 min for the command and the project checks.

Flow
----

The tree's repair left the flow's own constraints short, as in r09, mostly on scan-enable pins, which
the flow's SDC times at 1 GHz and sign-off does not time in mode func::

    worst slack max -46.04     (r09: -6.90)
    worst slack min -60.58     (r09: -57.20)
    [INFO RSZ-0032] Inserted 14959 hold buffers.

The routed ECO then found, on its own extraction::

    ECO before setup misses 11 hold misses 521
    [INFO RSZ-0046] Found 979 endpoints with hold violations.       (12 ps margin)
    ECO changes: 1034 new cells, 6 resized, 0 moved, 2090 nets to route again

Its route from guides ended at 0 violations.

Verdict
-------

::

    SIGNOFF FAIL wde (not signed off): 25 passed; failed: slack, electrical

    fail hold/func/FF: -0.000776 ns (at least 0), g_lane[4].u_lane/u_mac/ad_scale_q[3]$_DFF_P_/QN to
         g_lane[5].u_lane/u_ring/queue_1_q[6]$_DFFE_PP_/SI; 1 of 17265 endpoints miss
    fail slew/func/SS: 43 pins over; worst g_lane[5].u_lane/u_aligner/_2718_/B 0.3414 ns (at most 0.32)

``rtl`` passes for the first time since r06, with every register paired (run r13). Routing, DRC, LVS,
clocks, IR, power, equivalence, gate-level simulation, coverage and mutants pass, and so does every
project check.

==============================  ==========================  ==========================
Figure                          r12 (two ECO rounds)        r14 (clean build)
==============================  ==========================  ==========================
setup, both modes, SS to FF     +6.2 ps                     +8.2 ps
hold, both modes, SS to FF      +3.5 ps                     -0.8 ps (one scan path, FF)
pins over the slew limit        0                           43 (SS), two nets
clock skew, port skew           67.4, 33.9 ps               97.1, 45.2 ps
clock slew                      43.1 ps                     50.2 ps
static IR drop VDD              1.32%                       1.18%
power at SS                     63.5 mW                     63.5 mW
placed cells                    98,033                      98,048
==============================  ==========================  ==========================

Diagnosis
---------

Slew. The 43 pins sit on two aligner nets of 63 and 72 loads in lanes 5 and 0, a BUFx10 and a gate
output, within boxes of about 9 x 15 um. On r14's routed database before the ECO, the lane 5 net reads::

    placement estimate   124 ps at SS
    extracted            362 ps at SS

The ECO's slew repair runs on placement estimates with a 20% margin, so it never saw them. A larger margin
would not reach a factor of three. With the extracted parasitics loaded, ``repair_design`` found both nets
but mended only one of them. The ECO now lists every pin over the limit on the extracted parasitics and
splits its net's loads into groups of at most 16 by position, each behind a BUFx4f. On r14's database
this split both nets and left no pin over the limit.

Hold. The ECO repairs hold to 12 ps on its own extraction, then routes every signal again from the
guides. The route took back 8.5 ps in r12 and 12.8 ps here, so the margin becomes 20 ps. Setup at
sign-off (+8.2 ps) leaves room for the extra buffers, which repair places with no setup loss on the ECO's
view.

Both changes are in commit 7bfc128, and the clean build of that commit is run r15.

Not run on r14: the path-class and cell-split reports and the hand-off views, which came later than its
commit.
