set mode_sdc $::env(VIEWS_SDC)
set arrival_file $::env(VIEWS_ARRIVAL)
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUTPUT)

# DATABASE
# Read only for the queries that a plain view cannot hold. No Liberty is needed for the names.
read_db $::env(VIEWS_DB)

# CLOCK ARRIVALS
# One line per clock from the project's SDC at this corner, in ps: the mean arrival at its registers, then the
# early and late arrival at the register that the port delays count from, and that register's clock pin.
set channel [open $arrival_file]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 0} continue
    lassign $line clock mean early late pin
    if {[llength $line] != 5 || ![string is double -strict $mean] || ![string is double -strict $early]
            || ![string is double -strict $late] || $early <= 0 || $late < $early} {
        error "views: $arrival_file has a line that is not a clock, three arrivals and a pin: $line"
    }
    set arrival($clock) [list $mean $early $late $pin]
}
close $channel
if {![array size arrival]} {
    error "views: $arrival_file has no arrivals"
}

# INTERPRETER
# The SDC runs in an interpreter of its own, where every SDC command writes itself out as one line with its
# words resolved, and object queries stay queries. The sign-off helper is never read. Its at_mean_arrival
# returns a mark that the port delays replace with the budget plus the mean arrival. A query that filters or
# holds another query runs on the database instead, and the view names the objects that it finds, because
# each timer has its own filter language.
set sdc [interp create]
set lines {}

set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense set_clock_gating_check
    set_input_delay set_output_delay set_driving_cell set_drive set_input_transition set_load
    set_fanout_load set_port_fanout_number set_timing_derate set_case_analysis set_disable_timing
    set_false_path set_multicycle_path set_max_delay set_min_delay set_max_transition set_max_capacitance
    set_min_capacitance set_max_fanout set_max_time_borrow set_min_pulse_width set_data_check set_units
    set_operating_conditions set_wire_load_model set_wire_load_mode set_logic_zero set_logic_one set_logic_dc
    set_ideal_network set_ideal_latency set_ideal_transition group_path set_resistance set_max_area
}
set query_commands {get_ports get_clocks get_pins get_cells get_nets get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers}

