# ROUTED ECO: ROUTE AGAIN IN A SESSION OF ITS OWN
# Sourced after the filler cells are written (POST_FILLCELL_TCL). The ECO's route can end with violations
# that a second route in its own session repeats exactly, since the router keeps its state between calls
# (build f3, run r22). In a new session the same layout, with the wires of the nets that the violations
# name taken off, routed clean (build f2, 12 violations to none, run r22). So while the ECO's report
# lists violations, a child session loads the written layout, takes those nets' wires off, routes, and
# writes the layout and the report again, three times at most. The stage fails if violations remain.
source [file join [file dirname [info script]] eco_route_procs.tcl]
set reroute_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
set reroute_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set reroute_script [info script]

if {[info exists ::env(ECO_REROUTE_CHILD)]} {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design 5_3_fillcell.odb 5_1_grt.sdc
    set block [ord::get_db_block]
    lassign [route_violations $reroute_report] violations names
    destroy_wires $block $names "$violations violations left by the route before"
    file delete $reroute_report
    detailed_route -output_drc $reroute_report -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
    if {![design_is_routed]} {
        error "ECO route: unrouted nets after the route in a session of its own"
    }
    lassign [route_violations $reroute_report] violations names
    puts "ECO REROUTE: $violations violations"
    write_db $reroute_db
} else {
    for {set round 1} {1} {incr round} {
        lassign [route_violations $reroute_report] violations names
        puts "ECO route: $violations violations in the layout before round $round of routing in a new session"
        if {$violations == 0} {
            break
        }
        if {$round > 3} {
            error "ECO route: $violations violations left after three routes in new sessions"
        }
        set log [file join $::env(LOG_DIR) 5_3_eco_reroute_$round.log]
        set ::env(ECO_REROUTE_CHILD) 1
        set failed [catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
            $reroute_script > $log 2>@1} message]
        unset ::env(ECO_REROUTE_CHILD)
        if {$failed} {
            error "ECO route in a new session failed, see $log: $message"
        }
    }
}
