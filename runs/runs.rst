Runs
====

Each row is a run that decided something. WNS and TNS are setup at SS; hold is the worst hold slack over
both corners as the flow reports it. Area is the standard-cell area without fill.

.. csv-table::
   :header: "Run", "Commit", "Stage reached", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Area (um2)", "Record"

   "r01", "1245ccd (scratch)", "placement, LANES 8", "-25.7", "-462", "-12.2 (before repair)", "", "", "13,099", "r01_sizing.rst"
   "r02", "00faee5 (scratch)", "placement, LANES 6", "-104.6", "-1,066.6", "-11.9 (before repair)", "", "", "10,982", "r02_first_placement.rst"
   "r03", "973a606 (scratch)", "placement", "+23.4", "0", "", "", "", "", "r03_stall_fix.rst"
   "r04", "acec891", "placement", "-25.3", "-151.7", "-11.9 (before repair)", "", "", "10,295", "r04_placement.rst"
   "r05", "acec891, 182607c", "final (GDS)", "-4.4 (sign-off)", "-9.5 (sign-off)", "-43.9 (sign-off, FF)", "0", "0", "11,715", "r05_route.rst"
   "r06", "acec891, 182607c", "full sign-off of r05", "-4.4 (sign-off)", "-9.5 (sign-off)", "-43.9 (sign-off, FF)", "0", "0", "11,556", "r06_full_signoff.rst"
   "r07", "4768b34 (scratch)", "ECO on r05, fresh session (failed)", "", "", "", "", "1,926,412 (router)", "", "r07_eco_fresh_session.rst"
   "r08", "4768b34 (scratch)", "ECO on r05, in the route session", "+5.6 (flow)", "0", "+10.4 (flow)", "0", "0 (router)", "", "r08_eco_in_route.rst"
   "r09", "4768b34, c5fa0cd", "make signoff, clean checkout", "+6.6 (sign-off)", "0", "+10.9 (sign-off)", "0", "24,799 (sign-off)", "11,621", "r09_make_signoff.rst"
   "r10", "afe80d4", "final, make signoff", "+7.2 (sign-off)", "0", "+7.2 (sign-off)", "0", "25,123 (sign-off)", "11,620", "r10_eco_guides.rst"
   "r11", "8550783", "second ECO round on r10, make signoff", "+6.2 (sign-off)", "0", "+3.5 (sign-off)", "0", "25,141 (sign-off)", "11,627", "r11_eco_own_session.rst"
   "r12", "e2cbff4", "ECO round on r10, make signoff", "+6.2 (sign-off)", "0", "+3.5 (sign-off)", "0", "0 (sign-off)", "11,627", "r12_eco_no_extraction.rst"
   "r13", "c41ef79 (scratch)", "rtl check on the synthesized and r12 netlists", "", "", "", "", "", "", "r13_rtl_pairing.rst"
   "r14", "c41ef79", "make signoff, clean checkout", "+8.2 (sign-off)", "0", "-0.8 (sign-off, FF)", "0", "0 (sign-off)", "11,613", "r14_clean_signoff.rst"
   "r15", "7bfc128; release at fe74e79", "make signoff, clean checkout; release run", "+8.9 (sign-off)", "0", "+4.3 (sign-off, FF)", "0", "0 (sign-off)", "11,709", "r15_release.rst"
   "r16", "fd4c5d3 (build of r15)", "analysis of release 1.0: power by group, hold endpoints by class", "", "", "-60.5 (tree repair, FF)", "", "", "11,709", "r16_release10_breakdown.rst"
   "r17", "fd4c5d3 with ABC settings (scratch)", "placement", "-72.8", "-653.0", "", "", "", "8,660 (placed)", "r17_synthesis_abc.rst"
   "r18", "ee19f84, f95b2cd (scratch)", "clock tree on r15's placement", "-26.0 (before repair)", "", "", "", "", "", "r18_clock_tree.rst"
   "r19", "05093ce with margins (scratch)", "final (GDS), two margin settings", "-1.5 (flow)", "-2.5 (flow)", "-11.2 (flow, SS)", "0", "0 (router)", "9,619", "r19_dev_builds.rst"
   "r20", "9a48234 (scratch)", "ECO route with clock wires kept (failed, DRT-0206)", "+15.3 (ECO, extracted)", "", "+6.0 (ECO, extracted)", "0", "", "", "r19_dev_builds.rst"
   "r21", "03a233c with ECO changes (scratch)", "routed ECO keeping wires; hold cell recovery; BUFx3 balance (f1, f2: ECO stopped)", "+14.5 (sign-off, e4)", "0", "+0.31 (sign-off, FF, e4)", "0", "0 (router)", "9,612", "r21_routed_eco.rst"
   "r22", "this record's commit (scratch, from r21's f2 route)", "ECO route and hold re-check; dev build f5, --record", "+15.7 (sign-off)", "0", "+5.86 (sign-off, FF)", "0", "0 (sign-off)", "9,351", "r22_calibrated_balance.rst"
   "r23", "2b49219", "make signoff, clean checkout (rebuilt failed: Liberty arc order)", "+15.7 (sign-off)", "0", "+5.86 (sign-off, FF)", "0", "0 (sign-off)", "9,351", "r23_clean_candidate.rst"
   "r24", "1b9cca8", "release 1.1: make signoff, clean checkout; --release at 1b9cca8 (SIGNOFF PASS)", "+15.7 (sign-off)", "0", "+5.86 (sign-off, FF)", "0", "0 (sign-off)", "9,351", "r24_release_1_1.rst"
   "r25", "1ced465 (g6); 08ed3ae and later (g7 to g9, stopped)", "release 1.2 ECO on r24's database: make eco, signoff run signoff/wde_eco.toml (SIGNOFF FAIL, 23 passed)", "-206.8 (sign-off, g6)", "-1,390 (sign-off, g6)", "-42.8 (sign-off, FF, g6)", "0", "22 (sign-off, g6)", "9,560", "r25_eco_builds.rst"
   "r26", "this record's commit (g25; g10 to g24 scratch)", "release 1.2 ECO: make eco on r24's database, views, signoff run signoff/wde_eco.toml --record (SIGNOFF PASS, 30 passed), project checks (clock-report skew 72.9 ps, open)", "+15.2 (sign-off)", "0", "+5.1 (sign-off, FF)", "0", "0 (sign-off)", "9,564", "r26_eco_closure.rst"
   "r27", "this record's commit (g40; g33, g38 routed and g27 to g39 placement only, scratch)", "release 1.2 ECO clock: make eco, views, signoff run signoff/wde_eco.toml (g33 FAIL, g38 FAIL, g40 SIGNOFF PASS 30 passed, --record), project checks (clock-report g33 64.5, g38 62.9, g40 36.0 ps)", "+4.7 (sign-off, g40)", "0", "+4.9 (sign-off, TT, g40)", "0", "0 (sign-off)", "9,564", "r27_eco_clock_branch.rst"
   "r28", "801816a for the flow; ECO and final stages of d8817ef", "the block laid out anew from its repaired sources: make final, the routed ECO stage four times (builds A to C), make signoff-config (build B: DRC V8.AUX.1; build C: SIGNOFF PASS, 30 passed)", "+11.7 (sign-off)", "0", "+2.8 (sign-off, FF)", "0", "0 (sign-off)", "9,545", "r28_new_layout.rst"
