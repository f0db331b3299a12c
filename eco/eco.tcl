# STALL CAUSE ECO
# Copies the logic that the RTL patch adds or changes from the synthesized patched netlist into the routed
# release 1.1 database. Registers keep their names in both, so every new or changed register's fan-in cone is
# copied gate by gate back to registers, ports and anchors, and joined to the routed design there. Every
# original cell stays where it is, and only the nets that the change touches are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/eco_route_procs.tcl

set start_dir $::env(ECO_START_DIR)
set netlist_odb $::env(ECO_NETLIST)
set out_db $::env(ECO_OUT_DB)
set report_dir $::env(REPORTS_DIR)

# Registers of release 1.1 whose next state the patch changes: the read data and error response of the
# register file, which decode the two new offsets.
set changed_patterns {u_regs/apb_prdata* u_regs/apb_pslverr*}

# Module instances that the patch rewrites. Named nets that leave any other module carry the same function
# in both netlists and anchor the copied cones.
set patched_modules {u_ctrl u_status u_regs}

# LOAD
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $start_dir/6_final.odb
read_sdc $start_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db $netlist_odb
set netlist [[$netlist_db getChip] getBlock]

proc is_state {master} {
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

proc output_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc input_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}

proc module_of {name} {
    set cut [string last / [string map {\\/ __} $name]]
    if {$cut < 0} {
        return ""
    }
    return [string range $name 0 [expr {$cut - 1}]]
}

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
    puts "ECO $label: setup misses [sta::endpoint_violation_count max], hold misses [sta::endpoint_violation_count min]"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# STATE BEFORE
set start_masters {}
set start_locations {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    dict set start_locations [$inst getName] [$inst getLocation]
}
set start_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}

# LIVE CELLS
# The flow removes registers that reach no output, so the patched netlist's own dead registers have no
# counterpart in the routed design and are not new.
set live {}
set queue {}
foreach port [$netlist getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [$port getNet] ne "NULL"} {
        set driver [output_driver [$port getNet]]
        if {$driver ne ""} {
            lappend queue [$driver getInst]
        }
    }
}
foreach inst [$netlist getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend queue $inst
    }
}
while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $live $inst]} {
        continue
    }
    dict set live $inst 1
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            set driver [output_driver [$term getNet]]
            if {$driver ne "" && ![dict exists $live [$driver getInst]]} {
                lappend queue [$driver getInst]
            }
        }
    }
}

# REGISTERS
set new_registers {}
set changed_registers {}
foreach inst [$netlist getInsts] {
    if {![is_state [$inst getMaster]]} {
        continue
    }
    set name [$inst getName]
    if {[$block findInst $name] eq "NULL"} {
        if {[dict exists $live $inst]} {
            lappend new_registers $inst
        }
        continue
    }
    foreach pattern $changed_patterns {
        if {[string match $pattern $name]} {
            lappend changed_registers $inst
            break
        }
    }
}
foreach pattern $changed_patterns {
    if {[llength [lsearch -all -inline [lmap inst $changed_registers {$inst getName}] $pattern]] == 0} {
        error "ECO: no register matches $pattern"
    }
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [$netlist findInst [$inst getName]] eq "NULL"} {
        error "ECO: register [$inst getName] of release 1.1 is not in the patched netlist"
    }
}
puts "ECO: [llength $new_registers] new registers, [llength $changed_registers] changed"
set channel [open $report_dir/eco_new_registers.txt w]
puts $channel [join [lsort [lmap inst $new_registers {$inst getName}]] "\n"]
close $channel

