# Release of rst_n against clk at the core synchronizer: recovery and removal from the port

set ::clock_tree_built 1
source flow/setup.tcl
source scripts/clock_network.tcl

set_propagated_clock [all_clocks]
set source [check_parasitics]
if {$::env(FRC_MODE) ne "func"} {
    error "reset_release: rst_n passes its synchronizer in func mode only"
}

# endpoints of rst_n, which must be the synchronizer's registers alone
set stages [get_cells -hierarchical -filter "ref_name =~ DFFASR*"]
set stage_names [lsort [lmap cell $stages {get_full_name $cell}]]
set synchronizer [lsearch -all -inline $stage_names u_reset_sync.*]
if {[llength $synchronizer] < 2} {
    error "reset_release: found [llength $synchronizer] synchronizer registers ($stage_names)"
}

# One report a check kind: the path's check must be the register's own recovery or removal
# time, since a max delay or a false path would leave the release edge unchecked.
set failures 0
set listing [open $reports/reset_release_$corner.txt w]
foreach {delay check} {max recovery min removal} {
    with_output_to_variable text {
        report_checks -from [get_ports rst_n] -path_delay $delay -group_path_count 8 -endpoint_path_count 1 -digits 2
    }
    puts $listing $text
    set seen {}
    foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
        if {![regexp {Endpoint: (\S+)} $block -> endpoint]} {
            error "reset_release: unread endpoint in\n$block"
        }
        if {![regexp {(-?[0-9.]+)\s+slack \(([A-Z]+)\)} $block -> slack verdict]} {
            error "reset_release: unread slack at $endpoint"
        }
        set kind none
        regexp {library (recovery|removal) time} $block -> kind
        set cell $endpoint
        if {$cell ni $synchronizer} {
            set cell [join [lrange [split $endpoint /] 0 end-1] /]
        }
        puts [format "reset_release: %s %s, %s check at %s, slack %s ps" $corner $delay $kind $endpoint $slack]
        # The removal check's input delay is how long after an edge a release must come, so its
        # slack less that delay is what a release at the edge itself would leave.
        if {$kind eq "removal" && [regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+\S\s+input external delay} $block -> external]} {
            puts [format "reset_release: %s a release at the edge itself would leave %.2f ps of removal at %s" \
                $corner [expr {$slack - $external}] $endpoint]
        }
        if {$kind ne $check} {
            puts "reset_release: FAIL $endpoint is checked by $kind, not by its $check time"
            incr failures
        }
        if {$slack < 0} {
            puts "reset_release: FAIL $check slack below zero at $endpoint"
            incr failures
        }
        lappend seen $cell
    }
    foreach cell $synchronizer {
        if {$cell ni $seen} {
            puts "reset_release: FAIL no $check check from rst_n at $cell"
            incr failures
        }
    }
}
close $listing

puts [format "reset_release: %s, %s parasitics, %d synchronizer registers" $corner $source [llength $synchronizer]]
if {$failures} {
    puts "reset_release: FAIL $failures"
    exit 1
}
puts "reset_release: PASS"
