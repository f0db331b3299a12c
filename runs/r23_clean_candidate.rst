r23: clean make signoff of the release 1.1 candidate
=====================================================

``make signoff NUM_CORES=14`` in a fresh clone of commit 2b49219, with an empty build folder, started at
10:25, wrote the GDS at about 11:47 and gave the command's verdict at 12:00. The commit holds the views and ``runs/signoff.csv``
of build f5 (run r22). The flow repeated f5 exactly: ``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb`` and
``6_final.odb`` have the same SHA-1 as f5's, and the ECO's route ended clean at once, as on f5::

    ECO route: 0 violations after 1 attempts, on 0 nets
    ECO route: 0 violations in the layout before round 1 of routing in a new session

The command's verdict::

    SIGNOFF FAIL wde (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna,
    levels, faults, record

with the same figures as f5 (power 60.163 mW, setup +15.7 ps, hold +5.86 ps, cell area 9,350.8 um2).
Every project check of ``make signoff`` passed (check-floorplan, check-supply, xcheck, scan-shift,
slvt-share, clock-report, path-classes, cell-split, power-split, views), and the cell split, power split
and path classes printed the same lines as on f5.
``lock`` had nothing to compare because the clone stood where no lock folder lies beside it; a release
run is made from the project's own checkout, where it compares.

``rebuilt`` failed on both Liberty views, on the one input that is timed against both clocks::

    fail views/wde_ss.lib: 6 entries differ from build/views/wde_ss.lib: wde/rst_n/timing/related_pin
    (clk against pclk), wde/rst_n/timing/rise_constraint/values (-213.97467 against 10.28673), ...

The values are the same; the timing model writer gave ``rst_n``'s two timing groups (setup against
``pclk`` and against ``clk``) in the other order than in f5's session, and the check compares the groups
in order. So ``make views`` now puts the timing groups of every pin in a fixed order by related pin and
timing type (``scripts/lib_order``), and the committed Liberty views are f5's in that order. After the
ordering, this run's two Liberty views and f5's are byte for byte equal, and ``signoff run --only
rebuilt`` on f5's build, with its views made again by the new ``make views`` (``VIEWS PASS``) against the
ordered committed views, gave ``PASS rebuilt 7 of 7 items passed``. ``lib_order`` fails on a file
whose groups do not close (checked on a two-line file). The release run was not made: the committed views
changed, so the release commit needs its own clean ``make signoff``.

Before and after
----------------

Release 1.0 is run r15 (its clean build; its power split is run r16's and its cell split was run on it
with run r21's classes), release 1.1 this run, whose layout is f5's. Sign-off's figures are its own; the rest come from
the project's checks on each build.

Cells and area by class (``make cell-split``, without fill and decap; taps counted):

==============  =========  =========  =========  ========
Class           1.0 cells  1.0 um2    1.1 cells  1.1 um2
==============  =========  =========  =========  ========
SRAMs           8          7,022.40   8          7,022.40
taps            5,464      159.33     5,320      155.13
ties            23         1.01       24         1.05
clock gates     69         18.11      69         18.11
scan flops      8,247      3,006.03   8,103      2,953.54
ECO cells       17         3.15       0          0.00
port buffers    642        46.99      642        46.99
clock buffers   1,657      337.06     1,643      323.47
hold buffers    16,914     1,290.04   3,807      388.32
repair buffers  2,054      203.60     2,136      205.71
logic           69,363     6,803.19   53,050     5,413.57
standard cells  104,450    11,868.51  74,794     9,505.89
==============  =========  =========  =========  ========

Sign-off's standard-cell area: 11,709.2 um2 (1.0) and 9,350.8 um2 (1.1). The SRAM clock buffers count with
the clock tree in 1.1 (eight); release 1.0 placed them in its ECO, and they count as ECO cells there (17
with its slew buffers).

Power at SS on the workload (``make power-split``, 1.0 from run r16):

==============  ========  ========
Group           1.0 (mW)  1.1 (mW)
==============  ========  ========
clock tree      6.01      6.19
registers       7.59      7.60
logic           11.01     9.01
hold buffers    1.84      0.22
repair buffers  2.22      2.31
SRAMs           34.62     34.62
sum             63.29     59.97
==============  ========  ========

Sign-off's power: 63.50 mW (1.0) and 60.16 mW (1.1).

Clock (``make clock-report`` at SS in func, and sign-off's ``clocks``):

=============================  ========================  ========================
Figure                         1.0                       1.1
=============================  ========================  ========================
skew (clock-report)            104.1 ps                  36.6 ps
insertion min / mean / max     265.8 / 316.9 / 369.9 ps  313.8 / 334.8 / 350.4 ps
gated / free branch means      315.0 / 321.3 ps          335.3 / 333.8 ps
skew (sign-off clocks)         97.1 ps                   34.9 ps
mean arrival (sign-off, SS)    292 ps                    309.5 ps
clock slew (sign-off, TT)      48.1 ps                   41.9 ps
port register skew (sign-off)  45.4 ps                   19.2 ps
clock buffers                  1,657                     1,643
=============================  ========================  ========================

Worst slack by path class (``make path-classes``: setup at SS, hold at FF, sign-off's parasitics):

============  ========  ========
Class         1.0 (ps)  1.1 (ps)
============  ========  ========
ingress       8.9       50.8
broadcast     18.2      15.7
aligner       594.9     568.2
stall_gate    202.3     231.7
stall_enable  85.7      28.0
fp_loop       8.9       16.9
sram_in       160.6     264.6
sram_out      507.5     529.4
weight_ports  92.7      126.5
result_ports  42.7      118.2
apb           5247.9    5296.9
hold_func     4.3       5.9
hold_shift    4.3       5.9
============  ========  ========

Sign-off's slack: setup at SS +8.9 ps (1.0) and +15.7 ps (1.1); hold at FF +4.3 ps (1.0) and +5.9 ps (1.1), at SS +8.2 ps and TT +6.0 ps in 1.1.

Die: 32,551 um2 (1.0, 147.7 x 220.3 um) and 29,994 um2 (1.1, 141.696 x 211.68 um). IR drop: VDD 1.18%
(1.0), VSS 1.04%, VDD 0.61% (1.1).

Not run
-------

- The release run, and a clean ``make signoff`` of the commit with the ordered views.
- The ECO's route in new sessions and its retry after a DRT-1231 did not run in this build (its route ended
  clean); run r22 exercised both on scratch builds.
- ``make prove-unready`` is outside ``make signoff`` and was not run.
