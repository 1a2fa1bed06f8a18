# Setup endpoints below a slack threshold behind the clock tree, with their places on the die

set tsv_path $::env(FRC_CENSUS_TSV)
set threshold 45
if {[info exists ::env(FRC_CENSUS_SLACK)]} {
    set threshold $::env(FRC_CENSUS_SLACK)
}
if {![string is double -strict $threshold]} {
    error "census: FRC_CENSUS_SLACK $threshold is not a slack in ps"
}
set path_limit 20000
if {[info exists ::env(FRC_CENSUS_PATHS)]} {
    set path_limit $::env(FRC_CENSUS_PATHS)
}

# The census is taken behind the tree only, so the constraints always propagate the clocks.
set ::clock_tree_built 1
source flow/setup.tcl

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "census: clock [get_name $clock] is not propagated"
    }
}

if {[info exists ::env(FRC_SPEF)]} {
    read_spef $::env(FRC_SPEF)
    set parasitics spef
} else {
    estimate_parasitics -placement
    set parasitics placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_um {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]
}

# Centre of the instance or port that holds a pin, in um
proc pin_place {pin} {
    if {[get_property $pin is_port]} {
        set box [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
    } else {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    }
    lassign [box_um $box] x0 y0 x1 y1
    return [list [format %.3f [expr {($x0 + $x1) / 2}]] [format %.3f [expr {($y0 + $y1) / 2}]]]
}

# worst path to each endpoint
set worst [worst_slack -max]
if {![string is double -strict $worst] || abs($worst) > 1e6} {
    error "census: no constrained setup path (worst slack $worst)"
}
set path_ends [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
    -slack_max $threshold -sort_by_slack]
set group_sizes [dict create]
foreach path_end $path_ends {
    dict incr group_sizes [$path_end path_group_name]
}
dict for {group size} $group_sizes {
    if {$size >= $path_limit} {
        error "census: group $group reached $path_limit paths, raise FRC_CENSUS_PATHS"
    }
}

set rows {}
set seen [dict create]
set endpoints [dict create]
foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set end_name [get_full_name $end]
    if {[dict exists $seen $end_name]} continue
    dict set seen $end_name 1
    dict incr endpoints [$path_end path_group_name]

    # Path pins run from the endpoint back through the launch clock; the data path ends at the
    # start instance or port.
    set start_name [get_full_name $start]
    set start_cell [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
    set stages 0
    set buffers 0
    foreach pin [[$path_end path] pins] {
        if {[get_full_name $pin] eq $start_name} break
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] eq $start_cell} break
        if {[get_property $pin direction] ne "output"} continue
        incr stages
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            incr buffers
        }
    }

    lappend rows [list path [$path_end path_group_name] $start_name $end_name \
        [format %.2f [sta::time_sta_ui [$path_end slack]]] \
        [format %.2f [sta::time_sta_ui [$path_end data_arrival_time]]] \
        [format %.2f [sta::time_sta_ui [$path_end data_required_time]]] \
        $stages $buffers {*}[pin_place $start] {*}[pin_place $end]]
}

# census file
set tsv [open $tsv_path w]
puts $tsv [join [list census $::env(FRC_MODE) [join $corners +] $::env(FRC_CLK_PERIOD) $threshold $parasitics \
    [llength $rows] [format %.2f $worst]] "\t"]
puts $tsv [join [list die {*}[box_um [$block getDieArea]]] "\t"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    puts $tsv [join [list macro [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] {*}[box_um [$inst getBBox]]] "\t"]
}
foreach row $rows {
    puts $tsv [join $row "\t"]
}
close $tsv

puts [format "census: %s %s, %s parasitics, clk period %s ps, worst setup slack %.2f ps" \
    $::env(FRC_MODE) [join $corners +] $parasitics $::env(FRC_CLK_PERIOD) $worst]
dict for {group size} $endpoints {
    puts "census: group $group, $size endpoints below $threshold ps"
}
puts "census: [llength $rows] endpoints written to $tsv_path"
