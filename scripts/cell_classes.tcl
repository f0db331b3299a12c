# CLASSES
# The first rule that matches an instance decides its class. A rule gives the class, glob patterns on the
# master and a regular expression on the instance name below its module path. Names are those that the
# tools give: Yosys numbers its cells (_123_) and names flops after their register ($_DFF_P_), the tree
# builder uses clkbuf, clkload and delaybuf, and the repair steps use their own prefixes, under the module
# of the cell that they repair. The first buffer that a setup repair inserts to split loads has no number
# (run r21). The SRAMs' clock buffers are placed with the tree (run r22), and the ECO's own delay cells take
# the hold repair's name. The gates that the release 1.2 ECO copies from the patched netlist are eco_gate_N, and
# the buffers of the scan enable branch for its new flops eco_enable_buffer_root and _N.
set rules {
    macro         block                        .
    tap           {TAPCELL*}                   .
    fill_decap    {FILLER* DECAP*}             .
    tie           {TIEHI* TIELO*}              .
    clock_gate    {ICG*}                       .
    scan_flop     {SDF*}                       .
    other_flop    {DFF* ASYNC_DFF* DHL* DLL*}  .
    eco           *                            {^eco_slew_buffer_\d+$}
    port_buffer   *                            {^(input|output)\d+$|^scan_(in|out)_buffer_\d+$}
    clock_buffer  *                            {^(clkbuf_|clkload\d|delaybuf_|clock_balance_buffer|sram_clock_buffer_)}
    clock_buffer  {BUF* INV* CKINV* HB*}       clock
    hold_buffer   *                            {^hold\d+$}
    repair_buffer *                            {^(rebuffer|split|wire|max_cap|max_length|load_slew|place|clone)\d+$|^split$}
    logic         *                            {^_\d+_$}
    eco_logic     *                            {^eco_(gate_\d+|enable_buffer_(\d+|root))$}
}
set classes {}
foreach {class masters pattern} $rules {
    if {$class ni $classes} {
        lappend classes $class
    }
}

# A buffer or inverter whose input is a clock net belongs to the tree, whatever its name.
proc on_clock_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# The module path ends at the last slash that is not escaped. The tree builder escapes the slashes of the
# net name that it puts into its cell names.
proc class_of {inst} {
    global rules
    set master [$inst getMaster]
    set master_name [$master getName]
    regsub {^.*[^\\]/} [$inst getName] {} leaf
    foreach {class masters pattern} $rules {
        if {$masters eq "block"} {
            if {[$master isBlock]} {
                return $class
            }
            continue
        }
        set master_match 0
        foreach glob $masters {
            if {[string match $glob $master_name]} {
                set master_match 1
            }
        }
        if {!$master_match} {
            continue
        }
        if {$pattern eq "clock"} {
            if {[on_clock_net $inst]} {
                return $class
            }
        } elseif {[regexp $pattern $leaf]} {
            return $class
        }
    }
    return ""
}
