r13: RTL pairing of the sequencer's duplicate registers
=======================================================

The ``rtl`` check of runs r09 to r12 left 206 of 8,267 registers unmatched, all behind eight RTL registers
that it listed as having no partner::

    only in the RTL: g_lane[0].u_lane.take_need[0]
    only in the RTL: u_act.window_held[0]
    only in the RTL: u_act.window_start[1]
    only in the RTL: u_act.window_start[0]
    only in the RTL: u_seq.next_q[24]
    only in the RTL: u_act.window[1]
    only in the RTL: g_lane[0].u_lane.take_need[1]
    only in the RTL: u_act.window_held[2]

The rest of the list (the activation buffer's 128 broadcast bits, most of the sequencer) depends on these.

Cause
-----

Each of the eight is a sequencer register whose value another register already holds:

==============================  ==============================================  ========================
RTL register                    equal to                                        name kept by synthesis
==============================  ==============================================  ========================
``need_held_q`` (take_need)     ``current_q.need``                              ``u_seq/need_held``
``window_held_q``               ``{current_q.valid, current_q.window}``         ``u_seq/window``, ...
``window_start_q[1:0]``         ``window_go_q[1:0]``                            ``u_seq/window_go``
``next_q.valid`` (bit 24)       ``next_valid_q``                                ``u_seq/next_valid_q``
==============================  ==============================================  ========================

Synthesis merged each pair and kept one name. The check reads the RTL with its own optimisation, merges the
same pairs and may keep the other name, so that neither side finds a partner. The flip-flops and their
names are the same in the r05 netlist, which paired in r06, and in r12's, so the ECO did not rename them.
The two runs differ in which name the check kept.

Fix
---

The sequencer now has one register for each value (commit c41ef79): the needs and window of a held take
are read from ``current_q``, the window of a pass's first take shares ``window_go_q``'s bits with a
one-bit ``start_first_q`` beside them, and ``next_q.valid`` replaces ``next_valid_q``. The logic is the
same, and all twelve bench runs pass.

Checks run with ``signoff run --only rtl``:

=========================================  =============================  ===================
Netlist                                    RTL                            registers item
=========================================  =============================  ===================
synthesized, commit 26964a1                commit 26964a1                 pass
synthesized, commit c41ef79                commit c41ef79                 pass
routed r12 (commit e2cbff4)                commit 26964a1                 206 unmatched
routed r12 (commit e2cbff4)                commit c41ef79                 pass, full proof
=========================================  =============================  ===================

The old RTL paired with its own synthesized netlist, so the failure depends on the netlist after layout
as well, which this record does not explain further. With one register per value there is nothing left for
either side to merge, and the new RTL pairs with the routed r12 netlist, whose flip-flops were made from
the old RTL. The clean build of the new RTL is run r14.
