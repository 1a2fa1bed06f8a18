# Metal-only ECO: every wired net but the changed ones becomes special wiring

read_db $::env(FRC_INPUT)
set results $::env(FRC_RESULTS)
file mkdir $results
set block [ord::get_db_block]

# changed nets
set listing [open $::env(FRC_ECO_NETS)]
set changed [lsort -unique [regexp -all -inline {\S+} [read $listing]]]
close $listing
if {[llength $changed] == 0} {
    error "eco_hold: $::env(FRC_ECO_NETS) lists no nets"
}
# A net that only gained pins can keep its wires (FRC_ECO_KEEP), so that its route grows a branch
# and its wire on layers above the ECO's stays where it is.
set kept {}
if {[info exists ::env(FRC_ECO_KEEP)]} {
    set listing [open $::env(FRC_ECO_KEEP)]
    set kept [lsort -unique [regexp -all -inline {\S+} [read $listing]]]
    close $listing
}
set taken_up 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_hold: no net $name in the edited database"
    }
    if {[$net isSpecial]} {
        error "eco_hold: changed net $name is a special net"
    }
    if {$name in $kept} {
        if {[$net getWire] eq "NULL"} {
            error "eco_hold: $name is to keep its wires but has none"
        }
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken_up
    }
}
foreach name $kept {
    if {$name ni $changed} {
        error "eco_hold: $name is to keep its wires but is not listed as changed"
    }
}
puts "eco_hold: [llength $changed] changed nets, [llength $kept] keep their wires, $taken_up others still had wires, taken up"

# A net with pins and no wires that is not listed would be routed here without being checked.
set unlisted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getName] in $changed} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unlisted [$net getName]
    }
}
if {[llength $unlisted] > 0} {
    error "eco_hold: [llength $unlisted] unrouted nets are not listed as changed: [lrange $unlisted 0 9]"
}

write_def $results/15_eco_base.def

# DEF carries no dont_touch, so the final session takes it from this list.
set file [open $results/15_eco_base.dont_touch w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $file "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $file "net [$net getName]"
    }
}
close $file

# held nets
# Each wire shape, patches and vias included, becomes a special box of the same size. The boxes
# stay ROUTED, since FIXED wiring stalls the router.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getName] in $kept} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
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
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco_hold: $held nets held as special wiring, $boxes shapes"

write_def $results/15_eco_held.def
