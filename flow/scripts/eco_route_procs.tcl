# ROUTED ECO: ROUTE HELPERS
# Shared by eco.tcl and eco_reroute.tcl.

# Each named net loses its wires, so that the next detailed route takes it from its guides again.
proc destroy_wires {block names reason} {
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO route: no net $name ($reason)"
        }
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "ECO route: $name loses its wires ($reason)"
    }
}

# The count of violations in a detailed route report, and the nets that they name.
proc route_violations {report} {
    if {![file exists $report]} {
        error "ECO route: no violation report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^violation type:} $text]
    set nets {}
    foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
        dict set nets $name 1
    }
    if {$count > 0 && [dict size $nets] == 0} {
        error "ECO route: $count violations without a net in $report"
    }
    return [list $count [dict keys $nets]]
}
