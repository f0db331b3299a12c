set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set design $::env(CLOCK_DB)
set parasitics $::env(CLOCK_SPEF)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# DESIGN AT ONE CORNER
# One corner a session, so that every arrival and slew below is that corner's own.
foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
}
read_db -hier $design
set ::clock_tree_built 1
source constraints/wde_$mode.sdc
# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so the gated registers would
# have no arrival in shift mode. The tree is the same in both modes, so scan_en is released here.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
if {[info exists ::env(CLOCK_EXTRA_SDC)] && $::env(CLOCK_EXTRA_SDC) ne ""} {
    source $::env(CLOCK_EXTRA_SDC)
}
if {$parasitics eq "estimate"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "Parasitics estimated from placement"
} else {
    read_spef $parasitics
}

# SLEW LIMIT
# A clock-path limit in the SDC binds every pin of the tree. Without one, each pin is held to the
# max_transition of its Liberty pin, or to its library's default.
set limit_file [file join $::env(CLOCK_WORK) constraints_$mode.sdc]
write_sdc $limit_file
set sdc_limits {}
set channel [open $limit_file]
foreach line [split [read $channel] \n] {
    if {[regexp {set_max_transition\s+-clock_path\s+([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\}\]]+)} $line -> value names]} {
        foreach clock $names {
            if {![dict exists $sdc_limits $clock] || $value < [dict get $sdc_limits $clock]} {
                dict set sdc_limits $clock $value
            }
        }
    }
}
close $channel
if {[dict size $sdc_limits] == 0} {
    puts "The SDC sets no clock-path slew limit, so each pin is held to its Liberty max_transition"
}
dict for {clock value} $sdc_limits {
    puts "SDC clock-path slew limit of $clock $value ps"
}

proc liberty_limit {pin} {
    global liberty_text liberty_limits
    set port [sta::Pin_liberty_port $pin]
    if {$port eq "NULL" || $port eq ""} {
        return ""
    }
    set cell [sta::Instance_liberty_cell [$pin instance]]
    set cell_name [sta::LibertyCell_name $cell]
    set port_name [sta::LibertyPort_name $port]
    set file [sta::liberty_library_property [sta::LibertyCell_liberty_library $cell] filename]
    set key [list $file $cell_name $port_name]
    if {[info exists liberty_limits($key)]} {
        return $liberty_limits($key)
    }
    if {![info exists liberty_text($file)]} {
        set liberty_text($file) [exec zcat -f $file]
    }
    set text $liberty_text($file)

    set scale 1.0
    if {[regexp {time_unit\s*:\s*"?1ns} $text]} {
        set scale 1000.0
    }
    set limit ""
    regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> limit
    set cell_pattern [format {\ycell\s*\(\s*"?%s"?\s*\)} $cell_name]
    set pin_pattern [format {\ypin\s*\(\s*"?%s"?\s*\)} $port_name]
    if {[regexp -indices $cell_pattern $text found]} {
        set start [lindex $found 1]
        set end [string length $text]
        if {[regexp -indices -start $start {\ycell\s*\(} $text next]} {
            set end [lindex $next 0]
        }
        set body [string range $text $start $end]
        if {[regexp -indices $pin_pattern $body found]} {
            set pin_body [string range $body [lindex $found 1] end]
            if {[regexp -indices {\ypin\s*\(} $pin_body next]} {
                set pin_body [string range $pin_body 0 [lindex $next 0]]
            }
            regexp {max_transition\s*:\s*([0-9.eE+-]+)} $pin_body -> limit
        }
    }
    if {$limit ne ""} {
        set limit [expr {$limit * $scale}]
    }
    set liberty_limits($key) $limit
    return $limit
}

# TREE
# Walk from the clock pin through buffers, inverters and clock gates down to register and macro clock pins.
# Each sink is marked as gated when a clock gate lies on its branch.
proc tree {port_name} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port_name] getNet]]
    set behind_gate [list 0]
    set cells {}
    set sinks {}
    set gated_sinks {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set gated [lindex $behind_gate $index]
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} {
                continue
            }
            set inst [$term getInst]
            set name "[$inst getName]/[[$term getMTerm] getName]"
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                fail "$name is not in the timing graph"
                continue
            }
            if {[$inst isBlock] || [get_property $pin is_register_clock]} {
                lappend sinks $pin
                lappend gated_sinks $gated
                continue
            }
            lappend cells $pin
            set gate [string match ICG* [[$inst getMaster] getName]]
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend cells [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
                    lappend nets [$output getNet]
                    lappend behind_gate [expr {$gated || $gate}]
                }
            }
        }
    }
    return [list $nets $cells $sinks $gated_sinks]
}

