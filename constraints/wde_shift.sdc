# Shift mode holds the SE pin of every scan flop at 1, so that each flop takes its scan input. scan_en itself
# stays free, as in the flow's SDC, because the kit's clock gate held open by SE passes no rising clock edge in
# OpenSTA, and every register behind a gate would lose its clock.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

set core_period 10000
source constraints/wde.sdc
