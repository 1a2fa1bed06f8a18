# Clock tree: own trunk on M6 and M7 down to 16 taps, leaf trees from the tree builder

source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Spare flops are held in every other stage.
unset_dont_touch [get_cells spare_*_flop*]

set root_cell BUFx24_ASAP7_75t_SL
set trunk_cell BUFx24_ASAP7_75t_SL
set tap_cell BUFx16f_ASAP7_75t_SL
set leaf_cells {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set gate_cell ICGx4_ASAP7_75t_SL
set macro_cell BUFx12f_ASAP7_75t_SL
set pad_cell BUFx6f_ASAP7_75t_SL
set gate_driver_cell BUFx16f_ASAP7_75t_SL
set pad_step 14.0
set macro_early 25.0
set macro_buffer_delay 20.0
set macro_reach 40.0

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# centre band between the macro rows
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set middle_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set band_bottom [microns [$core yMin]]
set band_top [microns [$core yMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[microns [$box yMax]] < $middle_y} {
        # A derivative with macros inside the band sets FRC_CTS_FULL_BAND, and the band then
        # reaches down to the core edge.
        if {[info exists ::env(FRC_CTS_FULL_BAND)]} continue
        set band_bottom [expr {max($band_bottom, [microns [$box yMax]])}]
    } else {
        set band_top [expr {min($band_top, [microns [$box yMin]])}]
    }
}
set band_middle [expr {($band_bottom + $band_top) / 2}]
set band_height [expr {$band_top - $band_bottom}]
puts [format "cts: centre band %.2f to %.2f um" $band_bottom $band_top]

# Trunk buffers stand on a row and a site, and detailed placement settles them later.
set site_width 0.054
set row_height 0.270
proc trunk_buffer {name master x y input} {
    global block db site_width row_height
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {round($y / $row_height) * $row_height}]
    place_inst -name $name -cell $master -location [list $x $y] -status PLACED
    set inst [$block findInst $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# clk sinks, by kind
set clock_net [[$block findBTerm clk] getNet]
set macros {}
set gates {}
set sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $iterm
    } else {
        lappend sinks $iterm
    }
}
puts "cts: [llength $sinks] sinks, [llength $gates] clock gates and [llength $macros] macros on clk"

# The macros come off the clock for now and go onto the tap nets once the leaf trees stand.
foreach iterm $macros {
    $iterm disconnect
}

# root next to the clk pin
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set root_net [trunk_buffer clk_root $root_cell [expr {$core_left + 1.0}] [expr {$pin_y - $row_height / 2}] $clock_net]
set trunk_nets [list $root_net]

# Trunk as an H-tree along the band: a centre buffer, two halves, four quarters, and each
# quarter drives four taps in two rows, which gives 8 by 2 taps.
set core_width [expr {$core_right - $core_left}]
set column_pitch [expr {$core_width / 8}]
set centre_x [expr {$core_left + $core_width / 2}]
# The 120 um from the root to the centre needs a repeater on the way for the clock slew limit.
set feed_x [expr {($core_left + $centre_x) / 2}]
set feed_net [trunk_buffer clk_trunk_feed $trunk_cell $feed_x $band_middle $root_net]
set centre_net [trunk_buffer clk_trunk_centre $trunk_cell $centre_x $band_middle $feed_net]
lappend trunk_nets $feed_net $centre_net

set tap_rows [list [expr {$band_bottom + $band_height / 4}] [expr {$band_top - $band_height / 4}]]
set taps {}
set half_nets {}
set quarter_nets {}
foreach half {0 1} {
    set half_x [expr {$core_left + (2 * $half + 1) * $core_width / 4}]
    set half_net [trunk_buffer clk_trunk_half$half $trunk_cell $half_x $band_middle $centre_net]
    lappend trunk_nets $half_net
    lappend half_nets [list $half_x $half_net]
    foreach side {0 1} {
        set quarter [expr {2 * $half + $side}]
        set quarter_x [expr {$core_left + (2 * $quarter + 1) * $core_width / 8}]
        set quarter_net [trunk_buffer clk_trunk_quarter$quarter $trunk_cell $quarter_x $band_middle $half_net]
        lappend trunk_nets $quarter_net
        lappend quarter_nets $quarter_net
        foreach column [list [expr {2 * $quarter}] [expr {2 * $quarter + 1}]] {
            set tap_x [expr {$core_left + ($column + 0.5) * $column_pitch}]
            foreach row {0 1} {
                set tap_y [lindex $tap_rows $row]
                set name clk_tap_${column}_$row
                set tap_net [trunk_buffer $name $tap_cell $tap_x $tap_y $quarter_net]
                lappend taps [list $tap_x $tap_y $tap_net]
            }
        }
    }
}

