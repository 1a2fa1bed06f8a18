# Slew at every pin of the clock network, in the mode and corner of the environment

source flow/setup.tcl
source scripts/clock_network.tcl

set limit $::env(FRC_CLOCK_SLEW_LIMIT)
set_propagated_clock [all_clocks]
set source [check_parasitics]

set worst {}
set over {}
set count 0
foreach port {clk ref_clk} {
    lassign [clock_network $port] pins sinks
    foreach name [lsort -unique $pins] {
        set slew [pin_slew $name]
        if {$slew < 0} continue
        incr count
        if {![llength $worst] || $slew > [lindex $worst 1]} {
            set worst [list $name $slew]
        }
        if {$slew > $limit} {
            lappend over [list $name $slew]
        }
    }
}
if {!$count} {
    error "clock_slew: no clock pin has a slew"
}

puts [format "clock_slew: %s %s, %s parasitics, %d pins, worst %.1f ps at %s (limit %s)" \
    $::env(FRC_MODE) $corner $source $count [lindex $worst 1] [lindex $worst 0] $limit]
foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    puts [format "clock_slew: FAIL %.1f ps at %s" [lindex $item 1] [lindex $item 0]]
}
if {[llength $over]} {
    puts "clock_slew: [llength $over] pins over the limit"
    exit 1
}
