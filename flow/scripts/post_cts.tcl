set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM goes on the nearest leaf of the tree that its clock net grew into, so that it is clocked with
# the registers that take its read data. A leaf takes one SRAM at most, because two SRAM clock pins on one
# leaf buffer gave its registers 86 ps of slew at SS.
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

set sram_leaves {}
foreach {inst_name net_name} $::sram_clocks {
    set pin [[$block findInst $inst_name] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [leaf_nets [$block findNet $net_name]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [lsearch -exact $sram_leaves [$net getName]] >= 0} {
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
    lappend sram_leaves [$best getName]
    puts [format "SRAM %s clock on %s, %.1f um from its driver" $inst_name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# TIMING AFTER THE TREE
# Port budgets move with the built tree, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
source $::env(WDE_FLOW_SDC)
estimate_parasitics -placement

set units [$block getDbUnitsPerMicron]
# SRAM CLOCK BUFFERS
# Each SRAM gets a clock buffer of its own, fed from the input of the leaf buffer that it was hung on
# above, so that the macro's pin and wire stay off the registers' leaf net. Both activation banks on one
# leaf gave two registers a clock slew of 80 ps at TT against sign-off's 60 ps (run r10). They go in here,
# ahead of the balance, so that the balance sees the leaves as they stay, and routing and the ECO's
# extraction see their wires. Placed in the routed ECO (run r21), they were timed on estimates there (an
# SRAM input lost 6 ps of hold, a launching leaf about 10 ps), and the balance had counted the SRAMs on
# leaves that they then left.
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm clk]
    set leaf [[[$pin getNet] getFirstOutput] getInst]
    set feed [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block $clock_buffer sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    lassign [$pin getAvgXY] found x y
    $buffer setLocation [expr {int($x - 3 * $units)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    puts "SRAM [$inst getName] clock on its own buffer, fed from [$feed getName]"
    incr index
}
global_connect
estimate_parasitics -placement

# CLOCK BALANCE
# The builder balances each clock gate's own tree against the free registers from its estimates, which left
# the branches' arrivals 70 ps apart at SS. Every group of registers that starts more than a window below
# the latest one gets buffers ahead of its root pin (the gate's clock pin, or a leaf buffer's input).
proc clock_groups {} {
    set block [ord::get_db_block]
    set groups {}
    set nets [list [[$block findBTerm clk] getNet]]
    set gates [list ""]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set gate [lindex $gates $index]
        set arrivals {}
        set fanout 0
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} {
                continue
            }
            set inst [$term getInst]
            set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
            if {[$inst isBlock] || [get_property $pin is_register_clock]} {
                lappend arrivals [get_property $pin arrival_max_rise]
                continue
            }
            incr fanout
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            lappend nets [$output getNet]
            if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
                lappend gates $pin
            } else {
                lappend gates $gate
            }
        }
        if {[llength $arrivals] == 0} {
            continue
        }
        # A free leaf is balanced at its buffer, and only where that buffer drives registers alone.
        if {$gate eq ""} {
            set driver [$net getFirstOutput]
            if {$fanout > 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set gate [get_pins "[[$driver getInst] getName]/A"]
        }
        dict lappend groups $gate {*}$arrivals
    }
    return $groups
}

proc balance_clock {buffer_cell step routed_extra window passes} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set chains {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        set groups [clock_groups]
        set middles {}
        dict for {pin arrivals} $groups {
            set middle [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2.0}]
            # Each buffer already inserted ahead of the group adds its routed excess to the estimate.
            set name [get_full_name $pin]
            if {[dict exists $chains $name]} {
                set middle [expr {$middle + $routed_extra * [dict get $chains $name]}]
            }
            dict set middles $pin $middle
        }
        set target [tcl::mathfunc::max {*}[dict values $middles]]
        set added 0
        dict for {pin middle} $middles {
            set count [expr {int(ceil(($target - $window - $middle) / ($step + $routed_extra)))}]
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set name [get_full_name $pin]
            for {set i 0} {$i < $count} {incr i} {
                # The buffer and its net get different names, since a netlist cannot hold a cell and a
                # net of one name.
                insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
                    -buffer_name clock_balance_buffer -net_name clock_balance_net \
                    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
                dict incr chains $name
                incr added
            }
        }
        puts [format "Clock balance pass %d: %d groups, target %.1f ps, %d buffers" $pass [dict size $groups] $target $added]
        estimate_parasitics -placement
        if {$added == 0} {
            break
        }
    }
}

# Each balancing buffer drives one pin, the next buffer's or the group's root, so a small buffer serves:
# BUFx3 has the delay of BUFx12f at such loads for a quarter of its internal power and input capacitance.
# As BUFx12f, the 561 balancing buffers drew 3.2 mW of the clock tree's 8.3 mW at SS (run r21). The
# estimates leave out the short nets between stacked buffers: routed, each BUFx3 added 7.3 ps more than
# estimated (run r21, fit over 192 groups), so the balance counts that much more for each, and its window
# is 20 ps.
balance_clock BUFx3_ASAP7_75t_L 16 7.3 20 2
detailed_placement
estimate_parasitics -placement

# CLOCK NET RULES
assign_ndr -ndr clock_spacing -all_clocks
foreach net [$block getNets] {
    if {[string match sram_clock_* [$net getName]] && [$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr clock_spacing -net [$net getName]
    }
}

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# REPAIR
# The flow's constraints leave scan_en free, so this one pass covers both modes, setup at the slow corner
# and hold at both.
# The platform bars every cell under 1x drive, the HB delay cells among them, so hold repair strung BUFx2
# cells of 11 ps each at FF (14,959 of them in release 1.0). HB4xp67 gives 29 ps in 0.10 um2, so the LVT
# delay cells serve this repair and are barred again after it.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing_helper
set_dont_use $delay_cells

# Setup repair removes buffers from the scan-enable tree, whose paths it times at 1 GHz, and left a 74-load
# net whose routed slew was 426 ps. Slew and capacitance are repaired again with the flow's margins.
repair_design_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