# SWEEP
# The changed registers lose their inputs, and the gates that drove only those go, with every gate left
# driving nothing. Cells are removed before the incremental global route starts, since its net merge failed
# on removed cells in the routed ECO of release 1.1. Nets go by name, since one can be met twice.
set old_nets {}
foreach inst $changed_registers {
    set pin [[$block findInst [$inst getName]] findITerm D]
    lappend old_nets [[$pin getNet] getName]
    $pin disconnect
}
set removed {}
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [input_loads $net]]} {
        continue
    }
    set driver [output_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[is_state [$inst getMaster]]} {
            continue
        }
        set used 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [input_loads [$term getNet]]]} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
                lappend old_nets [[$term getNet] getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "ECO: [llength $removed] gates swept"
set channel [open $report_dir/eco_removed.txt w]
puts $channel [join [lsort $removed] "\n"]
close $channel

# ANCHORS
# The D input of an unchanged register, and a named net that an unpatched module drives, have the same
# function in both netlists, so a cone stops there and takes the routed design's net.
set net_map {}
foreach inst [$netlist getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]] || $inst in $changed_registers} {
        continue
    }
    set start_inst [$block findInst [$inst getName]]
    if {$start_inst eq "NULL"} {
        continue
    }
    set net [[$inst findITerm D] getNet]
    set start_net [[$start_inst findITerm D] getNet]
    if {$net ne "NULL" && $start_net ne "NULL"} {
        dict set net_map [$net getName] $start_net
    }
}

# The stall register's copy has stall_q's next state (stall_any, cleared by rst). Its module applies the
# reset on its own, so the patched netlist builds that input apart from stall_q's, and a cone copied from it
# read stall_q through the ring and window multiplexer (build g6). The copy therefore takes stall_q's own D
# net.
set same_next_state {u_ctrl/u_stall_copy/stall_copy_q* u_ctrl/stall_q$_SDFF_PP0_}
foreach {copy_pattern original_name} $same_next_state {
    set copies {}
    foreach inst $new_registers {
        if {[string match $copy_pattern [$inst getName]]} {
            lappend copies $inst
        }
    }
    set original [$block findInst $original_name]
    if {[llength $copies] != 1 || $original eq "NULL"} {
        error "ECO: [llength $copies] copies match $copy_pattern, or no $original_name"
    }
    dict set net_map [[[[lindex $copies 0] findITerm D] getNet] getName] [[$original findITerm D] getNet]
}

foreach net [$netlist getNets] {
    set name [$net getName]
    if {[dict exists $net_map $name] || [regexp {(^|/)_\d+_$} $name] || [$net isSpecial]} {
        continue
    }
    set driver [output_driver $net]
    if {$driver eq "" || [module_of [[$driver getInst] getName]] in $patched_modules} {
        continue
    }
    set start_net [$block findNet $name]
    if {$start_net ne "NULL" && [output_driver $start_net] ne ""} {
        dict set net_map $name $start_net
    }
}

global_route -start_incremental

# NEW REGISTERS
# Each new flop becomes the scan flop that the release's swap would have made of it.
set eco_index 0
proc new_net {} {
    global block eco_index
    incr eco_index
    return [odb::dbNet_create $block "eco_net_$eco_index"]
}

set created {}
foreach inst $new_registers {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
        error "ECO: new register [$inst getName] is a $master_name, which has no scan twin"
    }
    set start_inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_${suffix}] [$inst getName]]
    set net [[$inst findITerm QN] getNet]
    set start_net [new_net]
    [$start_inst findITerm QN] connect $start_net
    dict set net_map [$net getName] $start_net
    lappend created $start_inst
}

