# STALL REGISTER LOAD AND SLACK
# The pins that stall_q's output net drives, and the worst setup slack of the paths that start at it, at SS
# on the layout's own extraction.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STALL_DB)
read_sdc $::env(STALL_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(STALL_SPEF)

set flop [sta::find_instance {u_ctrl/stall_q$_SDFF_PP0_}]
if {$flop eq ""} {
    error "no stall register u_ctrl/stall_q"
}
set pin [get_pins -of_objects $flop -filter "direction == output"]
set net [get_nets -of_objects $pin]
set loads [get_pins -of_objects $net -filter "direction == input"]
set path [lindex [find_timing_paths -from $pin -path_delay max -corner slow -group_path_count 1] 0]
if {$path eq ""} {
    error "no timed path from [get_full_name $pin]"
}
puts [format "STALL %s: stall_q drives %d pins (%s), worst setup slack from it %.2f ps at SS, to %s" \
    $::env(STALL_LABEL) [llength $loads] [join [lsort [lmap load $loads {get_full_name $load}]] " "] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]

# The path itself, with the clock's own part, and the output net's load, so that a change in the slack can be
# placed in the launch clock, the output wire or the capture clock.
report_checks -from $pin -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_net -corner slow -digits 2 [get_full_name $net]
puts [format "STALL %s: stall_q clock arrival %.1f ps at SS" $::env(STALL_LABEL) \
    [get_property [get_pins "[get_full_name $flop]/CLK"] arrival_max_rise]]
