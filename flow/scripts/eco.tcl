# ROUTED ECO
# The routed layout is timed with extracted parasitics, as sign-off times it, and the misses that the
# estimates hid are mended in place: hold buffers, resized cells and buffered slews. The touched nets are
# routed globally again, every signal wire is removed, and the detailed route starts afresh from the guides,
# in this session of its own.
#
# The extraction rewrites the routed wires in the database. Extracting the final layout here (runs r09 to
# r11) left it with 24,000 rule violations at sign-off and shapes missing from the GDS, so the extracted
# timing after the ECO comes from the final report, in a session that writes nothing.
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

proc escape_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc extracted_slew_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin_name]} {
            set net [get_nets -of_objects [get_pins [escape_name $pin_name]]]
            dict set nets [get_full_name $net] $net
        }
    }
    if {[dict size $nets] == 0 && [sta::max_slew_violation_count] > 0} {
        error "slew violations that the report did not name"
    }
    return [dict values $nets]
}

proc split_net_loads {net group_size index_name} {
    upvar $index_name index
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
        lappend loads [list [lindex $location 0] [lindex $location 1] $pin]
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $group_size - 1) / $group_size}]
    set per_group [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set start 0} {$start < [llength $loads]} {incr start $per_group} {
        set group [lrange $loads $start [expr {$start + $per_group - 1}]]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lappend pins [lindex $load 2]
            incr sum_x [lindex $load 0]
            incr sum_y [lindex $load 1]
        }
        set x [expr {double($sum_x) / [llength $group] / $units}]
        set y [expr {double($sum_y) / [llength $group] / $units}]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -load_pins $pins -location [list $x $y] \
            -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index
        incr index
    }
    puts "ECO slew net [get_full_name $net]: [llength $loads] loads in $groups groups"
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

# Global routing follows every change from here on.
global_route -start_incremental

# SRAM CLOCK BUFFERS
# Each SRAM gets a clock buffer of its own, fed from the input of the leaf buffer that the tree script hung
# it on, so that the macro's pin and wire stay off the registers' leaf net. Both activation banks on one
# leaf gave two registers a clock slew of 80 ps at TT against sign-off's 60 ps (run r10).
set units [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm clk]
    set leaf [[[$pin getNet] getFirstOutput] getInst]
    set feed [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block $clock_buffer sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    lassign [$pin getAvgXY] found x y
    $buffer setLocation [expr {int($x - 3 * $units)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    assign_ndr -ndr clock_spacing -net sram_clock_$index
    puts "SRAM [$inst getName] clock on its own buffer, fed from [$feed getName]"
    incr index
}
global_connect

# REPAIR
# repair_design judges slew on estimates only, so it runs on placement estimates with the flow's margin,
# and the extracted parasitics are read again for setup and hold.
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_before.spef
}

# EXTRACTED SLEW
# The estimates missed two dense aligner nets by a factor of three (124 ps estimated, 362 ps extracted at
# SS, run r14), so every net over the limit on extracted parasitics has its loads split here, in groups of
# at most 16 by position, each behind a buffer of its own.
set slew_index 0
foreach net [extracted_slew_nets] {
    split_net_loads $net 16 slew_index
}
puts "ECO slew violations left on extracted parasitics: [sta::max_slew_violation_count]"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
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

# The router is given no wire to start from. With the old wires kept (run r07), it flagged 1.9 million
# violations and crashed.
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
    error "ECO left unrouted nets"
}