# CONES
# A cone net maps to the routed net of its register, port or anchor, or to a new net behind a copied gate.
# An input port's signal is taken behind its input buffers.
set gate_index 0
proc map_net {net} {
    global net_map block netlist gate_index created
    set name [$net getName]
    if {[dict exists $net_map $name]} {
        return [dict get $net_map $name]
    }
    set driver [output_driver $net]
    if {$driver eq ""} {
        set ports [$net getBTerms]
        if {[llength $ports] != 1 || [[lindex $ports 0] getIoType] ne "INPUT"} {
            error "ECO: cone net $name has no driver"
        }
        set start_net [[$block findBTerm [[lindex $ports 0] getName]] getNet]
        while {1} {
            set loads [input_loads $start_net]
            if {[llength $loads] != 1 || ![is_buffer [[[lindex $loads 0] getInst] getMaster]]} {
                break
            }
            set start_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        dict set net_map $name $start_net
        return $start_net
    }
    set inst [$driver getInst]
    if {[is_state [$inst getMaster]]} {
        set start_inst [$block findInst [$inst getName]]
        if {$start_inst eq "NULL"} {
            error "ECO: cone leaf [$inst getName] is not in the routed design"
        }
        set start_net [[$start_inst findITerm [[$driver getMTerm] getName]] getNet]
        if {$start_net eq "NULL"} {
            error "ECO: cone leaf [$inst getName] drives nothing in the routed design"
        }
        dict set net_map $name $start_net
        return $start_net
    }

    # copied gate, named in its module as the synthesis numbers it, with an offset
    incr gate_index
    set copy_name "[module_of [$inst getName]]/eco_gate_$gate_index"
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster [[$inst getMaster] getName]] $copy_name]
    lappend created $copy
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set start_net [new_net]
            [$copy findITerm [[$term getMTerm] getName]] connect $start_net
            dict set net_map [[$term getNet] getName] $start_net
        }
    }
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            [$copy findITerm [[$term getMTerm] getName]] connect [map_net [$term getNet]]
        }
    }
    return [dict get $net_map $name]
}

foreach inst [concat $new_registers $changed_registers] {
    [[$block findInst [$inst getName]] findITerm D] connect [map_net [[$inst findITerm D] getNet]]
}
puts "ECO: $gate_index gates copied"

