# Scripted ECO on the routed database: repair on extracted parasitics, then an incremental route.
# It runs once in each mode, since shift has hold paths of its own (resets and the time base), and
# shift once more after func.

set ::clock_tree_built 1
source flow/setup.tcl

# Repair aims 5% inside the transition limit, because sign-off's extraction reads some nets
# slower than this one (a delay cell's output at 61.4 ps against 60 in one trial).
set_max_transition [expr {0.95 * $frc_max_transition}] [current_design]

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
set stage 12_eco_$::env(FRC_MODE)
if {[info exists ::env(FRC_ECO_STAGE)]} {
    set stage $::env(FRC_ECO_STAGE)
}

proc worst_slack {kind} {
    with_output_to_variable text { report_worst_slack -$kind }
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> value]} {
        error "eco: no $kind slack in '$text'"
    }
    return $value
}

# nets and their pins, to find what the repair touched
proc net_pins {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Extracted wires reach timing only through a SPEF, which each loaded corner reads.
# The port budgets are taken from the register whose clock arrives nearest the mean, which the
# constraints choose as they are read. Read before any parasitics, they chose it on a clock tree
# without wires, and on FRC-W's layout scan_in[3]'s shift hold at FF read +13 ps here and -3.0 ps
# at sign-off, whose reference register was another. So the constraints are read again on the
# extracted wires, and the repair's transition limit is set again after them.
proc extracted_parasitics {name} {
    global rules results corners frc_max_transition
    extract_parasitics -ext_model_file $rules
    write_spef $results/$name.spef
    foreach scene $corners {
        if {[llength $corners] > 1} {
            read_spef -corner $scene $results/$name.spef
        } else {
            read_spef $results/$name.spef
        }
    }
    if {[info exists ::env(FRC_SDC)]} {
        read_sdc $::env(FRC_SDC)
    } else {
        read_sdc constraints/frc.sdc
    }
    set_max_transition [expr {0.95 * $frc_max_transition}] [current_design]
    puts "eco: ports' reference [get_full_name [lindex $::outside 3]]"
}

# Hold gets a little more margin here than before routing, so that sign-off keeps what
# release 1.0 had after the functional ECO has resized cells for setup.
set hold_margin $::env(FRC_ECO_HOLD_MARGIN)

# The passes after the functional one repair one thing each (FRC_ECO_REPAIR): hold in shift at
# the fast corner, then slew in shift at the slow corner. At the fast corner alone a slew repair
# sized buffers that broke the limit at SS (FRC-W, 121 ps), and hold cells of the first shift pass
# drove scan_in wires at 114 ps at SS, which no functional pass sees, since scan_in is constant
# there.
set repair all
if {[info exists ::env(FRC_ECO_REPAIR)]} {
    set repair $::env(FRC_ECO_REPAIR)
}
if {$repair ni {all hold slew}} {
    error "eco: FRC_ECO_REPAIR is $repair, not all, hold or slew"
}

# A round routes its changes and extracts them again. The nets it reroutes can still break a
# limit once extracted, so another round follows while anything is left, up to three.
for {set round 1} {$round <= 3} {incr round} {
    extracted_parasitics ${stage}_round$round
    if {$round == 1} {
        report_tns
    }
    set electrical [electrical_violators]
    set setup_slack [worst_slack max]
    set hold_slack [worst_slack min]
    set limits_broken [regexp {VIOLATED} $electrical]
    puts [format "eco: $::env(FRC_MODE) round %d, setup %.2f ps, hold %.2f ps, limits %s" $round $setup_slack \
        $hold_slack [expr {$limits_broken ? "broken" : "met"}]]
    set timing_met [expr {$repair eq "slew" || ($setup_slack >= 0 && $hold_slack >= $hold_margin)}]
    if {$timing_met && ($repair eq "hold" || !$limits_broken)} {
        if {$round == 1} {
            puts "eco: nothing to repair"
        }
        break
    }

    set before [net_pins]

    # Unchanged cells are locked, so that only new and resized cells move in legalization.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked [list [$inst getName] [[$inst getMaster] getName]]
        }
    }

    global_route -start_incremental
    if {$limits_broken && $repair ne "hold"} {
        repair_design_all
    }
    if {$setup_slack < 0 && $repair eq "all"} {
        repair_timing -setup -setup_margin $::env(FRC_SETUP_MARGIN)
    }
    if {$repair ne "slew"} {
        repair_hold $hold_margin
    }
    set frozen {}
    foreach item $locked {
        lassign $item name master
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend frozen $inst
        }
    }
    detailed_placement
    foreach inst $frozen {
        $inst setPlacementStatus PLACED
    }

    # Wires of every net whose pins changed or moved are taken up and routed again.
    set after [net_pins]
    set rerouted 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    puts "eco: $rerouted nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
    check_placement -verbose
}

detailed_route -check_only -output_drc $reports/${stage}_check.rpt

save_stage $stage

# summary on fresh parasitics, after the database is written
extracted_parasitics ${stage}_after
puts [format "eco: $::env(FRC_MODE) after, setup %.2f ps, hold %.2f ps" [worst_slack max] [worst_slack min]]
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min
puts_to_file [electrical_violators] $reports/${stage}_electrical.rpt
