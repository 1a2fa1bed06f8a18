# Walk of the clock network from a clock port, shared by the clock checks

# Returns two lists: every pin of the network (drivers and loads of its nets) and the sinks,
# the clock pins of registers and macros. Buffers, inverters, clock gates and the clock mux
# pass the walk on through their outputs.
proc clock_network {port} {
    set block [ord::get_db_block]
    set pins {}
    set sinks {}
    set seen [dict create]
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend pins $name
            if {![$iterm isInputSignal]} continue
            if {[$master isBlock]} {
                lappend sinks $name
                continue
            }
            set cell [$master getName]
            if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend sinks $name
                }
                continue
            }
            if {[regexp {^(BUF|INV|CKINV|HB)} $cell] || [string match *clock_mux* [$inst getName]]} {
                set output [$inst findITerm Y]
            } elseif {[string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } else {
                continue
            }
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return [list $pins $sinks]
}

# Worst slew of a pin over both edges, or -1 where the timer has none.
proc pin_slew {name} {
    set pin [get_pins $name]
    set worst -1
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && [string is double $value]} {
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}

# Names of the clocks that reach a pin
proc pin_clocks {name} {
    return [lmap clock [get_property [get_pins $name] clocks] {get_name $clock}]
}

# Parasitics for a check: the SPEF of the stage when given, else estimates from placement.
proc check_parasitics {} {
    if {[info exists ::env(FRC_SPEF)]} {
        if {![file exists $::env(FRC_SPEF)]} {
            error "no parasitics file $::env(FRC_SPEF)"
        }
        read_spef $::env(FRC_SPEF)
        return "extracted"
    }
    estimate_parasitics -placement
    return "estimated"
}