# PLACEMENT
# A new cell starts at the mean place of the cells that it shares nets with, and the new cells settle
# among themselves in a few rounds. Clock, scan enable and wide nets do not pull.
set positions {}
set neighbours {}
foreach inst $created {
    set others {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend others [$other getInst]
            }
        }
    }
    dict set neighbours $inst $others
}
set core [$block getCoreArea]
foreach inst $created {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [dict get $neighbours $inst] {
        if {[$other getPlacementStatus] ne "NONE"} {
            lassign [center $other] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count} {
        dict set positions $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
        dict set positions $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $created {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [dict get $neighbours $inst] {
            if {[dict exists $positions $other]} {
                lassign [dict get $positions $other] x y
            } else {
                lassign [center $other] x y
            }
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count} {
            dict set positions $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# Each new cell then takes the nearest bin of 20 rows square whose cells, old and new, stay under the bin
# density limit. The first route of the ECO, with the cells packed at their mean places, ran into 444 of
# its 590 violations in one 10 um square beside pass control in the middle of the die.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set bin [expr {20 * $row_height}]
set columns [expr {([$core xMax] - [$core xMin]) / $bin}]
set bin_rows [expr {([$core yMax] - [$core yMin]) / $bin}]
set used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "NONE" || [string match FILLER* [$master getName]] ||
            [string match DECAP* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    for {set column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]} \
            {$column <= min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)} {incr column} {
        for {set row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]} \
                {$row <= min($bin_rows - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)} {incr row} {
            set x_low [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
            set x_high [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
            set y_low [expr {max([$box yMin], [$core yMin] + $row * $bin)}]
            set y_high [expr {min([$box yMax], [$core yMin] + ($row + 1) * $bin)}]
            dict incr used "$column $row" [expr {($x_high - $x_low) * ($y_high - $y_low)}]
        }
    }
}
set limit [expr {$::env(ECO_BIN_DENSITY) / 100.0 * $bin * $bin}]
set histogram {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $bin_rows} {incr row} {
        set taken [expr {[dict exists $used "$column $row"] ? [dict get $used "$column $row"] : 0}]
        dict incr histogram [expr {min(10, int(10.0 * $taken / ($bin * $bin)))}]
    }
}
puts "ECO bins: [llength [dict keys $used]] of [expr {$columns * $bin_rows}] bins hold cells; by tenths of density:\
    [lsort -integer -index 0 -stride 2 $histogram]"
set moved_home 0
foreach inst [lsort -command {apply {{a b} {
        expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $created] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    lassign [dict get $positions $inst] x y
    set home_column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $bin))}]
    set home_row [expr {min($bin_rows - 1, max(0, ($y - [$core yMin]) / $bin))}]
    set found ""
    for {set ring 0} {$ring < max($columns, $bin_rows) && $found eq ""} {incr ring} {
        set best ""
        for {set column [expr {$home_column - $ring}]} {$column <= $home_column + $ring} {incr column} {
            for {set row [expr {$home_row - $ring}]} {$row <= $home_row + $ring} {incr row} {
                if {max(abs($column - $home_column), abs($row - $home_row)) != $ring ||
                        $column < 0 || $row < 0 || $column >= $columns || $row >= $bin_rows} {
                    continue
                }
                set taken [expr {[dict exists $used "$column $row"] ? [dict get $used "$column $row"] : 0}]
                if {$taken + $area > $limit} {
                    continue
                }
                set distance [expr {abs($column - $home_column) + abs($row - $home_row)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best "$column $row"
                    set best_distance $distance
                }
            }
        }
        set found $best
    }
    if {$found eq ""} {
        error "ECO: no bin under [set ::env(ECO_BIN_DENSITY)]% for [$inst getName]"
    }
    dict incr used $found $area
    lassign $found column row
    if {$column != $home_column || $row != $home_row} {
        incr moved_home
    }
    if {$column != $home_column} {
        set x [expr {[$core xMin] + $column * $bin + $bin / 2}]
    }
    if {$row != $home_row} {
        set y [expr {[$core yMin] + $row * $bin + $bin / 2}]
    }
    dict set positions $inst [list $x $y]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

puts "ECO bins: $moved_home of [llength $created] new cells placed outside their home bin"

# CLOCK PINS
# A clock's signature is its port and the clock gates above it. Each new flop hangs on the leaf net of its own
# signature whose sinks lie nearest, counting 2 um more for each new flop that the leaf already took, and no
# leaf takes more new flops than it had sinks.
proc clock_signature {net} {
    set key "[$net getId]@[[[$net getBlock] getChip] getDb]"
    if {[info exists ::signatures($key)]} {
        return $::signatures($key)
    }
    set driver [output_driver $net]
    if {$driver eq ""} {
        set signature [join [lmap port [$net getBTerms] {$port getName}]]
    } else {
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set signature "[clock_signature [[$inst findITerm CLK] getNet]]>[$inst getName]"
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set signature "?[$inst getName]"
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    set signature [clock_signature [$term getNet]]
                    break
                }
            }
        } else {
            set signature "?[$inst getName]"
        }
    }
    set ::signatures($key) $signature
    return $signature
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || $inst in $created} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [clock_signature $net] $net
}
set leaf_centers {}
foreach signature [dict keys $leaves] {
    set nets [lsort -unique [dict get $leaves $signature]]
    dict set leaves $signature $nets
    foreach net $nets {
        set sum_x 0
        set sum_y 0
        set sinks [input_loads $net]
        foreach sink $sinks {
            lassign [center [$sink getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        dict set leaf_centers $net [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] 0 \
            [llength $sinks]]
    }
}
set new_sinks {}
set leaf_step [expr {2 * $units}]
foreach inst $new_registers {
    set signature [clock_signature [[$inst findITerm CLK] getNet]]
    if {![dict exists $leaves $signature]} {
        error "ECO: no leaf of clock $signature for [$inst getName]"
    }
    set start_inst [$block findInst [$inst getName]]
    lassign [dict get $positions $start_inst] x y
    set best ""
    foreach net [dict get $leaves $signature] {
        lassign [dict get $leaf_centers $net] leaf_x leaf_y added sinks
        if {$added >= $sinks} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y) + $added * $leaf_step}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: every leaf of clock $signature is full, for [$inst getName]"
    }
    [$start_inst findITerm CLK] connect $best
    dict set leaf_centers $best [lreplace [dict get $leaf_centers $best] 2 2 [expr {[lindex [dict get $leaf_centers $best] 2] + 1}]]
    lappend new_sinks [$start_inst getName]
    dict set flop_clock $start_inst [lindex [split $signature >] 0]
}

