set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM goes on the nearest leaf of the tree that its clock net grew into, so that it is clocked with
# the registers that take its read data.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach pin [$net getITerms] {
            if {[$pin getIoType] ne "INPUT"} {
                continue
            }
            set inst [$pin getInst]
            set output [$inst getFirstOutput]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } elseif {[$inst isBlock] == 0 && ![string match ICG* $master]} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

foreach {inst_name net_name} $::sram_clocks {
    set pin [[$block findInst $inst_name] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [leaf_nets [$block findNet $net_name]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    puts [format "SRAM %s clock on %s, %.1f um from its driver" $inst_name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# CLOCK NET RULES
assign_ndr -ndr clock_spacing -all_clocks

# TIMING AFTER THE TREE
# Port budgets move with the built tree, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
source $::env(WDE_FLOW_SDC)
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# REPAIR
# The flow's constraints leave scan_en free, so this one pass covers both modes, setup at the slow corner
# and hold at both.
repair_timing_helper

# Setup repair removes buffers from the scan-enable tree, whose paths it times at 1 GHz, and left a 74-load
# net whose routed slew was 426 ps. Slew and capacitance are repaired again with the flow's margins.
repair_design_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
