# Deliberate test fault: the stall register is renamed, so that the stall classes match no path and
# make path-classes must fail on them.
read_db $::env(PATHS_DB)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_ctrl/stall_q*} [$inst getName]]} {
        $inst rename u_ctrl/held_register
        incr renamed
    }
}
if {$renamed != 1} {
    puts "expected one stall register, found $renamed"
    exit 1
}
write_db $::env(PATHS_OUT)