proc nearest {places x y} {
    set best {}
    set best_distance 1e30
    foreach place $places {
        lassign $place px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $place
        }
    }
    return $best
}

proc iterm_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [microns $x] [microns $y]]
}

# Sinks move to their nearest tap.
foreach iterm $sinks {
    lassign [iterm_place $iterm] x y
    set tap_net [lindex [nearest $taps $x $y] 2]
    $iterm disconnect
    $iterm connect $tap_net
}

# Clock gates hang on the half nets through a driver for each group of nearby gates, in
# columns a quarter of the core wide, since a driver for a whole quadrant left its farthest
# gates 44 ps of clock slew at SS. The
# trees behind the gates come out one level deeper than those behind the taps, and the group
# driver and the gate together take about as long as a quarter buffer and a tap.
# Each gate first moves to the middle of its registers. The placer leaves a gate beside its
# enable logic, which put the slot gates of banks 0 and 2 some 115 um from their registers, and
# their leaf trees then took five levels to come back. The enables have over 150 ps to spare.
set gate_groups [dict create]
foreach iterm $gates {
    set inst [$iterm getInst]
    $inst swapMaster [$db findMaster $gate_cell]
    set places [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$load isInputSignal] ? [iterm_place $load] : [continue]}
    }]
    set x [mean [lmap place $places {lindex $place 0}]]
    set y [mean [lmap place $places {lindex $place 1}]]
    set y [expr {min(max($y, $band_bottom + 0.5), $band_top - 1.0)}]
    $inst setLocation [expr {round(round($x / $site_width) * $site_width * $dbu)}] \
        [expr {round(round($y / $row_height) * $row_height * $dbu)}]
    $inst setPlacementStatus PLACED
    lassign [iterm_place $iterm] x y
    set column [expr {min(3, max(0, int(2.0 * $x / $centre_x)))}]
    dict lappend gate_groups [list $column [expr {$y > $band_middle}]] [list $iterm $x $y]
}
set gate_nets {}
set gate_drivers {}
# The group drivers hang on the half nets. A derivative whose gated trees come out deeper than
# the taps' (FRC_CTS_GATE_FEED) feeds each half's group drivers from a trunk buffer of their own
# beside the centre buffer, on the centre buffer's input, a trunk level earlier. FRC-W's bank
# trees behind their gates, split where their buffers spread, took 161 ps from the gate to a
# register, every tap branch was padded up to them, and its latest register saw clk at 361 ps
# at SS. A second load on the centre net gave the half buffers 42 ps of clock slew at SS.
set gate_feeds [lmap item $half_nets {lindex $item 1}]
if {[info exists ::env(FRC_CTS_GATE_FEED)]} {
    set gate_feeds {}
    foreach half {0 1} {
        set name clk_trunk_gates$half
        set net [trunk_buffer $name $trunk_cell [expr {$centre_x + ($half ? 3.0 : -3.0)}] $band_middle $feed_net]
        lappend trunk_nets $net
        lappend gate_feeds $net
        lappend gate_drivers $name
    }
}
# Each group driver stands just off the trunk line, between its half's two quarter buffers. At
# the middle of its gates it hung up to 17 um off the half net, whose farthest driver input then
# saw 40.2 ps of clock slew at SS (run 23); its own output drives the few gates much more easily.
set gate_driver_offset 2.7
dict for {key group} $gate_groups {
    lassign $key column upper
    set half [expr {$column / 2}]
    set x [mean [lmap item $group {lindex $item 1}]]
    set left_x [expr {$core_left + (4 * $half + 1) * $core_width / 8}]
    set right_x [expr {$core_left + (4 * $half + 3) * $core_width / 8}]
    set x [expr {min(max($x, $left_x), $right_x)}]
    # Fed from beside the centre (FRC_CTS_GATE_REACH, in um), a driver stands no farther than
    # that from its feed buffer, since FRC-W's two column-3 drivers, 65 um east of it on one
    # net with a third, saw 46 ps of clock slew at SS.
    if {[info exists ::env(FRC_CTS_GATE_FEED)] && [info exists ::env(FRC_CTS_GATE_REACH)]} {
        set feed_x [expr {$centre_x + ($half ? 3.0 : -3.0)}]
        set reach $::env(FRC_CTS_GATE_REACH)
        set x [expr {min(max($x, $feed_x - $reach), $feed_x + $reach)}]
    }
    set y [expr {$band_middle + ($upper ? $gate_driver_offset : -$gate_driver_offset)}]
    # A derivative whose bank gates gather at the band's edge (FRC_CTS_GATE_SHIFT) moves the
    # driver that share of the way from the trunk line towards its gates, since from the line
    # the farthest gate saw 42.1 ps of clock slew at SS.
    if {[info exists ::env(FRC_CTS_GATE_SHIFT)]} {
        set gates_y [mean [lmap item $group {lindex $item 2}]]
        set y [expr {$y + $::env(FRC_CTS_GATE_SHIFT) * ($gates_y - $y)}]
    }
    set name clk_gates_${column}_$upper
    set net [trunk_buffer $name $gate_driver_cell $x $y [lindex $gate_feeds $half]]
    lappend gate_drivers $name
    lappend trunk_nets $net
    foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
        lappend gate_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
}
set_dont_touch [get_cells $gate_drivers]

