# ROUTED ECO: EXTRACTION AND HOLD CELL CENSUS
# Run by eco.tcl as a session of its own. The extraction rewrites the routed wires of the session that runs
# it, so this session writes the SPEF and the list of hold cells to remove, and nothing else, and the ECO
# keeps the wires that it does not change.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
puts "ECO EXTRACTION written to $::env(ECO_SPEF)"

# HOLD CELL CENSUS
# A hold cell can go when the worst hold slack through it, less its own delay, stays at least twice the
# ECO's hold margin at both corners: once for the margin and once for the estimate of the joined net's wire.
# Cells are screened at FF and checked at both corners. Of two cells in a chain, only the one with the
# larger excess is listed, since they share their slack. The timing queries here name the cells' pins,
# which the resizer then counts as constrained and refuses to remove, so the ECO removes them in its own
# session.
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]

proc hold_cell_excess {inst corner} {
    set name [$inst getName]
    set input [sta::find_pin "$name/A"]
    set output [sta::find_pin "$name/Y"]
    set paths [find_timing_paths -through $output -path_delay min -corner $corner -group_path_count 1 \
        -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    set path [lindex $paths 0]
    foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} {
            set path $other
        }
    }
    set input_arrival ""
    set output_arrival ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$pin eq $input} {
            set input_arrival [get_property $point arrival]
        } elseif {$pin eq $output} {
            set output_arrival [get_property $point arrival]
        }
    }
    if {$input_arrival eq "" || $output_arrival eq ""} {
        return ""
    }
    return [expr {[get_property $path slack] - ($output_arrival - $input_arrival)}]
}

proc hold_cell_min_excess {inst} {
    set excess ""
    foreach corner {slow fast} {
        set value [hold_cell_excess $inst $corner]
        if {$value eq ""} {
            return ""
        }
        if {$excess eq "" || $value < $excess} {
            set excess $value
        }
    }
    return $excess
}

set floor [expr {2.0 * $::env(ECO_HOLD_MARGIN)}]
set candidates {}
set hold_cells 0
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [regsub {^.*[^\\]/} [$inst getName] {}]]} {
        continue
    }
    incr hold_cells
    set excess [hold_cell_excess $inst fast]
    if {$excess ne "" && $excess >= $floor} {
        set excess [hold_cell_min_excess $inst]
        if {$excess ne "" && $excess >= $floor} {
            lappend candidates [list $excess $inst]
        }
    }
}
set listed {}
set chained 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set inst [lindex $candidate 1]
    set neighbours {}
    foreach term {A Y} {
        foreach pin [[[$inst findITerm $term] getNet] getITerms] {
            lappend neighbours [[$pin getInst] getName]
        }
    }
    set next 0
    foreach neighbour $neighbours {
        if {[dict exists $listed $neighbour]} {
            set next 1
        }
    }
    if {$next} {
        incr chained
        continue
    }
    dict set listed [$inst getName] [lindex $candidate 0]
}
set channel [open $::env(ECO_HOLD_RECOVERY) w]
foreach name [dict keys $listed] {
    puts $channel $name
}
close $channel
puts "ECO HOLD CENSUS: [dict size $listed] of $hold_cells hold cells listed, [llength $candidates] with an excess\
    of at least $floor ps at both corners, $chained left out beside a listed one"
