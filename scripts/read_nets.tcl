# Slew of every macro read net on the global routes, at the slow corner
#
# The global routes are not kept in the database, so the stage's routing is repeated with its
# settings and the nets are estimated from it.

set ::clock_tree_built 1
source flow/setup.tcl

set listing [open $results/clock_trunk.nets]
set trunk_nets [split [string trim [read $listing]] "\n"]
close $listing
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
set_global_routing_layer_adjustment M2-M7 $::env(FRC_LAYER_ADJUSTMENT)
global_route
estimate_parasitics -global_routing

set limit $frc_max_transition
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set out [open $::env(FRC_READ_NETS_TSV) w]
puts $out "macro\tpin\tdriver_slew_ps\tload_slew_ps\treach_um\tloads"
set worst 0.0
set over 0
set nets 0
foreach macro [get_cells -filter "ref_name =~ fakeram*"] {
    set inst [[ord::get_db_block] findInst [get_full_name $macro]]
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set driver_slew [get_property $pin slew_max]
        set load_slew $driver_slew
        set reach 0.0
        set loads 0
        set pin_box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
        set x0 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set y0 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            incr loads
            set load_slew [expr {max($load_slew, [get_property $load slew_max])}]
            set load_inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $load]]]
            lassign [$load_inst getLocation] x y
            set reach [expr {max($reach, abs($x / double($dbu) - $x0) + abs($y / double($dbu) - $y0))}]
        }
        incr nets
        set worst [expr {max($worst, $load_slew)}]
        if {$load_slew > $limit} {
            incr over
        }
        puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%d" [get_full_name $macro] [get_property $pin lib_pin_name] \
            $driver_slew $load_slew $reach $loads]
    }
}
close $out
puts [format "read_nets: %d macro output nets, worst load slew %.1f ps, %d over %.0f ps" $nets $worst $over $limit]
