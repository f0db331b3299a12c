# ROUTED ECO
# The routed layout is timed with extracted parasitics, as sign-off times it, and the misses that the
# estimates hid are mended in place: hold buffers, resized cells and buffered slews, after the hold cells
# that the extraction shows idle are removed. Only the nets that the repair changed lose their wires and
# are routed again; every other wire, the clock tree's included, stays as the detailed route left it, so
# the timing that the repair saw is the timing that the layout keeps.
#
# The extraction rewrites the routed wires in the session that runs it. Extracting the final layout in its
# writing session (runs r09 to r11) left 24,000 rule violations at sign-off and shapes missing from the GDS,
# and a route that kept old wires after an extraction in this session failed (1.9 million violations in run
# r07, a broken clock net in run r20). So the routed layout is extracted by eco_extract.tcl in a child
# session that writes only the SPEF and the list of idle hold cells (run r21), and the extracted timing
# after the ECO comes from the final report, in a session that writes nothing.
set block [ord::get_db_block]
set ::eco_script [info script]

proc extract_in_child {spef} {
    set log [file rootname $spef].log
    set ::env(ECO_SPEF) $spef
    set ::env(ECO_HOLD_RECOVERY) $::env(RESULTS_DIR)/5_2_eco_hold_recovery.txt
    if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
            [file join [file dirname $::eco_script] eco_extract.tcl] > $log 2>@1} message]} {
        error "ECO extraction failed, see $log: $message"
    }
    if {![file exists $spef] || [file size $spef] == 0} {
        error "ECO extraction wrote no SPEF, see $log"
    }
    if {![file exists $::env(ECO_HOLD_RECOVERY)]} {
        error "ECO extraction wrote no hold cell list, see $log"
    }
}

# A net whose pins changed since the extraction takes the placement estimate, because the SPEF would give it
# the wires of its old pins (run r28: a repaired scan enable branch read -5.9 ps again after each repair).
proc read_extracted {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::routed_pins $name] || [dict get $::routed_pins $name] ne [net_pins $net]} {
            est::estimate_parasitic_net [get_nets $name]
        }
    }
}

# Pins of a net, as one sorted string: a net whose string changes needs its wires again.
proc net_pins {net} {
    set pins {}
    foreach pin [$net getITerms] {
        lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    foreach pin [$net getBTerms] {
        lappend pins [$pin getName]
    }
    return [join [lsort $pins] " "]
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

# STATE BEFORE
set masters {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
set ::routed_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set ::routed_pins [$net getName] [net_pins $net]
    }
}

# TIMING BEFORE
# The written SDC already holds the port budgets with their reference registers from the built tree.
set_propagated_clock [all_clocks]
extract_in_child $::env(RESULTS_DIR)/5_2_eco_before.spef
read_extracted $::env(RESULTS_DIR)/5_2_eco_before.spef
report_eco_timing before

# HOLD CELL RECOVERY
# The repair after the tree inserted its hold cells against placement estimates, 6 ps high. On extracted
# parasitics some carry more slack than they need. The extraction session lists them (eco_extract.tcl), and
# they go here, before setup and hold are repaired, so that the hold repair below catches any endpoint that a
# removal took under its margin. They go before the incremental global route starts, since its net merge
# failed on some of them (GRT-0703, run r21); the joined nets are routed again with every changed net.
set recovery_list [open $::env(RESULTS_DIR)/5_2_eco_hold_recovery.txt]
set recovery_names [split [string trim [read $recovery_list]] "\n"]
close $recovery_list
set removed_hold_cells 0
set refused_hold_cells 0
set joined_pins {}
foreach name $recovery_names {
    # remove_buffers strips every buffer when its argument matches nothing.
    set cell [sta::find_instance $name]
    if {$cell eq "" || $cell eq "NULL"} {
        error "ECO hold cell recovery: no instance $name"
    }
    set inst [$block findInst $name]
    set loads {}
    foreach pin [[[$inst findITerm Y] getNet] getITerms] {
        if {[$pin getInst] ne $inst} {
            lappend loads $pin
        }
    }
    set before [llength [$block getInsts]]
    remove_buffers $cell
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed == 0} {
        incr refused_hold_cells
    } elseif {$removed == 1} {
        incr removed_hold_cells
        lappend joined_pins {*}$loads
    } else {
        error "ECO hold cell recovery: removing $name took $removed cells"
    }
}
set joined_nets {}
foreach pin $joined_pins {
    dict set joined_nets [[$pin getNet] getName] [$pin getNet]
}
puts "ECO hold cell recovery: $removed_hold_cells of [llength $recovery_names] listed hold cells removed,\
    $refused_hold_cells refused, [dict size $joined_nets] nets joined"