# The time base clock leaves the clock mux, which takes ref_clk, or clk in scan mode. Its clk
# input hangs on the first quarter net until the branches are balanced.
set mux [$block findInst u_timebase.u_ref_clock_mux.u_mux]
$mux swapMaster [$db findMaster [regsub {_ASAP7_75t_\w+$} [[$mux getMaster] getName] _ASAP7_75t_SL]]
foreach iterm [$mux getITerms] {
    if {[$iterm getNet] eq $clock_net || [lsearch -exact [lmap tap $taps {lindex $tap 2}] [$iterm getNet]] >= 0} {
        $iterm disconnect
        $iterm connect [lindex $quarter_nets 0]
    }
}
set ref_net [[$mux findITerm Y] getNet]

# trunk layers and rule
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
}
set_net_routing -layers M6-M7 [get_nets [lmap net $trunk_nets {$net getName}]]
foreach name [concat clk_root clk_trunk_feed clk_trunk_centre clk_trunk_half0 clk_trunk_half1 \
        [lmap quarter {0 1 2 3} {set quarter clk_trunk_quarter$quarter}]] {
    set_dont_touch [get_cells $name]
}

# leaf trees under the taps, the gates and the clock mux
set leaf_nets [concat [lmap tap $taps {[lindex $tap 2] getName}] [lmap net $gate_nets {$net getName}] [$ref_net getName]]
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $leaf_cells -root_buf BUFx16f_ASAP7_75t_SL \
    -apply_ndr none -max_skew 20

# wide leaf trees
# A derivative whose gated registers spread wide (FRC_CTS_SPLIT_SPAN, in um) splits each tree net
# whose clock buffer loads span more than that into two halves, each behind a buffer at its loads'
# middle. FRC-W's bank 3 slot gate drove four buffers up to 52 um away at 56.1 ps of clock slew at
# SS, and the tree builder's own wire bound made the whole tree 70 ps later.
if {[info exists ::env(FRC_CTS_SPLIT_SPAN)]} {
    set split_nets 0
    foreach net [$block getNets] {
        set loads {}
        set driver ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver [$inst getName]
            } elseif {[string match clkbuf_* [$inst getName]]} {
                lassign [iterm_place $iterm] x y
                lappend loads [list $iterm $x $y]
            } else {
                set loads {}
                break
            }
        }
        if {![string match clkbuf_* $driver] || [llength $loads] < 3} continue
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$width + $height <= $::env(FRC_CTS_SPLIT_SPAN)} continue
        set index [expr {$width >= $height ? 1 : 2}]
        set loads [lsort -real -index $index $loads]
        set half [expr {[llength $loads] / 2}]
        foreach side {a b} part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
            set name clk_split_${split_nets}_$side
            set x [mean [lmap load $part {lindex $load 1}]]
            set y [mean [lmap load $part {lindex $load 2}]]
            set output [trunk_buffer $name BUFx12f_ASAP7_75t_SL $x $y $net]
            foreach load $part {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $output
            }
        }
        incr split_nets
    }
    puts "cts: $split_nets wide leaf tree nets split"
}

# A clock of a few registers may be left without a buffer.
set ref_loads [llength [[[$mux findITerm Y] getNet] getITerms]]
if {$ref_loads > 8} {
    insert_buffer -net [[[$mux findITerm Y] getNet] getName] -buffer_cell BUFx4f_ASAP7_75t_SL \
        -buffer_name ref_clk_buffer -net_name ref_clk_tree
}

