# Repair and legal placement

source flow/setup.tcl

estimate_parasitics -placement

# ties
foreach flavour {R L SL} {
    repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_$flavour/L
    repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_$flavour/H
}

# reset port buffers
# The time-base reset goes straight to its synchronizer's set pins, where no other step puts a
# buffer behind the port. rst_n has about 35 ps from a release 100 ps ahead of an edge to its
# synchronizer's set pins at the slow corner, so its buffer is the fast flavour, put in before
# repair splits the net.
insert_buffer -net ref_rst_n -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ref_rst_n_buffer -net_name ref_rst_n_buffered
insert_buffer -net rst_n -buffer_cell BUFx2_ASAP7_75t_SL -buffer_name rst_n_buffer -net_name rst_n_buffered
# Later repairs remove buffers that no limit needs, which took one away once. The tool appends a
# number to the name given.
set_dont_touch [get_cells {ref_rst_n_buffer* rst_n_buffer*}]

# Drivers sized for their loads
# Synthesis leaves the smallest flops and gates on nets that break the 60 ps transition limit
# once placed, scan links included, and repair would buffer each of them although a larger
# size of the driver meets the limit for one site or two. Each such driver takes the smallest
# size of its own family and flavour that meets the limit with some margin, ahead of repair.
set sizing_limit [expr {0.92 * $frc_max_transition}]
set block [ord::get_db_block]
set family_sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(\w+)$} [$master getName] -> base size fast flavour]} {
            dict lappend family_sizes ${base}_$flavour [list [$master getWidth] [$master getName] $size]
        }
    }
}

proc output_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

unset_case_analysis [get_ports {scan_mode scan_en scan_in*}]
set resized [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(\w+)$} [$master getName] -> base size fast flavour]} continue
    if {[output_slew $inst] <= $sizing_limit} continue
    set cell [get_cells [$inst getName]]
    set chosen ""
    foreach candidate [lsort -integer -index 0 [dict get $family_sizes ${base}_$flavour]] {
        lassign $candidate width name candidate_size
        if {$candidate_size <= $size || $width > 2 * [$master getWidth]} continue
        if {[get_property [lindex [get_lib_cells */$name] 0] dont_use]} continue
        replace_cell $cell [get_lib_cells */$name]
        if {[output_slew $inst] <= $sizing_limit} {
            set chosen $name
            break
        }
    }
    if {$chosen eq ""} {
        replace_cell $cell [get_lib_cells */[$master getName]]
    } else {
        dict incr resized $base
    }
}
test_case_analysis
puts "repair: drivers sized for their loads: [tcl::mathop::+ 0 {*}[dict values $resized]] ($resized)"

repair_design_all

detailed_placement
improve_placement

# Legalization stretches some nets past their slew limit, so repair once more on the final places.
estimate_parasitics -placement
repair_design_all

# port buffers
# Every switching port needs a buffer between it and the logic. Repair puts one on most ports
# for the slew limit, and hold repair on some more, but ports that needed neither met logic
# directly on one layout (m_axis_credit_dest, run 23). Each such port gets a buffer here.
set block [ord::get_db_block]
set port_nets {}
set port_direction {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk ref_clk}} continue
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $cells] == 0} continue
    if {[llength [lsearch -all -inline -not -regexp $cells {^(BUF|HB)}]] == 0} continue
    lappend port_nets [$net getName]
    dict set port_direction [$net getName] [$bterm getIoType]
}
# An output's buffer drives the chip's 10 fF, which a BUFx2 does in 81 ps at the slow corner. A
# BUFx4 placed 21 um from m_axis_tdest[3] read 59.8 ps of slew there (run 41), so outputs get a
# BUFx6f.
foreach net $port_nets {
    set cell BUFx2_ASAP7_75t_R
    if {[dict get $port_direction $net] eq "OUTPUT"} {
        set cell BUFx6f_ASAP7_75t_R
    }
    insert_buffer -net $net -buffer_cell $cell -buffer_name port_buffer -net_name port_buffered
}

# The new buffer drives the output net, and with it any logic that reads the port, which then
# loads the chip's 10 fF wire (m_axis_tdest[3] at 61 ps, run 41). Such readers go back to the
# buffer's input.
set moved 0
foreach net $port_nets {
    if {[dict get $port_direction $net] ne "OUTPUT"} continue
    set port_net [$block findNet $net]
    set buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match port_buffer* [$buffer getName]]} {
        error "repair: no port buffer drives $net"
    }
    set buffer_input [[$buffer findITerm A] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $buffer_input
        incr moved
    }
}
puts "repair: $moved readers of output ports moved ahead of their port buffers"
if {[llength $port_nets]} {
    set_dont_touch [get_cells port_buffer*]
}
puts "repair: [llength $port_nets] port buffers ([join $port_nets { }])"

# Spare cells join here, so that the repairs above see none of them and legalization moves
# only the cells that they land on.
source flow/spares.tcl
detailed_placement
check_placement -verbose

# summary
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
puts_to_file [electrical_violators] $reports/7_place_electrical.rpt

save_stage 7_place