# Global routing follows every change from here on.
global_route -start_incremental

# REPAIR
# repair_design judges slew on estimates only, so it runs on placement estimates with the flow's margin,
# and the extracted parasitics are read again for setup and hold.
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
read_extracted $::env(RESULTS_DIR)/5_2_eco_before.spef

# EXTRACTED SLEW
# The estimates missed two dense aligner nets by a factor of three (124 ps estimated, 362 ps extracted at
# SS, run r14), so every net over the limit on extracted parasitics has its loads split here, in groups of
# at most 16 by position, each behind a buffer of its own.
set slew_index 0
foreach net [extracted_slew_nets] {
    split_net_loads $net 16 slew_index
}
puts "ECO slew violations left on extracted parasitics: [sta::max_slew_violation_count]"

# Buffer removal is left out: its slew estimate builds the net from global routes and stopped on a 38-pin
# scan enable net (RSZ-0074, then a crash in the router's pin query, run r21).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal

# HOLD
# The resizer times every net that it has touched on placement estimates from then on, also where it undid
# its change, and for a short net the estimate can be far slower than the extraction: on build f2 a scan
# hop read +6.4 ps after the repair and -5.0 ps extracted, with no cell changed on its path (its net 11.3 fF
# estimated against 6.8 fF extracted), and two more rounds of the repair saw the same estimate and did
# nothing (run r22). So after the repair the extraction is read again for every net that it still
# describes, and each endpoint still under the margin gets a delay cell of its own ahead of its pin, one a
# round and three rounds at most. The ECO fails if hold is then still missed, or setup.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5

proc extracted_hold_misses {margin} {
    read_extracted $::env(RESULTS_DIR)/5_2_eco_before.spef
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
            -endpoint_path_count 1] {
        lappend misses [list [get_property $path endpoint] [get_property $path slack]]
    }
    return $misses
}

set ::units [$block getDbUnitsPerMicron]

proc hold_rounds {rounds} {
    set added 0
    for {set round 1} {1} {incr round} {
        set misses [extracted_hold_misses $::env(ECO_HOLD_MARGIN)]
        puts "ECO hold round $round: [llength $misses] endpoints under the margin with the extraction read again"
        if {[llength $misses] == 0 || $round > $rounds} {
            return $added
        }
        foreach miss $misses {
            lassign $miss pin slack
            if {[get_property $pin is_port]} {
                error "ECO: hold at port [get_full_name $pin] misses the margin, $slack ps"
            }
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $pin] -buffer_name hold \
                -net_name hold_net -location [list [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
            incr added
            puts [format "ECO hold round %d: delay cell ahead of %s at %.2f ps" $round [get_full_name $pin] $slack]
        }
    }
}

set hold_cells_added [hold_rounds 3]

# SETUP AFTER HOLD
# Setup is judged as sign-off judges it, in mode func with scan_en at 0, since mode shift runs both clocks at
# 10 ns. The flow leaves scan_en free so that the shift paths get hold repair, and that also times scan_en's
# own test paths against the 1 ns clock crossing bound (run r28: -5.9 ps from scan_en to the register file's
# SE pins, on wires that sizing cannot shorten). The hold repair may spend setup slack down to 0, and its
# buffers ahead of a register also delay that register's long paths (run r28: the FP32 accumulate loop
# from +15.0 to +4.8 ps). Setup in func under the margin after the hold rounds is therefore repaired once
# more on the extraction, followed by the hold rounds with scan_en free again.
set_case_analysis 0 [get_ports scan_en]
set func_setup [sta::worst_slack_cmd max]
if {$func_setup * 1e12 < $::env(ECO_SETUP_MARGIN)} {
    puts [format "ECO setup after hold: %.2f ps on the extraction, repaired again" [expr {$func_setup * 1e12}]]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal
}
unset_case_analysis [get_ports scan_en]
if {$func_setup * 1e12 < $::env(ECO_SETUP_MARGIN)} {
    incr hold_cells_added [hold_rounds 2]
}
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set free_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set_case_analysis 0 [get_ports scan_en]
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$worst_setup < 0} {
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout}
}
unset_case_analysis [get_ports scan_en]
puts [format "ECO hold: %d delay cells added; worst hold %.2f ps, worst setup %.2f ps in func (%.2f ps with scan_en free) on the extraction" \
    $hold_cells_added $worst_hold $worst_setup $free_setup]