# Branch balance. The tree builder balances each leaf tree on its own, and the trees behind
# taps and gates differ in depth. A branch whose registers see the clock early by more than a
# buffer gets buffers in series after its driver.
proc branch_arrivals {net} {
    set arrivals {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match BUF* $cell]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} $cell]} {
                lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
            }
        }
    }
    return $arrivals
}

set branches [concat [lmap tap $taps {lindex $tap 2}] $gate_nets]
set_propagated_clock [all_clocks]
set padding 0
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set means {}
    foreach net $branches {
        set arrivals [branch_arrivals $net]
        if {[llength $arrivals]} {
            lappend means [list $net [mean $arrivals]]
        }
    }
    set latest [tcl::mathfunc::max {*}[lmap item $means {lindex $item 1}]]
    set padded 0
    foreach item $means {
        lassign $item net arrival
        if {$latest - $arrival < $pad_step} continue
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        lassign [$driver getLocation] x y
        insert_buffer -net [$net getName] -buffer_cell $pad_cell -location [list [microns $x] [microns $y]] \
            -buffer_name clk_pad -net_name clk_pad
        incr padded
    }
    puts [format "cts: balance round %d, latest branch mean %.1f ps, %d branches padded" $round $latest $padded]
    incr padding $padded
    if {!$padded} break
}

# Each macro gets a buffer of its own next to its clock pin. The buffer takes its clock from
# the net of its tap's branch, within reach of the pin, that lands it closest to the
# registers' mean less the early margin. The early clock opens the macros' 50 ps input hold.
proc branch_nets {net} {
    set nets [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
                lappend nets $next
                lappend queue $next
            }
        }
    }
    return $nets
}
proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
}

estimate_parasitics -placement
set registers {}
foreach net $branches {
    lappend registers {*}[branch_arrivals $net]
}
set register_mean [mean $registers]
set macro_target [expr {$register_mean - $macro_early - $macro_buffer_delay}]
puts [format "cts: register mean %.1f ps, macro buffers fed near %.1f ps" $register_mean $macro_target]
proc feed_macro {iterm delay {reach_x {}} {reach_y {}}} {
    global taps macro_reach macro_target
    lassign [iterm_place $iterm] x y
    set tap_net [lindex [nearest $taps $x $y] 2]
    if {$reach_x ne {}} {
        set x $reach_x
        set y $reach_y
    }
    set best $tap_net
    set best_error 1e30
    foreach net [branch_nets $tap_net] {
        set driver [lindex [lmap item [$net getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}] 0]
        if {[string match clk_macro_* [[$driver getInst] getName]]} continue
        lassign [iterm_place $driver] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $macro_reach} continue
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set error [expr {abs([get_property $pin arrival_max_rise] + $delay - $macro_target)}]
        if {$error < $best_error} {
            set best_error $error
            set best $net
        }
    }
    return $best
}

# A derivative whose macros are not all of the band's height (FRC_CTS_MACRO_SHIFT) moves a
# buffer from the band's edge that share of the way to a clock pin beyond it. A parity macro's
# pin stands 42 um above the band there: from the band's edge its wire gave 47.8 ps of clock
# slew at SS, and at the macro's edge the feed's wire gave 41.9 ps at the buffer's input.
# The feed's wire ends at the buffer, so there the reach is measured from the buffer's place.
# From the pin, 21 um beyond the buffer, only leaf nets of FRC-W's upper parity macros lay within
# reach, and the macros saw clk 35 ps after the registers' mean, 364 ps at SS.
set macro_buffers {}
foreach iterm $macros {
    lassign [iterm_place $iterm] x y
    set edge_y [expr {min(max($y, $band_bottom + 0.5), $band_top - 1.0)}]
    set name clk_macro_[llength $macro_buffers]
    if {[info exists ::env(FRC_CTS_MACRO_SHIFT)]} {
        set y [expr {$edge_y + $::env(FRC_CTS_MACRO_SHIFT) * ($y - $edge_y)}]
        set feed [feed_macro $iterm $macro_buffer_delay $x $y]
    } else {
        set y $edge_y
        set feed [feed_macro $iterm $macro_buffer_delay]
    }
    $iterm connect [trunk_buffer $name $macro_cell $x $y $feed]
    lappend macro_buffers $name
}

