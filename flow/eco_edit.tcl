# Metal-only ECO: rewire spare cells of release 2.1's final database from a map

set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]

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
proc placements {} {
    global block
    set places {}
    foreach inst [$block getInsts] {
        lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $places]
}
set before [pin_sets]
set cells_before [placements]

# A new net comes into being at its first connection. A spare's input must leave its group's
# tie net, so that no other connection is cut by mistake.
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
    set old [$iterm getNet]
    if {[string match spare_* $instance] && [$iterm isInputSignal]} {
        if {$old eq "NULL" || ![string match spare_*_low [$old getName]]} {
            error "eco_edit: $instance/$pin is not on its group's tie net"
        }
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "eco_edit: no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    # Spares and their tie nets are dont_touch, which the edit lifts for one connection.
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    set from [expr {$old eq "NULL" ? "no net" : [$old getName]}]
    puts "eco_edit: $instance/$pin from $from to $net_name"
}

# map
set map [open $::env(FRC_ECO_MAP)]
set connections 0
foreach line [split [read $map] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "connect"} continue
    eco_connect [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
    incr connections
}
close $map
if {$connections == 0} {
    error "eco_edit: $::env(FRC_ECO_MAP) connects nothing"
}

# Nothing but connections may change.
if {[placements] ne $cells_before} {
    error "eco_edit: a cell was added, removed or moved"
}

# changed nets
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

# Every net that was there keeps its wires, and the router adds branches to them, so that its
# wiring above the ECO's layers stays as it was. A net that lost a pin has its wiring cut back
# to the pins it keeps before the route (scripts/eco_trim.py).
set kept {}
set trimmed {}
foreach name $changed {
    if {![dict exists $before $name]} continue
    lappend kept $name
    foreach pin [dict get $before $name] {
        if {$pin ni [dict get $after $name]} {
            lappend trimmed $name
            break
        }
    }
}
set listing [open $results/14_eco_edit.keep w]
puts $listing [join [lsort $kept] "\n"]
close $listing
set listing [open $results/14_eco_edit.trim w]
puts $listing [join [lsort $trimmed] "\n"]
close $listing

puts "eco_edit: $connections connections, [llength $changed] changed nets ([llength $kept] keep their wires, [llength $trimmed] of them trimmed), no cell added or moved"
save_stage 14_eco_edit
