Weight dot engine: release 1.0
==============================

Release 1.0 is the six-lane weight dot engine at commit fe74e79, built by ``make signoff`` from a clean
checkout (run r15, commit 7bfc128) and judged by ``signoff run signoff/wde.toml --release`` at fe74e79 on
that build. The run gave ``SIGNOFF PASS wde: 30 passed; not applicable: frozen, antenna, levels, faults``,
with an empty pending list and every project check passing.

Delivered
---------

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
--------------------------------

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
