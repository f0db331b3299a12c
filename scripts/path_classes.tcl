set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

foreach name {PATHS_MODE PATHS_CORNER PATHS_DB PATHS_SPEF PATHS_WORK PATHS_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
foreach file [list $::env(PATHS_DB) $::env(PATHS_SPEF)] {
    if {![file exists $file]} {
        puts "FAIL inputs: $file is missing"
        exit 1
    }
}
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set_thread_count $::env(PATHS_THREADS)

# LIBERTY
# Sign-off reads the clock gates without the condition on their falling CLK to GCLK arc. The same edit goes
# into a run-time copy here, so that gated clock arrivals agree with the sign-off timer.
set gate_condition {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
file mkdir $::env(PATHS_WORK)
suppress_message STA 1212
foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $file]]} {
        set text [exec zcat -f $file]
        if {[regsub -all $gate_condition $text {\1} text] > 0} {
            set file [file join $::env(PATHS_WORK) [file rootname [file tail $file]].lib]
            set channel [open $file w]
            puts -nonewline $channel $text
            close $channel
        }
    }
    read_liberty $file
}

# DESIGN AND PARASITICS
# The SPEF is read before the SDC, whose port budgets ask for clock arrivals, and again after it, because
# the timer keeps each net's reduced model from the first reading.
proc spef_divider {file} {
    return [lindex [exec grep -m1 DIVIDER $file] 1]
}

proc read_parasitics {file} {
    sta::set_path_divider [spef_divider $file]
    read_spef $file
    sta::set_path_divider /
}

set started [clock seconds]
read_db $::env(PATHS_DB)

# The tree builder escapes the slashes of the module path in the names it gives under a kept module. Sign-off
# makes those names plain before it extracts, and writes its SPEF with | as the divider. Such a SPEF only
# matches the layout once the names here are made plain too.
if {[spef_divider $::env(PATHS_SPEF)] ne "/"} {
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[regsub -all {\\/} [$object getName] / plain]} {
            $object rename $plain
        }
    }
}
read_parasitics $::env(PATHS_SPEF)
set ::clock_tree_built 1
source constraints/wde_$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $::env(PATHS_SPEF)

# A driver counts as unannotated only where its net reaches a load. The clock tree's dummy loads and unused
# input ports drive nothing.
proc net_pin_count {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            return 0
        }
        return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    }
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        return 0
    }
    return [expr {[llength [[$port getNet] getITerms]] + [llength [[$port getNet] getBTerms]]}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "parasitics: cannot read report_parasitic_annotation"
} else {
    set loaded_misses {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name ne "" && ![string match Found* $name] && [net_pin_count $name] > 1} {
            lappend loaded_misses $name
        }
    }
    puts "PARASITICS unannotated_drivers $unannotated with_loads [llength $loaded_misses] partially_unannotated $partial"
    if {[llength $loaded_misses] > 0 || $partial > 0} {
        fail "parasitics: [llength $loaded_misses] loaded nets and $partial partly annotated nets, for example\
            [lrange $loaded_misses 0 4]"
    }
}
puts "Loaded in [expr {[clock seconds] - $started}] s"

# CLASS QUERIES
# Each class is a list of queries, and its figure is the worst path over all of them. Every name pattern
# must match, so that a renamed register fails here instead of dropping out of its class. Synthesis names
# a register that drives an output port after that port (acts, slices, scale, result_a).
proc cells {args} {
    set found {}
    foreach pattern $args {
        set matched [get_cells -quiet $pattern]
        if {[llength $matched] == 0} {
            fail "query: no cell matches $pattern"
        }
        set found [concat $found $matched]
    }
    return $found
}

proc ports {direction pattern} {
    set matched [get_ports -quiet -filter "direction == $direction" $pattern]
    if {[llength $matched] == 0} {
        fail "query: no $direction port matches $pattern"
    }
    return $matched
}

set flops [get_cells -quiet -filter {ref_name =~ *DF*} *]
set gates [get_cells -quiet -filter {ref_name =~ ICG*} *]
set macros [get_cells -quiet -filter {ref_name =~ fakeram_*} *]

