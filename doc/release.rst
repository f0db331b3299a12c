Weight dot engine: releases
===========================

Release 1.1
-----------

Release 1.1 is the area and power recovery of release 1.0 on the same RTL, at commit 1b9cca8. ``make
signoff NUM_CORES=14`` from a clean checkout of that commit (run r24) gave ``SIGNOFF PASS wde: 29 passed;
not applicable: frozen, antenna, levels, faults, record`` with an empty pending list and every project
check passing, and ``signoff run signoff/wde.toml --release`` at that commit on that build gave
``SIGNOFF PASS wde: 30 passed; not applicable: frozen, antenna, levels, faults``.

Against release 1.0 (run r15; run r24 has the full table):

==================================  ==================  ==================
Figure                              1.0 (r15)           1.1 (r24)
==================================  ==================  ==================
standard-cell area (sign-off)       11,709.2 um2        9,350.8 um2
die                                 32,551 um2          29,994 um2
power at SS, workload (estimate)    63.5 mW             60.2 mW
setup at SS                         +8.9 ps             +15.7 ps
hold, worst (FF)                    +4.3 ps             +5.9 ps
clock skew at SS in func            104.1 ps            36.6 ps (``make clock-report``)
hold buffers                        16,914              3,807
clock buffers                       1,657               1,643
==================================  ==================  ==================

Delivered
~~~~~~~~~

=========================  ================================================  ====================
View                       Source                                            Where
=========================  ================================================  ====================
GDS                        the flow's ``6_final.gds`` of run r24             build, checksum below
LEF                        ``write_abstract_lef``, M9 straps as pins          ``views/wde.lef``
Liberty at SS              ``write_timing_model``, 0.63 V, 100 C              ``views/wde_ss.lib``
Liberty at FF              ``write_timing_model``, 0.77 V, 0 C                ``views/wde_ff.lib``
Netlist                    final, without and with supply connections        build, checksums below
SPEF                       one extraction per Liberty corner                 build, checksums below
SDC                        plain SDC, modes func and shift at SS and FF      ``views/wde_*_*.sdc``
Run records                ``runs/``, with ``runs/signoff.csv``               repository
=========================  ================================================  ====================

The committed views were built from build f5 of run r22, and the sign-off's ``rebuilt`` check held them
equal to run r24's own build. The build's checksums (SHA-256) are below. The GDS and the SPEF carry the
date that they were written, so another build of the same layout gives other checksums for those three.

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

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Synthesis runs Yosys's ABC pass with the delay script, except the FP32 pair units (run r17).
- The outline follows the smaller netlist at 52% starting utilization: die 141.696 x 211.68 um.
- The clock tree is built without dummy loads and balanced after the build with BUFx3 buffers, calibrated
  by the measured routed delay per buffer; the SRAMs' clock buffers go in with the tree (runs r18, r21,
  r22).
- Hold repair after the tree aims 6 ps high with the HB delay cells; the routed ECO extracts in a session
  of its own, keeps every wire that it does not change, removes idle hold cells, re-checks hold on the
  extraction after its repair, and routes leftover violations in new sessions (runs r16, r19, r21, r22).
- The SDC views are plain SDC per mode and corner; ``scripts/check_views`` fails on one that sources or
  calls anything outside SDC.
- ``make cell-split`` fails above 4,000 hold buffers and ``make clock-report`` above 50 ps of skew at SS in
  func; ``make power-split`` splits the power by cell group.

Known limits and unchecked items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs are the platform's abstract fakeram views: a typical-only Liberty (timed with a 10% derate at
  every corner), a LEF, and a stated 1.5 mW each for power and IR drop. Every figure on an SRAM path, the
  power and the IR drop are estimates, and the SRAMs' insides are not checked by DRC or LVS.
- The kit has no antenna rules and the platform gives no metal fill rules, so neither antennas nor density
  are checked.
