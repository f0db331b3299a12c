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