set classes {}
if {$corner eq "slow"} {
    set side max
    dict set classes ingress [list \
        [list -from [ports input act_*]] \
        [list -to [ports output act_*]]]
    dict set classes broadcast [list \
        [list -from [cells u_act/acts*] -to [cells g_lane*u_mac/mu_pair_sum_q*]]]
    dict set classes aligner [list \
        [list -from [cells g_lane*u_aligner/read_q* g_lane*u_aligner/word_0_q* g_lane*u_aligner/word_1_q*] \
              -to [cells g_lane*u_aligner/slices* g_lane*u_aligner/scale*]]]
    dict set classes stall_gate [list [list -from [cells u_ctrl/stall_q*] -to $gates]]
    dict set classes stall_enable [list [list -from [cells u_ctrl/stall_q*] -to $flops]]
    dict set classes fp_loop [list \
        [list -from [cells g_pair*u_scale_acc/f2_operand_q* g_pair*u_scale_acc/f2_value_q* g_pair*u_scale_acc/f3_*] \
              -to [cells g_pair*u_scale_acc/f3_* g_pair*u_scale_acc/f2_operand_q* g_pair*u_scale_acc/result_a* \
                         g_pair*u_scale_acc/result_b*]]]
    dict set classes sram_in [list [list -to $macros]]
    dict set classes sram_out [list [list -from $macros]]
    dict set classes weight_ports [list \
        [list -from [ports input wt_*]] \
        [list -to [ports output wt_*]]]
    dict set classes result_ports [list \
        [list -from [ports input res_*]] \
        [list -to [ports output res_*]]]
    dict set classes apb [list \
        [list -from [ports input apb_*]] \
        [list -to [ports output apb_*]] \
        [list -from [get_clocks pclk] -to [get_clocks pclk]]]
} else {
    set side min
    dict set classes hold_$mode [list {}]
}

# WORST PATH PER CLASS
# An empty object list would drop its option and widen the query to the whole design, so a query with an
# empty list matches nothing. Each search frees the path ends of the one before, so only their figures are
# kept.
sta::set_report_path_format full
sta::set_report_path_digits 1

proc worst_path {side queries} {
    set worst {}
    foreach query $queries {
        set empty 0
        foreach {option objects} $query {
            if {[llength $objects] == 0} {
                set empty 1
            }
        }
        if {$empty} {
            continue
        }
        foreach end [find_timing_paths -path_delay $side {*}$query -group_path_count 1 -endpoint_path_count 1] {
            set slack [$end slack]
            if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
                sta::redirect_string_begin
                sta::report_path_ends [list $end]
                set report [sta::redirect_string_end]
                set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]] \
                    $report]
            }
        }
    }
    return $worst
}

foreach {name queries} $classes {
    set worst [worst_path $side $queries]
    if {[llength $worst] == 0} {
        puts "FAIL class $name: no path"
        incr failures
        continue
    }
    lassign $worst slack start_name end_name report
    if {abs($slack) > 1e-3} {
        fail "class $name: worst path has no finite slack"
        continue
    }
    regexp {Startpoint: (\S+)} $report -> start_name
    regexp {Endpoint: (\S+)} $report -> end_name
    puts [format "CLASS %s slack_ps %.1f startpoint %s endpoint %s" $name [expr {$slack * 1e12}] \
        $start_name $end_name]

    # Trimmed report of that path, without the closing summary
    set points 0
    set required 0
    foreach line [split $report \n] {
        if {[regexp {slack \(} $line]} {
            puts "  [string trim $line]"
        } elseif {$required} {
            continue
        } elseif {[regexp {^\s*(Startpoint|Endpoint|Path Group):} $line]
            || [regexp {clock network delay|data arrival time|clock uncertainty|library (setup|hold) time} $line]} {
            puts "  [string trim $line]"
        } elseif {[regexp {data required time} $line]} {
            puts "  [string trim $line]"
            set required 1
        } elseif {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+ [\^v] } $line]} {
            incr points
        }
    }
    puts "  data path points $points"
}

if {$failures > 0} {
    puts "PATH CLASSES FAIL ($failures)"
    exit 1
}
puts "PATH CLASSES PASS"