# A second pass picks the feed again with each buffer's own delay, wire to the pin included.
estimate_parasitics -placement
foreach name $macro_buffers {
    set buffer [$block findInst $name]
    set input [$buffer findITerm A]
    set output [$buffer findITerm Y]
    set macro_pin [lindex [lmap item [[$output getNet] getITerms] {expr {[$item isInputSignal] ? $item : [continue]}}] 0]
    set pin_name "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"
    set delay [expr {[get_property [get_pins $pin_name] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {[info exists ::env(FRC_CTS_MACRO_SHIFT)]} {
        lassign [iterm_place $input] x y
        set feed [feed_macro $macro_pin $delay $x $y]
    } else {
        set feed [feed_macro $macro_pin $delay]
    }
    $input disconnect
    $input connect $feed
}

# A macro whose nearest branch has no net late enough is fed from its tap, which put one macro
# 55 ps ahead of the registers' mean (run 23). Its buffer then gets pad buffers in front, one
# at a time while it lands early by more than a pad.
set macro_pads 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set padded 0
    foreach name $macro_buffers {
        set output [[$block findInst $name] findITerm Y]
        set macro_pin [lindex [lmap item [[$output getNet] getITerms] {expr {[$item isInputSignal] ? $item : [continue]}}] 0]
        set arrival [get_property [get_pins "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"] arrival_max_rise]
        if {$register_mean - $macro_early - $arrival < $pad_step} continue
        set feed [[[$block findInst $name] findITerm A] getNet]
        lassign [[$block findInst $name] getLocation] x y
        insert_buffer -net [$feed getName] -load_pins [get_pins $name/A] -buffer_cell $pad_cell \
            -location [list [microns $x] [microns $y]] -buffer_name clk_macro_pad -net_name clk_macro_pad
        incr padded
    }
    incr macro_pads $padded
    if {!$padded} break
}
puts "cts: $macro_pads pad buffers ahead of macro buffers"
set_dont_touch [get_cells $macro_buffers]

# Time base feed in shift mode. On the quarter net the time base registers saw clk some 80 ps
# before the others, so the mux's clk input moves to the net of the nearest tap's branch that
# lands them closest to the registers' mean. Only nets that drive buffers are taken, to keep
# the extra wire off the leaf nets. The delay behind the mux is measured under shift mode's
# case analysis, and the pick is made twice so that the second sees the new wire.
set mux_clock [lindex [lmap iterm [$mux getITerms] {
    expr {[lsearch -exact $quarter_nets [$iterm getNet]] >= 0 ? $iterm : [continue]}
}] 0]
proc buffer_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}
for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    unset_case_analysis [get_ports {scan_mode scan_en scan_in*}]
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
    set feed_arrival [get_property [get_pins [driver_pin [$mux_clock getNet]]] arrival_max_rise]
    set behind [expr {[mean [branch_arrivals $ref_net]] - $feed_arrival}]
    test_case_analysis

    lassign [iterm_place $mux_clock] x y
    set best [$mux_clock getNet]
    set best_error [expr {abs($feed_arrival + $behind - $register_mean)}]
    foreach net [branch_nets [lindex [nearest $taps $x $y] 2]] {
        if {![buffer_only $net]} continue
        set driver [lindex [lmap item [$net getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}] 0]
        lassign [iterm_place $driver] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $macro_reach} continue
        set arrival [get_property [get_pins [driver_pin $net]] arrival_max_rise]
        set error [expr {abs($arrival + $behind - $register_mean)}]
        if {$error < $best_error} {
            set best_error $error
            set best $net
        }
    }
    puts [format "cts: time base %.1f ps behind its feed, fed from %s within %.1f ps of the register mean" \
        $behind [$best getName] $best_error]
    # The trunk nets are dont_touch, so the mark is lifted while the mux leaves one or joins one.
    set current [$mux_clock getNet]
    set held [$current isDoNotTouch]
    $current setDoNotTouch 0
    $mux_clock disconnect
    $current setDoNotTouch $held
    set held [$best isDoNotTouch]
    $best setDoNotTouch 0
    $mux_clock connect $best
    $best setDoNotTouch $held
}

detailed_placement
check_placement -verbose
set_dont_touch [get_cells spare_*_flop*]

# trunk nets for the layer check
set listing [open $results/clock_trunk.nets w]
foreach net $trunk_nets {
    puts $listing [$net getName]
}
close $listing

# summary
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators > $reports/8_cts_electrical.rpt

save_stage 8_cts
