set corner $::env(VIEWS_CORNER)

# DESIGN AT ONE CORNER
# One corner a session, because with both loaded the mean arrival and the slacks can take the other
# corner's delays.
foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
source $::env(VIEWS_SDC)

# CLOCK ARRIVALS
# Only the session on the project's SDC writes them, from the helper that the SDC sources. Its port delays
# count from the register that at_mean_arrival picks, and OpenSTA takes that register's late clock arrival
# for max delays and its early one for min delays. The plain views write those two arrivals into the delays.
if {[info exists ::env(VIEWS_ARRIVAL)]} {
    set channel [open $::env(VIEWS_ARRIVAL) w]
    foreach clock {clk pclk} {
        set mean [mean_clock_arrival $clock]
        set reference [lindex [at_mean_arrival $clock] end]
        if {$mean <= 0 || [llength $reference] != 1} {
            close $channel
            file delete $::env(VIEWS_ARRIVAL)
            error "views: no clock arrival measured for $clock"
        }
        set early [get_property $reference arrival_min_rise]
        set late [get_property $reference arrival_max_rise]
        set line [format "%s %.3f %.3f %.3f %s" $clock $mean $early $late [get_full_name $reference]]
        puts $channel $line
        puts "VIEWS ARRIVAL $line"
    }
    close $channel
}

# LIBERTY FILES
# The views check times the plain views again in a stock OpenSTA, with the same files as this session.
if {[info exists ::env(VIEWS_LIBRARIES)]} {
    set channel [open $::env(VIEWS_LIBRARIES) w]
    puts $channel [join $::env([string toupper $corner]_LIB_FILES) \n]
    close $channel
}

# PORT SLACKS
# The worst setup and hold slack through every port that is not a clock, for comparing the plain views
# with the project's SDC.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set channel [open $::env(VIEWS_SLACKS) w]
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set pin [sta::get_port_pin_error port $port]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $channel "$name $setup $hold"
    incr count
}
close $channel
puts "VIEWS SLACKS $count ports in $::env(VIEWS_SLACKS)"
