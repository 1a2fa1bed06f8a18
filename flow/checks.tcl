# Constraint, macro and supply checks on a stage's database

source flow/setup.tcl

set block [ord::get_db_block]
set failures {}

# unconstrained endpoints
with_output_to_variable check { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
puts $check
if {[regexp -nocase {unconstrained|unclocked|loop} $check]} {
    lappend failures "check_setup in $::env(FRC_MODE)"
}

# macros inside the core, clear of each other and of the keep-out
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
        lappend failures "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend failures "$name overlaps $other_name"
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set area [$blockage getBBox]
        if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            lappend failures "$name lies in a placement blockage"
        }
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A derivative level names its own macro count (FRC_MACRO_COUNT).
set macro_count 20
if {[info exists ::env(FRC_MACRO_COUNT)]} {
    set macro_count $::env(FRC_MACRO_COUNT)
}
if {[llength $macros] != $macro_count} {
    lappend failures "[llength $macros] macros, not $macro_count"
}

# supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "$net grid: $message"
    }
}
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    lappend failures "$loose supply pins on no net"
}

foreach failure $failures {
    puts "checks: FAIL $failure"
}
puts "checks: [llength $macros] macros, mode $::env(FRC_MODE), [llength $failures] failures"
if {[llength $failures]} {
    error "checks failed"
}
