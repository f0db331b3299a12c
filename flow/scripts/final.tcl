# SUPPLY LAYERS
# The platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021). These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# SUPPLY VIAS
# Where an M8 strap ends at a macro's halo beside an M9 strap, pdngen can put a V8 via in an overlap that is
# narrower than the via (34 nm against 40 nm, three such vias in run r28, V8.AUX.1 at sign-off). Such a via
# is removed here. Its M8 strap still meets the next M9 straps of its net, 7.2 um apart.
proc overlaps {shapes box} {
    foreach shape $shapes {
        if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] &&
            [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
            return 1
        }
    }
    return 0
}

proc encloses {shapes box} {
    foreach shape $shapes {
        if {[$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax] &&
            [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
            return 1
        }
    }
    return 0
}

set supply_vias 0
set removed_vias 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        set shapes [dict create M8 {} M9 {}]
        set vias {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9"} {
                    lappend vias $box
                }
            } elseif {[$box getWireShapeType] eq "STRIPE" && [dict exists $shapes [[$box getTechLayer] getName]]} {
                dict lappend shapes [[$box getTechLayer] getName] $box
            }
        }
        foreach box $vias {
            # Vias of the SRAMs' stacks take their M8 from the via below and touch no M8 strap.
            if {![overlaps [dict get $shapes M8] $box]} {
                continue
            }
            incr supply_vias
            if {![encloses [dict get $shapes M8] $box] || ![encloses [dict get $shapes M9] $box]} {
                puts [format "SUPPLY VIAS: %s V8 at (%.3f, %.3f) removed" [$net getName] \
                    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
                odb::dbSBox_destroy $box
                incr removed_vias
            }
        }
    }
}
puts "SUPPLY VIAS: $removed_vias of $supply_vias V8 vias on M8 straps removed"
