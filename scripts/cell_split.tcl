set failures 0

source [file join [file dirname [info script]] cell_classes.tcl]

# SPLIT OF ONE DATABASE
proc split_block {label block} {
    global classes failures
    set units [$block getDbUnitsPerMicron]
    set area_unit [expr {double($units) * $units}]
    foreach class $classes {
        set counts($class) 0
        set areas($class) 0.0
    }

    set total_count 0
    set total_area 0.0
    set unplaced 0
    set unclassified 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $area_unit}]
        incr total_count
        set total_area [expr {$total_area + $area}]
        if {![$inst isPlaced]} {
            incr unplaced
        }
        set class [class_of $inst]
        if {$class eq ""} {
            incr unclassified
            if {$unclassified <= 20} {
                puts "UNCLASSIFIED $label [$inst getName] [$master getName]"
            }
            continue
        }
        incr counts($class)
        set areas($class) [expr {$areas($class) + $area}]
    }
    if {$unclassified > 0} {
        puts "FAIL $label: $unclassified instances fit no class"
        incr failures
    }

    puts [format "%-10s %-14s %8s %12s %7s" database class cells area_um2 area_%]
    set class_count 0
    set class_area 0.0
    foreach class $classes {
        set share [expr {$total_area > 0 ? 100.0 * $areas($class) / $total_area : 0.0}]
        puts [format "%-10s %-14s %8d %12.2f %7.2f" $label $class $counts($class) $areas($class) $share]
        incr class_count $counts($class)
        set ::split_counts($label,$class) $counts($class)
        set class_area [expr {$class_area + $areas($class)}]
    }
    puts [format "%-10s %-14s %8d %12.2f %7.2f" $label total $total_count $total_area 100.0]
    puts "SPLIT $label cells $total_count area_um2 [format %.2f $total_area] unplaced $unplaced"

    if {$class_count != $total_count || abs($class_area - $total_area) > 1e-6 * max(1.0, $total_area)} {
        puts "FAIL $label: classes hold $class_count cells and [format %.2f $class_area] um2 of\
            $total_count cells and [format %.2f $total_area] um2"
        incr failures
    }
}

# DATABASES
# A database already loaded, for instance by a test that has changed it, is split as it is. The synthesized
# netlist goes into a database of its own.
if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(SPLIT_DB)] || ![file exists $::env(SPLIT_DB)]} {
        puts "FAIL inputs: SPLIT_DB is not set or its file is missing"
        exit 1
    }
    read_db $::env(SPLIT_DB)
}
split_block layout [ord::get_db_block]

if {[info exists ::env(SPLIT_SYNTH)] && $::env(SPLIT_SYNTH) ne ""} {
    if {![file exists $::env(SPLIT_SYNTH)]} {
        puts "FAIL inputs: $::env(SPLIT_SYNTH) is missing"
        exit 1
    }
    set synth_db [odb::dbDatabase_create]
    odb::read_db $synth_db $::env(SPLIT_SYNTH)
    split_block synthesis [[$synth_db getChip] getBlock]
}

# HOLD BUFFER LIMIT
if {![info exists ::env(SPLIT_HOLD_LIMIT)] || ![string is integer -strict $::env(SPLIT_HOLD_LIMIT)]} {
    puts "FAIL inputs: SPLIT_HOLD_LIMIT is not set to a count"
    incr failures
} elseif {$::split_counts(layout,hold_buffer) > $::env(SPLIT_HOLD_LIMIT)} {
    puts "FAIL hold_buffers: $::split_counts(layout,hold_buffer) hold buffers, above the limit of $::env(SPLIT_HOLD_LIMIT)"
    incr failures
} else {
    puts "HOLD BUFFERS $::split_counts(layout,hold_buffer) of at most $::env(SPLIT_HOLD_LIMIT)"
}

if {$failures > 0} {
    puts "CELL SPLIT FAIL ($failures)"
    exit 1
}
puts "CELL SPLIT PASS"