if {$worst_hold < 0 || $worst_setup < 0} {
    report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1
    error [format "ECO: hold %.2f ps or setup %.2f ps missed after the hold rounds" $worst_hold $worst_setup]
}
report_eco_timing "after repair"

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
# A net is routed again when a cell on it is new, resized or moved, or when its pins changed: the hold cell
# recovery joins the nets on either side of each cell that it removes.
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
set repinned_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $::routed_pins $name] || [dict get $::routed_pins $name] ne [net_pins $net]} {
        dict set changed_nets $name $net
        incr repinned_nets
    }
}
set kept_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[dict exists $changed_nets [$net getName]]} {
        odb::dbWire_destroy $wire
    } else {
        incr kept_wires
    }
}
puts "ECO changes: $new_cells new cells, $resized_cells resized, $moved_cells moved,\
    [dict size $changed_nets] nets to route again ($repinned_nets by their pins alone), $kept_wires nets keep\
    their wires"

# ROUTING
foreach net [dict values $joined_nets] {
    grt::add_net_to_route $net
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
# A route on kept wires can stop on a pin that it was not asked to route, with no access point (DRT-1231,
# build f2 of run r21, in the second pass). The nets of the pin's cell then lose their wires and the route
# runs again on the guides that they keep. A second incremental global route in this session stopped on a
# corrupt edge usage (GRT-0228, run r21), so the retry does not route globally again. The DRT-1231 message
# names the pin only in the log.
# A route can also end with violations that its passes do not clear. A second route in this session repeats
# the first's result (12 violations in three retries on build f3, run r22), since the router keeps its
# state between calls, so those are left to eco_reroute.tcl, which routes them again in sessions of their own
# once the filler cells are in.
source [file join [file dirname $::eco_script] eco_route_procs.tcl]
set drt_log [file join $::env(LOG_DIR) 5_3_fillcell.tmp.log]
set drc_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report
    if {![catch {detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log \
            -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1} message]} {
        break
    }
    if {$attempt >= 2 || ![string match *DRT-1231* $message] || ![file exists $drt_log]} {
        error "ECO route: $message"
    }
    set channel [open $drt_log]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
        error "ECO route: DRT-1231 without a pin in $drt_log"
    }
    set pin_name [lindex $pins end]
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    # The message prints the name as the database keeps it, brackets escaped.
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO route: no instance $inst_name for DRT-1231"
    }
    set names {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            lappend names [[$term getNet] getName]
        }
    }
    destroy_wires $block $names "DRT-1231 on $pin_name"
}
lassign [route_violations $drc_report] violations names
puts "ECO route: $violations violations after $attempt attempts, on [llength $names] nets"
if {![design_is_routed]} {
    error "ECO left unrouted nets"
}
