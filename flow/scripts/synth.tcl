# PAIR UNITS
# Yosys's own ABC pass and the delay script map most of the design in far fewer cells, but they turn the
# prefix adder of the FP32 accumulate (F2 to F3) into a slower form that missed by 73 ps after placement
# (run r16). The pair units therefore skip that pass and are mapped with the area script, as in release
# 1.0. The flow's script is run unchanged. Its synth and abc commands reach the procedures below, which
# call Yosys's own commands through the yosys command with the selection split.
set pair_units {wde_scale_acc*}

proc synth {args} {
    global pair_units
    if {[lsearch -exact $args fine:] < 0} {
        return [yosys synth {*}$args]
    }
    yosys synth {*}$args -noabc
    yosys abc * $pair_units %d
    yosys opt -fast
}

proc abc {args} {
    global pair_units
    set script [lsearch -exact $args -script]
    if {$script < 0} {
        return [yosys abc {*}$args]
    }
    yosys abc {*}$args * $pair_units %d
    lset args [expr {$script + 1}] $::env(SCRIPTS_DIR)/abc_area.script
    yosys abc {*}$args $pair_units
}

source $::env(SCRIPTS_DIR)/synth.tcl
