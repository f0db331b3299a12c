foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY POWER_LOADS POWER_LIMITS SLOW_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
foreach file [list $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_ACTIVITY) $::env(POWER_LOADS) \
                  $::env(POWER_LIMITS) {*}$::env(SLOW_LIB_FILES)] {
    if {![file exists $file]} {
        puts "FAIL inputs: $file is missing"
        exit 1
    }
}
if {[info exists ::env(POWER_THREADS)]} {
    set_thread_count $::env(POWER_THREADS)
}

source [file join [file dirname [info script]] cell_classes.tcl]

# GROUPS
# Each group gathers classes of the cell split. The ECO's SRAM clock buffers and slew buffers stay together
# with the other repair buffers, since they are only 17 cells.
set groups {
    clock_tree     {clock_buffer clock_gate}
    registers      {scan_flop other_flop}
    logic          {logic eco_logic tie tap fill_decap}
    hold_buffers   {hold_buffer}
    repair_buffers {repair_buffer port_buffer eco}
    macros         {macro}
}
foreach {group members} $groups {
    foreach class $members {
        set group_of($class) $group
    }
}
foreach class $classes {
    if {![info exists group_of($class)]} {
        puts "FAIL groups: class $class is in no group"
        exit 1
    }
}

# SRAM POWER
# Sign-off adds a fixed power for each SRAM macro on top of what its Liberty view states, from the limits'
# power table. The same figures are read here.
set macro_mw {}
set limits [open $::env(POWER_LIMITS)]
foreach line [split [read $limits] \n] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master value]} {
        dict set macro_mw $master $value
    }
}
close $limits

# DESIGN, PARASITICS AND ACTIVITY
# Sign-off's power run sets no clocks. Every pin gets the activity of the workload simulation, and the port
# loads come from its own SDC, so the timer only supplies slews and loads.
proc read_parasitics {file} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef $file
    sta::set_path_divider /
}

suppress_message STA 1212
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# Sign-off makes the tree builder's escaped slashes plain before it extracts, so its SPEF matches the layout
# only with plain names here too.
if {[lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1] ne "/"} {
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[regsub -all {\\/} [$object getName] / plain]} {
            $object rename $plain
        }
    }
}
read_parasitics $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_LOADS)

# The activity file keeps its table in sign-off's namespace.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# DESIGN TOTAL
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage design_total]} {
    puts "FAIL report: no Total line in report_power"
    exit 1
}

# POWER OF EACH INSTANCE
foreach {group members} $groups {
    set cells($group) 0
    set power($group) 0.0
}
set unclassified 0
set added_mw 0.0
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set class [class_of $db_inst]
    if {$class eq ""} {
        incr unclassified
        if {$unclassified <= 20} {
            puts "UNCLASSIFIED [$db_inst getName] [[$db_inst getMaster] getName]"
        }
        continue
    }
    set group $group_of($class)
    incr cells($group)
    set power($group) [expr {$power($group) + [lindex [sta::instance_power $inst $scene] 3]}]
    set master [[$db_inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set power($group) [expr {$power($group) + 1e-3 * [dict get $macro_mw $master]}]
        set added_mw [expr {$added_mw + [dict get $macro_mw $master]}]
    }
}
if {$unclassified > 0} {
    puts "FAIL classes: $unclassified instances fit no class"
    puts "POWER SPLIT FAIL"
    exit 1
}

# REPORT
set total [expr {$design_total + 1e-3 * $added_mw}]
puts [format "POWER total_mw %.3f internal_mw %.3f switching_mw %.3f leakage_mw %.3f sram_added_mw %.3f" \
    [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] $added_mw]
puts [format "%-15s %8s %10s %7s" group cells mW share_%]
set group_sum 0.0
foreach {group members} $groups {
    puts [format "GROUP %-15s %8d %10.3f %7.2f" $group $cells($group) [expr {1e3 * $power($group)}] \
        [expr {100.0 * $power($group) / $total}]]
    set group_sum [expr {$group_sum + $power($group)}]
}
set gap [expr {100.0 * ($group_sum - $total) / $total}]
puts [format "GROUP %-15s %8s %10.3f %7.2f" sum "" [expr {1e3 * $group_sum}] [expr {100.0 * $group_sum / $total}]]
if {abs($gap) > 0.5} {
    puts [format "POWER SPLIT FAIL: the groups add up to %.2f%% off the design total" $gap]
    exit 1
}
puts "POWER SPLIT PASS"