proc figure {value} {
    return [format %.1f $value]
}

# FIGURES
foreach clock {clk pclk} {
    lassign [tree $clock] nets cells sinks gated_sinks
    if {[llength $sinks] == 0} {
        fail "$clock reaches no register"
        continue
    }

    set arrivals {}
    set branch_arrivals {0 {} 1 {}}
    foreach pin $sinks gated $gated_sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            fail "$clock has no arrival at [get_full_name $pin]"
            continue
        }
        lappend arrivals $arrival
        dict lappend branch_arrivals $gated $arrival
    }
    if {[llength $arrivals] == 0} {
        continue
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts "CLOCK $clock mode $mode corner $corner sinks [llength $sinks] buffers_and_gates\
        [expr {[llength $cells] / 2}] insertion_min [figure $earliest] insertion_mean [figure $mean]\
        insertion_max [figure $latest] skew [figure [expr {$latest - $earliest}]]"

    # SKEW LIMIT
    # The core clock's skew is held to its limit at the slow corner in func, where the tree is built.
    if {$clock eq "clk" && $mode eq "func" && $corner eq "slow"} {
        if {![info exists ::env(CLOCK_SKEW_LIMIT)] || ![string is double -strict $::env(CLOCK_SKEW_LIMIT)]} {
            fail "CLOCK_SKEW_LIMIT is not set to a time in ps"
        } elseif {$latest - $earliest > $::env(CLOCK_SKEW_LIMIT)} {
            fail "clk skew [figure [expr {$latest - $earliest}]] ps, above the limit of $::env(CLOCK_SKEW_LIMIT) ps"
        } else {
            puts "SKEW clk [figure [expr {$latest - $earliest}]] ps of at most $::env(CLOCK_SKEW_LIMIT) ps"
        }
    }

    # GATED AGAINST FREE BRANCHES
    set branch_figures {}
    foreach {gated label} {1 gated 0 free} {
        set values [dict get $branch_arrivals $gated]
        if {[llength $values] == 0} {
            append branch_figures " ${label}_sinks 0"
            continue
        }
        set branch_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        append branch_figures " ${label}_sinks [llength $values] ${label}_min\
            [figure [tcl::mathfunc::min {*}$values]] ${label}_mean [figure $branch_mean]\
            ${label}_max [figure [tcl::mathfunc::max {*}$values]]"
    }
    puts "BRANCHES $clock mode $mode corner $corner$branch_figures"

    set checked 0
    set worst_slack ""
    foreach pin [concat $cells $sinks] {
        set name [get_full_name $pin]
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            fail "$clock has no slew at $name"
            continue
        }
        set limit [liberty_limit $pin]
        if {$limit eq ""} {
            fail "$clock has no Liberty slew limit at $name"
            continue
        }
        if {[dict exists $sdc_limits $clock]} {
            set limit [expr {min($limit, [dict get $sdc_limits $clock])}]
        }
        set slack [expr {$limit - $slew}]
        if {$slack < 0} {
            fail "$clock slew [figure $slew] ps over the limit of $limit ps at $name"
        }
        if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
            set worst_pin $name
            set worst_slew $slew
        }
        incr checked
    }
    puts "SLEW $clock mode $mode corner $corner pins $checked worst [figure $worst_slew] at $worst_pin,\
        slack [figure $worst_slack]"
}

if {$failures > 0} {
    puts "CLOCK REPORT FAIL ($failures)"
    exit 1
}
puts "CLOCK REPORT PASS"