# SCAN
# Each new flop goes on the shortest chain of its own clock: the clk flops are shared out so that the clk
# chains grow to equal lengths, in stripes from west to east as the chains run, and the pclk flops all join
# the one pclk chain. A chain's new flops form one run, spliced in after the chain's flop nearest to them.
set chains {}
set table [open $start_dir/scan_chains.tsv]
while {[gets $table line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lassign [split $line \t] chain clock position name
    dict lappend chains $chain $name
    dict set chain_clock $chain $clock
}
close $table

# The scan input that a flop's output feeds, through hold and repair buffers. The last flop of a chain feeds
# the buffer of its scan output.
proc drives_scan_out {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            foreach port [[$term getNet] getBTerms] {
                if {[string match scan_out* [$port getName]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# The scan enable net of the original scan flop nearest to a new one. Build g6 hung all 128 new pclk flops on
# the enable net of the one flop that their run followed, and their SE pins slewed 1.7 ns.
proc nearest_scan_enable {flop} {
    global positions originals_by_place
    lassign [dict get $positions $flop] x y
    set best ""
    foreach entry $originals_by_place {
        lassign $entry other_x other_y net
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc next_scan_pin {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [input_loads $net] {
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            if {$pin eq "SI" || [drives_scan_out $inst]} {
                lappend found $term
            } elseif {[is_buffer [$inst getMaster]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] scan inputs behind net [$net getName]"
    }
    return [lindex $found 0]
}

set originals_by_place {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $created} {
        lassign [center $inst] x y
        lappend originals_by_place [list $x $y [[$inst findITerm SE] getNet]]
    }
}

foreach clock {clk pclk} {
    set chain_ids {}
    foreach chain [dict keys $chains] {
        if {[dict get $chain_clock $chain] eq $clock} {
            lappend chain_ids $chain
        }
    }
    set chain_ids [lsort -integer $chain_ids]
    set flops {}
    foreach inst $created {
        if {[dict exists $flop_clock $inst] && [dict get $flop_clock $inst] eq $clock} {
            lappend flops [list $inst [lindex [dict get $positions $inst] 0]]
        }
    }
    set flops [lmap entry [lsort -integer -index 1 $flops] {lindex $entry 0}]
    set counts {}
    set lengths {}
    foreach chain $chain_ids {
        dict set lengths $chain [llength [dict get $chains $chain]]
        dict set counts $chain 0
    }
    foreach flop $flops {
        set shortest [lindex $chain_ids 0]
        foreach chain $chain_ids {
            if {[dict get $lengths $chain] < [dict get $lengths $shortest]} {
                set shortest $chain
            }
        }
        dict incr lengths $shortest
        dict incr counts $shortest
    }

    # chains in stripe order, west to east
    set stripes {}
    foreach chain $chain_ids {
        set sum 0
        foreach name [dict get $chains $chain] {
            incr sum [lindex [center [$block findInst $name]] 0]
        }
        lappend stripes [list $chain [expr {$sum / [llength [dict get $chains $chain]]}]]
    }
    set start 0
    foreach stripe [lsort -integer -index 1 $stripes] {
        set chain [lindex $stripe 0]
        set count [dict get $counts $chain]
        if {$count == 0} {
            continue
        }
        set run [lrange $flops $start [expr {$start + $count - 1}]]
        incr start $count

        # splice point and the run's order, nearest first
        set sum_x 0
        set sum_y 0
        foreach flop $run {
            lassign [dict get $positions $flop] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        set after ""
        foreach name [dict get $chains $chain] {
            lassign [center [$block findInst $name]] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$after eq "" || $distance < $after_distance} {
                set after $name
                set after_distance $distance
            }
        }
        set ordered {}
        lassign [center [$block findInst $after]] x y
        while {[llength $run]} {
            set best_index 0
            set best_distance ""
            for {set index 0} {$index < [llength $run]} {incr index} {
                lassign [dict get $positions [lindex $run $index]] flop_x flop_y
                set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best_index $index
                    set best_distance $distance
                }
            }
            set flop [lindex $run $best_index]
            lappend ordered $flop
            set run [lreplace $run $best_index $best_index]
            lassign [dict get $positions $flop] x y
        }

        # splice
        set member [$block findInst $after]
        set follower [next_scan_pin [[$member findITerm QN] getNet]]
        set previous [$follower getNet]
        $follower disconnect
        foreach flop $ordered {
            [$flop findITerm SI] connect $previous
            [$flop findITerm SE] connect [nearest_scan_enable $flop]
            set previous [[$flop findITerm QN] getNet]
        }
        $follower connect $previous
        puts "ECO scan: [llength $ordered] new flops on chain $chain after $after"
    }
}

# CHAIN TABLE
# The table is traced again from every scan input, so it shows the chains as they are wired.
set table [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $table "# chain\tclock\tposition\tinstance (every stage inverts, scan_in to the first stage, the last stage to scan_out)"
foreach chain [lsort -integer [dict keys $chains]] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    while {1} {
        set pin [next_scan_pin $net]
        set inst [$pin getInst]
        if {[drives_scan_out $inst]} {
            break
        }
        puts $table "$chain\t[dict get $chain_clock $chain]\t$position\t[$inst getName]"
        incr position
        set net [[$inst findITerm QN] getNet]
    }
    puts "ECO scan: chain $chain has $position flops"
}
close $table

foreach inst $created {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        foreach pin {D CLK SE SI QN} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                error "ECO: [$inst getName] has no net on $pin"
            }
        }
    }
}

# REPAIR
# The nets that kept their pins are held, so that the repairs add buffers only on the new and changed nets.
global_connect
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
        lappend held_nets $net
    }
}
foreach net $held_nets {
    $net setDoNotTouch 1
}
# Old nets keep release 1.1's extraction. Note that the new nets are then timed with no wire at all: the
# repair of build g6 saw +15.7 ps where the routed counters missed by 207 ps. Placement estimates on every
# net instead (build g8) put 434 old endpoints under -391 ps that the held nets cannot mend. So each new net
# gets the wire capacitance of its half perimeter at the platform's signal wire rate.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/6_final.spef
}
set wire_loads 0
foreach net [$block getNets] {
    if {![string match eco_net_* [$net getName]]} {
        continue
    }
    set box ""
    foreach term [$net getITerms] {
        lassign [center [$term getInst]] x y
        if {$box eq ""} {
            set box [list $x $y $x $y]
        } else {
            lassign $box x_low y_low x_high y_high
            set box [list [expr {min($x_low, $x)}] [expr {min($y_low, $y)}] [expr {max($x_high, $x)}] \
                [expr {max($y_high, $y)}]]
        }
    }
    if {$box eq ""} {
        continue
    }
    lassign $box x_low y_low x_high y_high
    set length [expr {double($x_high - $x_low + $y_high - $y_low) / $units}]
    set_load [expr {0.173323 * $length}] [get_nets [$net getName]]
    incr wire_loads
}
puts "ECO: wire loads on $wire_loads new nets"
report_eco_timing "before repair"
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
report_eco_timing "after repair"

