r24: release 1.1
================

``make signoff NUM_CORES=14`` in a fresh clone of commit 1b9cca8 under the project's parent folder, with an
empty build folder, started at 12:29 and gave the command's verdict at 13:59; the project's checks ended
at 14:08 (99 minutes in all). The commit holds the ordered Liberty views, the views and record scripts, and
``runs/signoff.csv`` of build f5 (run r22). The flow repeated f5 and run r23 exactly: ``3_place.odb``,
``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb`` and ``6_final.odb`` have the same SHA-1 as f5's, and the
ECO's route ended clean at once::

    ECO route: 0 violations after 1 attempts, on 0 nets
    ECO route: 0 violations in the layout before round 1 of routing in a new session

The command's verdict in ``make signoff`` (with ``--record``)::

    SIGNOFF PASS wde: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every project check of ``make signoff`` passed (check-floorplan, check-supply, xcheck, scan-shift,
slvt-share, clock-report, path-classes, cell-split, power-split, views); the tables of the cell split, power
split, path classes and clock report are line for line those of f5, and ``runs/signoff.csv`` stayed
unchanged. ``lock`` compared the locked files and passed. The views that ``make views`` built have the
checksums below; the LEF, both Liberty views and the four SDC views are byte for byte the committed ones.
The SPEF files differ from run r23's only in their ``*DATE`` line, and the GDS files are equal once the
dates in their library and structure records are set to zero (compared with a short script, not a
project check).

::

    dfb8499ff311e1a6a013bbbe30381adabeb4c387fd9d1bb88f16f354b97087f9  wde.gds
    2c0304dce0084e193e7928f8d1059bd286498d51d9370a56d3987f8a4c833696  wde.v
    de15a237be0f312b8911f7a979740a92060e91a63ec6baff16c405369034b61c  wde_pg.v
    d67721c5f5507e92c576cadf847fcfe94ed936e5992ef4ba8caf66628c727465  wde_ss.spef
    6b250ce63e5e1dfe4a3abdc0a894a2d8ce45c13273225aff6cced291d8d236d6  wde_ff.spef
    2fc1dbee7d0e8830cc245cd08d787234e49d7e6da2c07cfcf2b8958765469461  insertion_ss.txt
    6830038edabf8404a923e5ddd187e21c067a906123a9368f1844e0e33a38d012  insertion_ff.txt
    4bd0a6c3e0b768266a234e068b0cbbc0ff83661e2c412eccddf400d89e5d21ce  wde.lef
    a7a1a0fe6b656c09b4f559424de0af1b1c0cb2b4c419ba8284b3a8963ffa83ab  wde_ss.lib
    3ee3ed88959794b73c5279aba3d9f272400e7d7403ffa59b985fc221e26a8f2f  wde_ff.lib
    fc24107009c9df666db99833676e1fe7433ac51789f529994d3081c90421b55f  wde_func_ss.sdc
    c5a0b8416b86b59773d326aff36db986331511b9e6a8b5e55d15586aff7b0b98  wde_func_ff.sdc
    7b1d6c9ca0b80b1c694e11dcfb7c21107095bc9202912ded70841312a2c1e58b  wde_shift_ss.sdc
    6b12d88ed4e58703b5cf9cffdfbf79084149fb88495aca8a899c1f8bcf71ccf6  wde_shift_ff.sdc

The release run, ``signoff run signoff/wde.toml --release`` in the same checkout at 1b9cca8 on that build,
started at 14:09 and gave::

    SIGNOFF PASS wde: 30 passed; not applicable: frozen, antenna, levels, faults

in 10.6 minutes at 14 threads. ``goals`` passed its five items (576 cycles, cell area 9,350.8 of at most
10,500 um2, power 60.163 of at most 61 mW, die 29,994 of at most 32,551 and 32,600 um2), ``record`` found
every figure equal to ``runs/signoff.csv``, ``lock`` and ``rebuilt`` passed, and the checkout stayed
unchanged. The same figures as in ``make signoff``::

    bench_pass_cycles=576 bench_stall_cycles=0 synth_cells=66012 die_area_um2=29994 core_area_um2=29236
    cell_area_um2=9350.8 wire_length_um=3.4571e+05 power_mw=60.163 period_ns=1 setup_slack_ns=0.015705
    hold_slack_ns=0.00586 timed_endpoints=34462 exceptions=10 excepted_endpoints=388 max_delays_ns=1.5

The layout picture ``runs/routed.png`` is drawn from this run's ``6_final.odb`` (``make picture``).

Each project check that calls the flow's ``finish`` target makes KLayout merge the GDS again from the same
``6_final.def`` (11 s each), so the build's ``6_final.gds`` after the checks carries a later date than
``wde.gds`` in the views and has another checksum; the release run read that later file.


Before and after
----------------

Release 1.0 is run r15 (its clean build; its power split is run r16's and its cell split was run on it
with run r21's classes), release 1.1 this run, whose layout is f5's and r23's. Sign-off's figures are its own; the rest come from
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

- The ECO's route in new sessions and its retry after a DRT-1231 did not run in this build (its route ended
  clean); run r22 exercised both on scratch builds.
- ``make prove-unready`` is outside ``make signoff`` and was not run.
