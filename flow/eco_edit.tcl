# Release 1.2: the saturating counters as an edit of release 1.1's routed layout

set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_sets {} {
    global block
    set sets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set sets [$net getName] [lsort $pins]
    }
    return $sets
}
set before [pin_sets]
proc filler_count {} {
    global block
    set count 0
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set fillers_before [filler_count]

# A new net comes into being at its first connection.
proc eco_connect {instance pin net_name} {
    global block
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "eco_edit: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_edit: no pin $instance/$pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "eco_edit: no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
    }
    $iterm disconnect
    $iterm connect $net
}

# A new cell goes into the filler run nearest to the instance that it serves, and filler
# placement closes the gap that is left over.
set cell_window 12.0
proc eco_cell {name master_name near_name} {
    global block dbu cell_window
    set near [$block findInst $near_name]
    set master [[ord::get_db] findMaster $master_name]
    if {$near eq "NULL" || $master eq "NULL"} {
        error "eco_edit: no instance $near_name or master $master_name"
    }
    set width [$master getWidth]
    set box [$near getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {round($cell_window * $dbu)}]

    # filler runs by row
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        set fill [$inst getBBox]
        if {abs([$fill xMin] - $x0) > $reach || abs([$fill yMin] - $y0) > $reach} continue
        dict lappend rows [$fill yMin] [list [$fill xMin] [$fill xMax] $inst]
    }
    set best {}
    dict for {y fillers} $rows {
        set fillers [lsort -integer -index 0 $fillers]
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $fillers $first 0]
            set end $start
            set run {}
            for {set next $first} {$next < $count} {incr next} {
                lassign [lindex $fillers $next] left right inst
                if {$left != $end} break
                set end $right
                lappend run $inst
                if {$end - $start >= $width} break
            }
            if {$end - $start < $width} continue
            set distance [expr {abs($start + $width / 2 - $x0) + abs($y + 135 - $y0)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $start $y $run [[lindex $run 0] getOrient]]
            }
        }
    }
    if {$best eq ""} {
        error "eco_edit: no free run of [expr {$width / double($dbu)}] um within $cell_window um of $near_name"
    }
    lassign $best distance x y run orient
    foreach inst $run {
        odb::dbInst_destroy $inst
    }
    set cell [odb::dbInst_create $block $master $name]
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    puts [format "eco_edit: %s %s at (%.3f, %.3f), %.1f um from %s, %d fillers taken" $master_name $name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}] $near_name [llength $run]]
}

source $::env(FRC_ECO_MAP)

# supplies and the gaps beside the new buffers
global_connect
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose

# nets whose pins changed are routed again, the rest stay as they are
set after [pin_sets]
set changed {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend changed $name
    }
}
dict for {name pins} $before {
    if {![dict exists $after $name]} {
        error "eco_edit: net $name was removed"
    }
}
set listing [open $results/14_eco_edit.nets w]
puts $listing [join [lsort $changed] "\n"]
close $listing

# A net that only gained pins keeps its wires, and the router adds branches to them, so that
# its wiring above the ECO's layers stays as it was.
set kept {}
foreach name $changed {
    if {![dict exists $before $name]} continue
    set old [dict get $before $name]
    set new [dict get $after $name]
    set lost 0
    foreach pin $old {
        if {$pin ni $new} {
            incr lost
        }
    }
    if {$lost == 0} {
        lappend kept $name
    }
}
set listing [open $results/14_eco_edit.keep w]
puts $listing [join [lsort $kept] "\n"]
close $listing

set added 0
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        incr added
    }
}
puts "eco_edit: [llength $changed] changed nets ([llength $kept] keep their wires), $added new cells, fillers [expr {$fillers_before}] before and [filler_count] after"
save_stage 14_eco_edit