# A resized original cell would have to move, so every original keeps its master.
set reverted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        $inst swapMaster [$db findMaster [dict get $start_masters $name]]
        incr reverted
        puts "ECO: $name back to [dict get $start_masters $name]"
    }
}
report_eco_timing "with every original master"

# LEGALIZATION
# The filler and decap cells are taken out and every original cell is locked, so that only the new cells move, into
# free sites. The fill cells that no new cell covers go back under their own names after routing.
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Each new cell keeps a site free on either side, since the first route of the ECO ran into shorts and
# end-of-line spacing on M2 and M3 where legalization had packed the new cells against their fan-in.
set new_instances {}
foreach inst [$block getInsts] {
    if {![dict exists $start_masters [$inst getName]]} {
        lappend new_instances [sta::find_instance [$inst getName]]
    }
}
set_placement_padding -instances $new_instances -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
detailed_placement
set_placement_padding -instances $new_instances -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
set changed_nets {}
set new_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name]} {
        if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
            error "ECO: original cell $name was resized"
        }
        if {[dict get $start_locations $name] ne [$inst getLocation]} {
            error "ECO: original cell $name moved"
        }
        continue
    }
    incr new_cells
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $changed_nets $name]} {
        continue
    }
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        dict set changed_nets $name $net
    }
}
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
puts "ECO changes: $new_cells new cells, [llength $removed] removed, [dict size $changed_nets] nets to route again"
set channel [open $report_dir/eco_rerouted.txt w]
puts $channel [join [lsort [dict keys $changed_nets]] "\n"]
close $channel
set channel [open $report_dir/eco_new_sinks.txt w]
puts $channel [join [lsort $new_sinks] "\n"]
close $channel