- The block has 6 lanes, not the planned 8, and 69,474 placed cells (sign-off's count) against the planned
  50,000.
- Sign-off's DRC deck ran on 66 of the die's 330 windows, its default sample, and does not judge 28,681
  markers in 19 rules that stock blocks break too.
- ``act_unready`` cannot rise under the specification's rules, so no bench run raises it. Its proof covers
  vector lengths 32 and 64 and a bounded depth of 30 at any length, and ``make prove-unready`` has not yet
  finished all its tasks in one run.
- The timing models are written in mode func only and carry no OCV, so scan shift timing across the top is
  left to the top's own analysis.
- Equivalence and the RTL check compare mode func only (``scan_en`` at 0). Scan shift is covered by the
  scan shift simulation of all sixteen chains.
- The ECO's route in new sessions (``eco_reroute.tcl``) and its retry after a DRT-1231 did not run in the
  release build; they were exercised on scratch builds only (run r22).

Release 1.0
-----------

Release 1.0 is the six-lane weight dot engine at commit fe74e79, built by ``make signoff`` from a clean
checkout (run r15, commit 7bfc128) and judged by ``signoff run signoff/wde.toml --release`` at fe74e79 on
that build. The run gave ``SIGNOFF PASS wde: 30 passed; not applicable: frozen, antenna, levels, faults``,
with an empty pending list and every project check passing.

Delivered
~~~~~~~~~

=========================  ================================================  ====================
View                       Source                                            Where
=========================  ================================================  ====================
GDS                        the flow's ``6_final.gds`` of run r15             build, checksum below
LEF                        ``write_abstract_lef``, M9 straps as pins          ``views/wde.lef``
Liberty at SS              ``write_timing_model``, 0.63 V, 100 C              ``views/wde_ss.lib``
Liberty at FF              ``write_timing_model``, 0.77 V, 0 C                ``views/wde_ff.lib``
Netlist                    final, without and with supply connections        build, checksums below
SPEF                       one extraction per Liberty corner                 build, checksums below
SDC                        modes func and shift                              ``views/wde_*.sdc``
Run records                ``runs/``, with ``runs/signoff.csv``               repository
=========================  ================================================  ====================

``make views`` builds every view from the routed database and checks it (see *Weight dot engine:
integration notes*, Hand-off views), and the sign-off's ``rebuilt`` check holds the committed views equal to
that build. The build's checksums (SHA-256) are:

::

    07f8be5ffa12361c8f848db3751f36b602a92ed1ce286b661c9300ff8182a80b  wde.gds
    1f15f0fae787f958a7ffd82fc26e8bc52799daaad1042103ad59d3d521fce778  wde.v
    ffb2b1735ec7829ee588b42e86f3c512745bbef4ef26eed4b009940ca0838689  wde_pg.v
    ba89609c3be62486750827f323aee4168680bfc2c5acf0c3985a7eea199404ae  wde_ss.spef
    a39956f2a91a5683003f1873efdd15ac0645cff6a20688eba09bd5e5170f80a4  wde_ff.spef
    a1983c743a993d61caae4ac22872d1168b18a8125a61c7096095a55f4d9c8e1b  insertion_ss.txt
    4464a806ee3b70efcf9e69d61fb6ef55b5c4b0994675f6666013cf0daad3e080  insertion_ff.txt
    0116f3a9f37f44ee6830e10d5ee98c7b268f0cf61f1de12b8e4eff74af8a7a6a  wde.lef
    7cdcad1aff5520ae4c2d4ec404944f0eef438ac2dd2d40a171754d32b6fdacac  wde_ss.lib
    b94e881f3da2092a44f76af057011ea37b5dac223ad25911b31e9fa427898eda  wde_ff.lib
    abcbaa8a885f78a3588d41c3eae892a3cd9d8022ca8b44aea41dca1f120f257c  wde_func.sdc
    5eb38d1940af5215317ad96be6e62d38ed64381aa0b7319931544220c48bd514  wde_shift.sdc

Known limits and unchecked items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs are the platform's abstract fakeram views: a typical-only Liberty (timed with a 10% derate at
  every corner), a LEF, and a stated 1.5 mW each for power and IR drop. Every figure on an SRAM path, the
  power and the IR drop are estimates, and the SRAMs' insides are not checked by DRC or LVS.
- The kit has no antenna rules and the platform gives no metal fill rules, so neither antennas nor density
  are checked.
- The block has 6 lanes, not the planned 8, and about 98,000 placed cells against the planned 50,000. About
  16,000 of them are hold buffers (run r15's cell split).
- ``act_unready`` cannot rise under the specification's rules, so no bench run raises it. Its proof covers
  vector lengths 32 and 64 and a bounded depth of 30 at any length, and ``make prove-unready`` has not yet
  finished all its tasks in one run.
- The timing models are written in mode func only and carry no OCV, so scan shift timing across the
  top is left to the top's own analysis, which applies its own derates.
- The SDC views source the sign-off's ``sdc.tcl`` for the port budgets, which count from the mean clock
  arrival at the port registers. A top without that script must replace those lines with the insertion
  delays that ``make views`` writes.
  Later builds of ``make views`` write plain SDC instead, one file per mode and corner, with each port delay
  counted from the clock at its port (see *Weight dot engine: integration notes*, SDC views).
- Equivalence and the RTL check compare mode func only (``scan_en`` at 0). Scan shift is covered by the
  scan shift simulation of all sixteen chains.
