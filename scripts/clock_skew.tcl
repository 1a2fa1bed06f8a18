# Clock skew over every sink of clk, macros included, and insertion delay

source flow/setup.tcl
source scripts/clock_network.tcl

set skew_limit $::env(FRC_SKEW_LIMIT)
set insertion_limit $::env(FRC_INSERTION_LIMIT)
set_propagated_clock [all_clocks]
set source [check_parasitics]

lassign [clock_network clk] pins sinks
set latencies {}
foreach sink $sinks {
    if {"clk" ni [pin_clocks $sink]} continue
    set pin [get_pins $sink]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
        error "clock_skew: no arrival at $sink"
    }
    lappend latencies [list $sink $arrival]
}
if {![llength $latencies]} {
    error "clock_skew: no sink of clk found"
}
set latencies [lsort -real -index 1 $latencies]

# listing of every sink
set listing [open $reports/clock_latency_$::env(FRC_MODE)_$corner.txt w]
foreach item $latencies {
    puts $listing [format "%8.2f %s" [lindex $item 1] [lindex $item 0]]
}
close $listing

lassign [lindex $latencies 0] first_sink first
lassign [lindex $latencies end] last_sink last
set skew [expr {$last - $first}]
set macro_arrivals [lmap item $latencies {expr {[string match *u_macro/clk [lindex $item 0]] || [string match *u_data/clk [lindex $item 0]] || [string match *u_parity/clk [lindex $item 0]] ? [lindex $item 1] : [continue]}}]
set register_arrivals [lmap item $latencies {expr {[string match */CLK [lindex $item 0]] ? [lindex $item 1] : [continue]}}]
proc mean {values} {
    if {![llength $values]} { return 0.0 }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
puts [format "clock_skew: %s %s, %s parasitics, %d sinks of clk (%d macro pins)" \
    $::env(FRC_MODE) $corner $source [llength $latencies] [llength $macro_arrivals]]
puts [format "clock_skew: earliest %.1f ps at %s" $first $first_sink]
puts [format "clock_skew: latest %.1f ps at %s" $last $last_sink]
puts [format "clock_skew: register mean %.1f ps, macro mean %.1f ps, macros early by %.1f ps" \
    [mean $register_arrivals] [mean $macro_arrivals] [expr {[mean $register_arrivals] - [mean $macro_arrivals]}]]
puts [format "clock_skew: skew %.1f ps (limit %s), insertion %.1f ps (limit %s)" $skew $skew_limit $last $insertion_limit]

set failures 0
if {$skew > $skew_limit} {
    puts "clock_skew: FAIL skew over the limit"
    incr failures
}
if {$corner eq "slow" && $last > $insertion_limit} {
    puts "clock_skew: FAIL insertion delay over the limit"
    incr failures
}
if {$failures} {
    exit 1
}