# ROUTING
# As in the routed ECO of release 1.1: a route that stops on a pin without an access point (DRT-1231) is run
# again once that cell's nets have lost their wires, and violations that remain are routed again in sessions
# of their own by the flow's reroute step. The first route of this ECO held 10 violations from its 12th
# iteration to its 16th without change, so the route stops after fewer iterations than the flow's 64 and
# leaves such a remainder to the reroute (14 iterations, by which the first route was down to 10).
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
set drt_log $::env(ECO_LOG)
set drc_report $report_dir/5_3_eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report
    if {![catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
            -drc_report_iter_step 5 -verbose 1} message]} {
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
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} {
        error "ECO route: no instance for $pin_name"
    }
    set names {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
            lappend names [[$term getNet] getName]
        }
    }
    destroy_wires $block $names "DRT-1231 on $pin_name"
}
lassign [route_violations $drc_report] violations names
puts "ECO route: $violations violations after $attempt attempts"
if {![design_is_routed]} {
    error "ECO left unrouted nets"
}

# FILL
# The routed database is kept before the fill. Fill cells that no new cell covers go back under their own
# names, and the sites left free in those that were taken out are filled from the left, widest cell first.
# filler_placement cannot do this, since it takes the restored fill cells for free sites.
write_db $::env(RESULTS_DIR)/5_3_eco_route.odb
set rows {}
foreach inst [$block getInsts] {
    if {![dict exists $start_masters [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set fill_masters {}
foreach name $::env(FILL_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "ECO fill: no master $name"
    }
    lappend fill_masters [list [$master getWidth] $master]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
set restored 0
set added 0
foreach filler $fillers {
    lassign $filler name master_name location orient
    set master [$db findMaster $master_name]
    lassign $location x y
    set x_max [expr {$x + [$master getWidth]}]
    set covers {}
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
                lappend covers $span
            }
        }
    }
    if {[llength $covers] == 0} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
        continue
    }
    set gaps {}
    set start $x
    foreach span [lsort -integer -index 0 $covers] {
        lassign $span low high
        if {$low > $start} {
            lappend gaps [list $start [expr {min($low, $x_max)}]]
        }
        set start [expr {max($start, $high)}]
    }
    if {$start < $x_max} {
        lappend gaps [list $start $x_max]
    }
    foreach gap $gaps {
        lassign $gap position end
        foreach entry $fill_masters {
            lassign $entry width fill_master
            while {$position + $width <= $end} {
                incr added
                set inst [odb::dbInst_create $block $fill_master "ECO_FILLER_$added"]
                $inst setOrient $orient
                $inst setLocation $position $y
                $inst setPlacementStatus PLACED
                incr position $width
            }
        }
        if {$position != $end} {
            error "ECO fill: a gap of [expr {$end - $position}] at $position $y is narrower than every fill cell"
        }
    }
}
puts "ECO fill: $restored of [llength $fillers] fill cells restored, $added added in the gaps"
global_connect
check_placement
write_db $out_db
