# CLOCK WIRES
# The platform estimates clock wires at the signal layers' average, 2.7 times M5's resistance.
set_wire_rc -clock -layer M5

# CLOCK NET RULE
# Clock wires keep a free track on either side. Their width stays at the minimum, because M5 to M7 accept
# only the widths of their width tables (M5 0.024 or 0.12 um), and a double-width wire broke RECTONLY on
# M5 some 6,000 times in detailed routing.
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set spacings {}
foreach layer_name {M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $units}]
}
create_ndr -name clock_spacing -spacing $spacings

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well before the registers that
# capture their read data. Their pins are taken off before the tree and hung on its leaves afterwards.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}
puts "Disconnected [expr {[llength $::sram_clocks] / 2}] SRAM clock pins"

# TREE
# BUFx12f throughout, in LVT because the flow names LVT first. The clock gates' CLK pins get a tree of
# their own, and the builder balances each gated branch against the free registers with delay buffers on
# the gate side. Its dummy loads (about 600 buffers with nothing behind them) are left out, because they
# widened the spread between gated branches instead of closing it. The default rule stays on while the tree
# is built, and the double-spacing rule goes on every clock net afterwards.
set ::env(CTS_ARGS) [list \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -apply_ndr none \
    -repair_clock_nets]
