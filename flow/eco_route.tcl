# Metal-only ECO: route the changed nets among the held ones

set platform $::env(FRC_PLATFORM)
set results $::env(FRC_RESULTS)
set reports $::env(FRC_REPORTS)
file mkdir $results $reports

# The router crashes on a database read back from .odb, so this session starts from the DEF.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(FRC_INPUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {[info exists ::env(FRC_ECO_LAYERS)]} {
    set layers $::env(FRC_ECO_LAYERS)
} else {
    set layers M2-M4
}
lassign [split $layers -] bottom top

# Nets that the cut left whole need no route, so they join the held wiring.
set done {}
if {[info exists ::env(FRC_ECO_DONE)]} {
    set listing [open $::env(FRC_ECO_DONE)]
    set done [lsort -unique [regexp -all -inline {\S+} [read $listing]]]
    close $listing
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach name $done {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco_route: $name is listed as whole but has no wiring"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}
puts "eco_route: [llength $done] nets whole after the cut, held as they are"

# Nets that kept their wires go on from them. The router takes up and routes anew a net with
# wire above its top layer, so that layer is raised to their highest wire, and every new wire
# is held to the ECO's layers by net instead.
set routed {}
set kept 0
set top_level [[$tech findLayer $top] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    lappend routed [$net getName]
    if {[$net getWire] eq "NULL"} continue
    incr kept
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set level [[$via getTopLayer] getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > $top_level} {
            set top_level $level
        }
    }
}
set route_top [[$tech findRoutingLayer $top_level] getName]
puts "eco_route: [llength $routed] nets to route, $kept of them from their wires, layers $layers, top $route_top"

set_routing_layers -signal $bottom-$route_top
set_net_routing -layers $layers [get_nets $routed]

global_route -verbose
detailed_route -no_timing -bottom_routing_layer $bottom -top_routing_layer $route_top \
    -output_drc $reports/16_eco_route_drc.rpt -verbose 1

set faults [check_wiring -verbose]
puts "eco_route: $faults wiring faults"

write_def $results/16_eco_route.def
