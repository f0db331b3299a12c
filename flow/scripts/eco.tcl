# ROUTED ECO
# The routed layout is timed with extracted parasitics, as sign-off times it, and the misses that the
# estimates hid are mended in place: hold buffers, resized cells and buffered slews. The touched nets are
# routed globally again, and the detailed route runs once more, in the same session as the first, because
# one started afresh on the loaded database flagged the whole layout (1.9 million violations) and stopped
# with a segmentation fault.
set block [ord::get_db_block]

proc extract_and_read {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc report_eco_timing {label} {
    puts "ECO $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
    puts "ECO $label setup misses [sta::endpoint_violation_count max] hold misses [sta::endpoint_violation_count min]"
}

# TIMING BEFORE
# The written SDC already holds the port budgets with their reference registers from the built tree.
set_propagated_clock [all_clocks]
extract_and_read $::env(RESULTS_DIR)/5_2_eco_before.spef
report_eco_timing before

# STATE BEFORE
set masters {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}

# REPAIR
# repair_design judges slew on estimates only, so it runs on placement estimates with the flow's margin,
# and the extracted parasitics are read again for setup and hold.
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_before.spef
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5

# LEGALIZATION
# Cells that kept their master and place are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} {
        continue
    }
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
set changed_nets {}
set new_cells 0
set resized_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr new_cells
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized_cells
    } elseif {[dict get $locations $name] ne [$inst getLocation]} {
        incr moved_cells
    } else {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}

# The router is given no wire to start from. Run r09 kept the unchanged nets' wires, and the router's second
# pass over them left 25,000 rule violations (minimum area on M2, corner spacing on M3) that it did not
# report itself.
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO changes: $new_cells new cells, $resized_cells resized, $moved_cells moved,\
    [dict size $changed_nets] nets to route again"

# ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route {*}$::all_args
if {![design_is_routed]} {
    error "ECO left unrouted nets"
}

# TIMING AFTER
extract_and_read $::env(RESULTS_DIR)/5_2_eco_after.spef
report_eco_timing after