proc quote {word} {
    if {[regexp {^[A-Za-z0-9_.\-+/*]+$} $word]} {
        return $word
    }
    return "{$word}"
}

# Each query is one word (@query:N), as a query in OpenSTA gives one list, so that lappend gathers queries.
set queries {}

proc make_query {command args} {
    lappend ::queries [list $command {*}$args]
    return "@query:[expr {[llength $::queries] - 1}]"
}

proc query_of {word} {
    if {![regexp {^@query:([0-9]+)$} $word -> index]} {
        return ""
    }
    return [lindex $::queries $index]
}

proc on_database {query} {
    return [expr {"-filter" in $query || [lsearch -regexp $query {^@query:}] >= 0}]
}

proc database_objects {query} {
    set words {}
    foreach word $query {
        if {[query_of $word] ne ""} {
            set word [database_objects [query_of $word]]
        }
        lappend words $word
    }
    return [uplevel #0 $words]
}

# One name a line, sorted, so that a new layout changes only the lines of the objects that changed.
proc object_names {query} {
    set names [lsort -dictionary [lmap object [database_objects $query] {get_full_name $object}]]
    if {![llength $names]} {
        error "views: '$query' finds nothing in the database"
    }
    set text "\[[lindex $query 0] \{"
    foreach name $names {
        if {[regexp {[{}\\\s]} $name]} {
            error "views: '$query' finds $name, which cannot stand in a braced list"
        }
        append text " \\\n    $name"
    }
    return "$text \\\n\}\]"
}

# A list of queries of one kind, without options, is written as one.
proc object_text {word} {
    set query [query_of $word]
    if {$query ne "" && [on_database $query]} {
        return [object_names $query]
    }
    if {$query ne ""} {
        set text [lindex $query 0]
        foreach argument [lrange $query 1 end] {
            append text " [quote $argument]"
        }
        return "\[$text\]"
    }
    if {[string is list $word] && [llength $word] > 1} {
        set command ""
        set patterns {}
        foreach item $word {
            set query [query_of $item]
            if {[llength $query] != 2 || [string match -* [lindex $query 1]]
                    || ($command ne "" && [lindex $query 0] ne $command)} {
                set command ""
                break
            }
            set command [lindex $query 0]
            lappend patterns {*}[lindex $query 1]
        }
        if {$command ne ""} {
            return "\[$command {[join $patterns]}\]"
        }
    }
    if {[regexp {@query|@arrival} $word]} {
        error "views: cannot write '$word' as SDC"
    }
    return [quote $word]
}

proc emit_command {command args} {
    set words [list $command]
    foreach word $args {
        lappend words [object_text $word]
    }
    lappend ::lines [join $words]
    return ""
}

# The reference pin of the sign-off helper becomes the arrival at that register: the late one in a max delay
# and the early one in a min delay, as OpenSTA times a reference pin. An output delay counts back from it.
proc emit_port_delay {command args} {
    set reference ""
    set delay_index -1
    set sides {}
    set words {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -clock {
                lappend words $word [lindex $args [incr index]]
            }
            -reference_pin {
                set mark [lindex $args [incr index]]
                if {[lindex $mark 0] ne "@arrival"} {
                    error "views: $command has a reference pin that is not the mean arrival: $mark"
                }
                set reference [lindex $mark 1]
            }
            -max - -min {
                lappend sides $word
                lappend words $word
            }
            default {
                if {$delay_index < 0 && [string is double -strict $word]} {
                    set delay_index [llength $words]
                }
                lappend words $word
            }
        }
    }
    if {$reference eq ""} {
        return [emit_command $command {*}$words]
    }
    if {![info exists ::arrival($reference)]} {
        error "views: no clock arrival of $reference"
    }
    if {$delay_index < 0 || [llength $sides] != 1} {
        error "views: $command needs one delay and one of -max and -min: $args"
    }
    lassign $::arrival($reference) mean early late
    set offset [expr {$sides eq "-max" ? $late : $early}]
    if {$command eq "set_output_delay"} {
        set offset [expr {-$offset}]
    }
    lset words $delay_index [format_number [expr {[lindex $words $delay_index] + $offset}]]
    emit_command $command {*}$words
}

proc format_number {value} {
    set text [format %.3f $value]
    set text [string trimright [string trimright $text 0] .]
    return $text
}

foreach command $sdc_commands {
    $sdc alias $command emit_command $command
}
foreach command {set_input_delay set_output_delay} {
    $sdc alias $command emit_port_delay $command
}
foreach command $query_commands {
    $sdc alias $command make_query $command
}
$sdc eval {
    proc at_mean_arrival {clock} {
        return [list -clock $clock -reference_pin [list @arrival $clock]]
    }
    proc mean_clock_arrival {args} {
        error "mean_clock_arrival gives a number that the plain views cannot trace; use at_mean_arrival"
    }
    rename unknown tcl_unknown
    # Bus subscripts such as scan_in[15], as OpenSTA reads them
    proc unknown {name args} {
        if {[llength $args] == 0 && [regexp {^[0-9]+$|^\*$} $name]} {
            return "\[$name\]"
        }
        error "views: '$name' is not an SDC command"
    }
}
$sdc eval {set ::clock_tree_built 1}

# SOURCE WALK
# Comments and blank lines are copied, files of the project are read in place, and each command runs in the
# interpreter. The helper that the SDC sources is left out.
set helper_sources {/opt/signoff/sdc.tcl}

proc walk {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set chunk ""
    foreach line [split $text \n] {
        if {$chunk eq ""} {
            set trimmed [string trim $line]
            if {$trimmed eq ""} {
                if {[lindex $::lines end] ne ""} {
                    lappend ::lines ""
                }
                continue
            }
            if {[string index $trimmed 0] eq "#"} {
                lappend ::lines $trimmed
                continue
            }
        }
        append chunk $line \n
        if {![info complete $chunk]} continue
        run $chunk
        set chunk ""
    }
    if {$chunk ne ""} {
        error "views: $path ends inside a command"
    }
}

proc run {chunk} {
    set trailing ""
    if {[regexp {^([^\n]*?);\s*(#[^\n]*)\n$} $chunk -> command comment]} {
        set chunk $command
        set trailing $comment
    }
    if {[regexp {^\s*source\s+(\S+)\s*$} $chunk -> word]} {
        set path [$::sdc eval [list subst $word]]
        if {$path in $::helper_sources} {
            lappend ::lines "# In this view they count from each clock at its port instead. At $::corner_name the register nearest"
            lappend ::lines "# the mean arrival sees the clock at these times (ps), which inputs add and outputs subtract:"
            foreach clock [lsort [array names ::arrival]] {
                lassign $::arrival($clock) mean early late pin
                lappend ::lines "# $clock early $early (-min), late $late (-max), mean of all registers $mean, at $pin"
            }
            return
        }
        if {[file pathtype $path] ne "relative" || ![file isfile $path]} {
            error "views: the SDC sources $path, which is not a file of the project"
        }
        walk $path
        return
    }
    set before [llength $::lines]
    $::sdc eval $chunk
    if {$trailing ne "" && [llength $::lines] > $before} {
        lset ::lines end "[lindex $::lines end] ;$trailing"
    }
}

set corner_name [string toupper $corner]
walk $mode_sdc
while {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
}

set channel [open $output w]
puts $channel "# Generated by make views from $mode_sdc at $corner_name"
foreach line $lines {
    puts $channel $line
}
close $channel
